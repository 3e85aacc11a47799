include = "signoff/qcu_slice.limits.toml"
design = "designs/qcu_slice.json"

[files]
synth = "build/flow/qcu_slice/base/results/1_2_yosys.v"
odb = "build/flow/qcu_slice/base/results/6_final.odb"
gds = "build/flow/qcu_slice/base/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qcu_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qcu_slice.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the layout flow"
