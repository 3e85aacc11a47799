include = "signoff/qcu_slice.limits.toml"

# the design file is written by make eco-sources with the copy's own folder in its paths
design = "$eco_src/designs/qcu_slice_eco.json"

# the patched copy of the sources from make eco-sources, the closed run, and the
# flow's run of the late change, whose folder eco_synth holds the patched RTL's
# synthesis
[vars]
eco_src = "build/eco/src"
closed_run = "r9-eco"
eco_run = "r9-late"

[files]
synth = "build/flow/qcu_slice/$eco_run/eco_synth/results/1_2_yosys.v"
odb = "build/flow/qcu_slice/$eco_run/results/6_final.odb"
gds = "build/flow/qcu_slice/$eco_run/results/6_final.gds"

# the top places the slice by its outline and pins
[frozen]
start = "build/flow/qcu_slice/$closed_run/results/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement", "base_layers"]
reason = "the late change is taken on the closed slice, whose outline and pins the top was built around, as a change of metal and via layers on a spare gate"

# touched share of the closed slice's placed cells (Specification, section Late change)
[[goal]]
figure = "touched_share_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 3.0

[[mode]]
name = "func"
sdc = ["constraints/qcu_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qcu_slice.sdc"]

# port budgets, derived in the Physical Design chapter, section Port budgets
[[timing.port]]
name = ["in_*", "out_*", "cfg_*", "stat_*", "rst_n"]
input_ns = [-0.065, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["disp_*", "ret_*"]
input_ns = [-0.065, 0.5]
output_ns = [0.0, 0.5]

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
name = "fakeregfile_64x64"
model = ["$eco_src/rtl/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and chained after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no test-mode logic; the port keeps every partition's test interface alike"

# warp descriptor header bits 47:31 are reserved and zero, see the Interface
# chapter, section Warp descriptor
[[allow]]
what = "constant_output"
names = ["disp_data[31]", "disp_data[32]", "disp_data[33]", "disp_data[34]", "disp_data[35]", "disp_data[36]", "disp_data[37]", "disp_data[38]", "disp_data[39]", "disp_data[40]", "disp_data[41]", "disp_data[42]", "disp_data[43]", "disp_data[44]", "disp_data[45]", "disp_data[46]", "disp_data[47]"]
reason = "reserved warp descriptor header bits, driven to zero by the specification"
