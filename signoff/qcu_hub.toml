include = "signoff/qcu_hub.limits.toml"
design = "designs/qcu_hub.json"

# the flow's run, as make's RUN
[vars]
run = "base"

[files]
synth = "build/flow/qcu_hub/$run/results/1_2_yosys.v"
odb = "build/flow/qcu_hub/$run/results/6_final.odb"
gds = "build/flow/qcu_hub/$run/results/6_final.gds"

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


# quad header bits 55:32 (state, seq) and 63:57 (reserved) are not used by the
# unit, and no primitive record field lies above bit 24, see the Interface
# chapter, section Rasterizer word
[[allow]]
what = "unread_input"
names = ["rast_data[32]", "rast_data[33]", "rast_data[34]", "rast_data[35]", "rast_data[36]", "rast_data[37]", "rast_data[38]", "rast_data[39]", "rast_data[40]", "rast_data[41]", "rast_data[42]", "rast_data[43]", "rast_data[44]", "rast_data[45]", "rast_data[46]", "rast_data[47]", "rast_data[48]", "rast_data[49]", "rast_data[50]", "rast_data[51]", "rast_data[52]", "rast_data[53]", "rast_data[54]", "rast_data[55]", "rast_data[57]", "rast_data[58]", "rast_data[59]", "rast_data[60]", "rast_data[61]", "rast_data[62]", "rast_data[63]"]
reason = "the unit uses no rasterizer word field in bits 63:57 or 55:32"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the hub has no test-mode logic; the port keeps every partition's test interface alike"
