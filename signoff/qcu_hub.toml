include = "signoff/qcu_hub.limits.toml"
design = "designs/qcu_hub.json"

[files]
synth = "build/flow/qcu_hub/base/results/1_2_yosys.v"
odb = "build/flow/qcu_hub/base/results/6_final.odb"
gds = "build/flow/qcu_hub/base/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qcu_hub.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qcu_hub.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the layout flow"

# macros of the rest of the unit, which the top-level bench builds around the hub
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]
