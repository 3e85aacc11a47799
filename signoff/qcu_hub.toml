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

# port budgets, derived in the Physical Design chapter, section Port budgets
[[timing.port]]
name = ["rast_*", "slice*", "rob_retire", "stat_*", "rst_n"]
input_ns = [-0.065, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [-6.5, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_pct = [-1.3, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and chained after global placement"

# macros of the rest of the unit, which the top-level bench builds around the hub
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]
