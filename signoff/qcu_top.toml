include = "signoff/qcu_top.limits.toml"
design = "designs/qcu_top.json"
patience = 3

# Partition views. The defaults are the top's stand-in views; point them at the
# partition flows' abstracts with -D once those exist.
[vars]
slice_lef = "build/topflow/views/qcu_slice.lef"
slice_slow_lib = "build/topflow/views/qcu_slice_slow.lib"
slice_typ_lib = "build/topflow/views/qcu_slice_typ.lib"
slice_fast_lib = "build/topflow/views/qcu_slice_fast.lib"
slice_gds = "build/flow/qcu_slice/base/results/6_final.gds"
hub_lef = "build/topflow/views/qcu_hub.lef"
hub_slow_lib = "build/topflow/views/qcu_hub_slow.lib"
hub_typ_lib = "build/topflow/views/qcu_hub_typ.lib"
hub_fast_lib = "build/topflow/views/qcu_hub_fast.lib"
hub_gds = "build/flow/qcu_hub/base/results/6_final.gds"
results = "build/topflow/orfs/results/asap7/qcu_top/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qcu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qcu_top_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "qcu_slice"
lef = "$slice_lef"
gds = "$slice_gds"
lib = { slow = "$slice_slow_lib", fast = "$slice_fast_lib", typical = "$slice_typ_lib" }

[[macro]]
name = "qcu_hub"
lef = "$hub_lef"
gds = "$hub_gds"
lib = { slow = "$hub_slow_lib", fast = "$hub_fast_lib", typical = "$hub_typ_lib" }

# sources are the M9 strap points under each bump pad, written by make top-sources (flow/qcu_top/bump_sources.tcl)
[power]
sources.VDD = [["M9", 18.743, 38.970], ["M9", 18.743, 44.970], ["M9", 18.743, 50.970], ["M9", 10.410, 38.970], ["M9", 10.410, 44.970], ["M9", 10.410, 50.970], ["M9", 18.743, 88.970], ["M9", 18.743, 94.970], ["M9", 18.743, 100.970], ["M9", 10.410, 88.970], ["M9", 10.410, 94.970], ["M9", 10.410, 100.970], ["M9", 18.743, 138.970], ["M9", 18.743, 144.970], ["M9", 18.743, 150.970], ["M9", 10.410, 138.970], ["M9", 10.410, 144.970], ["M9", 10.410, 150.970], ["M9", 18.743, 188.970], ["M9", 18.743, 194.970], ["M9", 18.743, 200.970], ["M9", 10.410, 188.970], ["M9", 10.410, 194.970], ["M9", 10.410, 200.970], ["M9", 43.742, 13.970], ["M9", 43.742, 19.970], ["M9", 43.742, 25.970], ["M9", 35.409, 13.970], ["M9", 35.409, 19.970], ["M9", 35.409, 25.970], ["M9", 43.742, 63.970], ["M9", 43.742, 69.970], ["M9", 43.742, 75.970], ["M9", 35.409, 63.970], ["M9", 35.409, 69.970], ["M9", 35.409, 75.970], ["M9", 43.742, 113.970], ["M9", 43.742, 119.970], ["M9", 43.742, 125.970], ["M9", 35.409, 113.970], ["M9", 35.409, 119.970], ["M9", 35.409, 125.970], ["M9", 43.742, 163.970], ["M9", 43.742, 169.970], ["M9", 43.742, 175.970], ["M9", 35.409, 163.970], ["M9", 35.409, 169.970], ["M9", 35.409, 175.970], ["M9", 68.741, 38.970], ["M9", 68.741, 44.970], ["M9", 68.741, 50.970], ["M9", 60.408, 38.970], ["M9", 60.408, 44.970], ["M9", 60.408, 50.970], ["M9", 68.741, 88.970], ["M9", 68.741, 94.970], ["M9", 68.741, 100.970], ["M9", 60.408, 88.970], ["M9", 60.408, 94.970], ["M9", 60.408, 100.970], ["M9", 68.741, 138.970], ["M9", 68.741, 144.970], ["M9", 68.741, 150.970], ["M9", 60.408, 138.970], ["M9", 60.408, 144.970], ["M9", 60.408, 150.970], ["M9", 68.741, 188.970], ["M9", 68.741, 194.970], ["M9", 68.741, 200.970], ["M9", 60.408, 188.970], ["M9", 60.408, 194.970], ["M9", 60.408, 200.970], ["M9", 93.740, 13.970], ["M9", 93.740, 19.970], ["M9", 93.740, 25.970], ["M9", 85.407, 13.970], ["M9", 85.407, 19.970], ["M9", 85.407, 25.970], ["M9", 93.740, 63.970], ["M9", 93.740, 69.970], ["M9", 93.740, 75.970], ["M9", 85.407, 63.970], ["M9", 85.407, 69.970], ["M9", 85.407, 75.970], ["M9", 93.740, 113.970], ["M9", 93.740, 119.970], ["M9", 93.740, 125.970], ["M9", 85.407, 113.970], ["M9", 85.407, 119.970], ["M9", 85.407, 125.970], ["M9", 93.740, 163.970], ["M9", 93.740, 169.970], ["M9", 93.740, 175.970], ["M9", 85.407, 163.970], ["M9", 85.407, 169.970], ["M9", 85.407, 175.970], ["M9", 118.739, 38.970], ["M9", 118.739, 44.970], ["M9", 118.739, 50.970], ["M9", 110.406, 38.970], ["M9", 110.406, 44.970], ["M9", 110.406, 50.970], ["M9", 118.739, 88.970], ["M9", 118.739, 94.970], ["M9", 118.739, 100.970], ["M9", 110.406, 88.970], ["M9", 110.406, 94.970], ["M9", 110.406, 100.970], ["M9", 118.739, 138.970], ["M9", 118.739, 144.970], ["M9", 118.739, 150.970], ["M9", 110.406, 138.970], ["M9", 110.406, 144.970], ["M9", 110.406, 150.970], ["M9", 118.739, 188.970], ["M9", 118.739, 194.970], ["M9", 118.739, 200.970], ["M9", 110.406, 188.970], ["M9", 110.406, 194.970], ["M9", 110.406, 200.970], ["M9", 143.738, 13.970], ["M9", 143.738, 19.970], ["M9", 143.738, 25.970], ["M9", 135.405, 13.970], ["M9", 135.405, 19.970], ["M9", 135.405, 25.970], ["M9", 143.738, 63.970], ["M9", 143.738, 69.970], ["M9", 143.738, 75.970], ["M9", 135.405, 63.970], ["M9", 135.405, 69.970], ["M9", 135.405, 75.970], ["M9", 143.738, 113.970], ["M9", 143.738, 119.970], ["M9", 143.738, 125.970], ["M9", 135.405, 113.970], ["M9", 135.405, 119.970], ["M9", 135.405, 125.970], ["M9", 143.738, 163.970], ["M9", 143.738, 169.970], ["M9", 143.738, 175.970], ["M9", 135.405, 163.970], ["M9", 135.405, 169.970], ["M9", 135.405, 175.970], ["M9", 168.737, 38.970], ["M9", 168.737, 44.970], ["M9", 168.737, 50.970], ["M9", 160.404, 38.970], ["M9", 160.404, 44.970], ["M9", 160.404, 50.970], ["M9", 168.737, 88.970], ["M9", 168.737, 94.970], ["M9", 168.737, 100.970], ["M9", 160.404, 88.970], ["M9", 160.404, 94.970], ["M9", 160.404, 100.970], ["M9", 168.737, 138.970], ["M9", 168.737, 144.970], ["M9", 168.737, 150.970], ["M9", 160.404, 138.970], ["M9", 160.404, 144.970], ["M9", 160.404, 150.970], ["M9", 168.737, 188.970], ["M9", 168.737, 194.970], ["M9", 168.737, 200.970], ["M9", 160.404, 188.970], ["M9", 160.404, 194.970], ["M9", 160.404, 200.970], ["M9", 193.736, 13.970], ["M9", 193.736, 19.970], ["M9", 193.736, 25.970], ["M9", 185.403, 13.970], ["M9", 185.403, 19.970], ["M9", 185.403, 25.970], ["M9", 193.736, 63.970], ["M9", 193.736, 69.970], ["M9", 193.736, 75.970], ["M9", 185.403, 63.970], ["M9", 185.403, 69.970], ["M9", 185.403, 75.970], ["M9", 193.736, 113.970], ["M9", 193.736, 119.970], ["M9", 193.736, 125.970], ["M9", 185.403, 113.970], ["M9", 185.403, 119.970], ["M9", 185.403, 125.970], ["M9", 193.736, 163.970], ["M9", 193.736, 169.970], ["M9", 193.736, 175.970], ["M9", 185.403, 163.970], ["M9", 185.403, 169.970], ["M9", 185.403, 175.970], ["M9", 218.735, 38.970], ["M9", 218.735, 44.970], ["M9", 218.735, 50.970], ["M9", 210.402, 38.970], ["M9", 210.402, 44.970], ["M9", 210.402, 50.970], ["M9", 218.735, 88.970], ["M9", 218.735, 94.970], ["M9", 218.735, 100.970], ["M9", 210.402, 88.970], ["M9", 210.402, 94.970], ["M9", 210.402, 100.970], ["M9", 218.735, 138.970], ["M9", 218.735, 144.970], ["M9", 218.735, 150.970], ["M9", 210.402, 138.970], ["M9", 210.402, 144.970], ["M9", 210.402, 150.970], ["M9", 218.735, 188.970], ["M9", 218.735, 194.970], ["M9", 218.735, 200.970], ["M9", 210.402, 188.970], ["M9", 210.402, 194.970], ["M9", 210.402, 200.970], ["M9", 243.734, 13.970], ["M9", 243.734, 19.970], ["M9", 243.734, 25.970], ["M9", 235.401, 13.970], ["M9", 235.401, 19.970], ["M9", 235.401, 25.970], ["M9", 243.734, 63.970], ["M9", 243.734, 69.970], ["M9", 243.734, 75.970], ["M9", 235.401, 63.970], ["M9", 235.401, 69.970], ["M9", 235.401, 75.970], ["M9", 243.734, 113.970], ["M9", 243.734, 119.970], ["M9", 243.734, 125.970], ["M9", 235.401, 113.970], ["M9", 235.401, 119.970], ["M9", 235.401, 125.970], ["M9", 243.734, 163.970], ["M9", 243.734, 169.970], ["M9", 243.734, 175.970], ["M9", 235.401, 163.970], ["M9", 235.401, 169.970], ["M9", 235.401, 175.970], ["M9", 268.733, 38.970], ["M9", 268.733, 44.970], ["M9", 268.733, 50.970], ["M9", 260.400, 38.970], ["M9", 260.400, 44.970], ["M9", 260.400, 50.970], ["M9", 268.733, 88.970], ["M9", 268.733, 94.970], ["M9", 268.733, 100.970], ["M9", 260.400, 88.970], ["M9", 260.400, 94.970], ["M9", 260.400, 100.970], ["M9", 268.733, 138.970], ["M9", 268.733, 144.970], ["M9", 268.733, 150.970], ["M9", 260.400, 138.970], ["M9", 260.400, 144.970], ["M9", 260.400, 150.970], ["M9", 268.733, 188.970], ["M9", 268.733, 194.970], ["M9", 268.733, 200.970], ["M9", 260.400, 188.970], ["M9", 260.400, 194.970], ["M9", 260.400, 200.970], ["M9", 293.732, 13.970], ["M9", 293.732, 19.970], ["M9", 293.732, 25.970], ["M9", 285.399, 13.970], ["M9", 285.399, 19.970], ["M9", 285.399, 25.970], ["M9", 293.732, 63.970], ["M9", 293.732, 69.970], ["M9", 293.732, 75.970], ["M9", 285.399, 63.970], ["M9", 285.399, 69.970], ["M9", 285.399, 75.970], ["M9", 293.732, 113.970], ["M9", 293.732, 119.970], ["M9", 293.732, 125.970], ["M9", 285.399, 113.970], ["M9", 285.399, 119.970], ["M9", 285.399, 125.970], ["M9", 293.732, 163.970], ["M9", 293.732, 169.970], ["M9", 293.732, 175.970], ["M9", 285.399, 163.970], ["M9", 285.399, 169.970], ["M9", 285.399, 175.970], ["M9", 318.731, 38.970], ["M9", 318.731, 44.970], ["M9", 318.731, 50.970], ["M9", 310.398, 38.970], ["M9", 310.398, 44.970], ["M9", 310.398, 50.970], ["M9", 318.731, 88.970], ["M9", 318.731, 94.970], ["M9", 318.731, 100.970], ["M9", 310.398, 88.970], ["M9", 310.398, 94.970], ["M9", 310.398, 100.970], ["M9", 318.731, 138.970], ["M9", 318.731, 144.970], ["M9", 318.731, 150.970], ["M9", 310.398, 138.970], ["M9", 310.398, 144.970], ["M9", 310.398, 150.970], ["M9", 318.731, 188.970], ["M9", 318.731, 194.970], ["M9", 318.731, 200.970], ["M9", 310.398, 188.970], ["M9", 310.398, 194.970], ["M9", 310.398, 200.970], ["M9", 335.397, 13.970], ["M9", 335.397, 19.970], ["M9", 335.397, 25.970], ["M9", 335.397, 63.970], ["M9", 335.397, 69.970], ["M9", 335.397, 75.970], ["M9", 335.397, 113.970], ["M9", 335.397, 119.970], ["M9", 335.397, 125.970], ["M9", 335.397, 163.970], ["M9", 335.397, 169.970], ["M9", 335.397, 175.970]]
sources.VSS = [["M9", 14.583, 13.970], ["M9", 14.583, 19.970], ["M9", 14.583, 25.970], ["M9", 6.250, 13.970], ["M9", 6.250, 19.970], ["M9", 6.250, 25.970], ["M9", 14.583, 63.970], ["M9", 14.583, 69.970], ["M9", 14.583, 75.970], ["M9", 6.250, 63.970], ["M9", 6.250, 69.970], ["M9", 6.250, 75.970], ["M9", 14.583, 113.970], ["M9", 14.583, 119.970], ["M9", 14.583, 125.970], ["M9", 6.250, 113.970], ["M9", 6.250, 119.970], ["M9", 6.250, 125.970], ["M9", 14.583, 163.970], ["M9", 14.583, 169.970], ["M9", 14.583, 175.970], ["M9", 6.250, 163.970], ["M9", 6.250, 169.970], ["M9", 6.250, 175.970], ["M9", 39.582, 38.970], ["M9", 39.582, 44.970], ["M9", 39.582, 50.970], ["M9", 31.249, 38.970], ["M9", 31.249, 44.970], ["M9", 31.249, 50.970], ["M9", 39.582, 88.970], ["M9", 39.582, 94.970], ["M9", 39.582, 100.970], ["M9", 31.249, 88.970], ["M9", 31.249, 94.970], ["M9", 31.249, 100.970], ["M9", 39.582, 138.970], ["M9", 39.582, 144.970], ["M9", 39.582, 150.970], ["M9", 31.249, 138.970], ["M9", 31.249, 144.970], ["M9", 31.249, 150.970], ["M9", 39.582, 188.970], ["M9", 39.582, 194.970], ["M9", 39.582, 200.970], ["M9", 31.249, 188.970], ["M9", 31.249, 194.970], ["M9", 31.249, 200.970], ["M9", 64.581, 13.970], ["M9", 64.581, 19.970], ["M9", 64.581, 25.970], ["M9", 56.248, 13.970], ["M9", 56.248, 19.970], ["M9", 56.248, 25.970], ["M9", 64.581, 63.970], ["M9", 64.581, 69.970], ["M9", 64.581, 75.970], ["M9", 56.248, 63.970], ["M9", 56.248, 69.970], ["M9", 56.248, 75.970], ["M9", 64.581, 113.970], ["M9", 64.581, 119.970], ["M9", 64.581, 125.970], ["M9", 56.248, 113.970], ["M9", 56.248, 119.970], ["M9", 56.248, 125.970], ["M9", 64.581, 163.970], ["M9", 64.581, 169.970], ["M9", 64.581, 175.970], ["M9", 56.248, 163.970], ["M9", 56.248, 169.970], ["M9", 56.248, 175.970], ["M9", 89.580, 38.970], ["M9", 89.580, 44.970], ["M9", 89.580, 50.970], ["M9", 81.247, 38.970], ["M9", 81.247, 44.970], ["M9", 81.247, 50.970], ["M9", 89.580, 88.970], ["M9", 89.580, 94.970], ["M9", 89.580, 100.970], ["M9", 81.247, 88.970], ["M9", 81.247, 94.970], ["M9", 81.247, 100.970], ["M9", 89.580, 138.970], ["M9", 89.580, 144.970], ["M9", 89.580, 150.970], ["M9", 81.247, 138.970], ["M9", 81.247, 144.970], ["M9", 81.247, 150.970], ["M9", 89.580, 188.970], ["M9", 89.580, 194.970], ["M9", 89.580, 200.970], ["M9", 81.247, 188.970], ["M9", 81.247, 194.970], ["M9", 81.247, 200.970], ["M9", 114.579, 13.970], ["M9", 114.579, 19.970], ["M9", 114.579, 25.970], ["M9", 106.246, 13.970], ["M9", 106.246, 19.970], ["M9", 106.246, 25.970], ["M9", 114.579, 63.970], ["M9", 114.579, 69.970], ["M9", 114.579, 75.970], ["M9", 106.246, 63.970], ["M9", 106.246, 69.970], ["M9", 106.246, 75.970], ["M9", 114.579, 113.970], ["M9", 114.579, 119.970], ["M9", 114.579, 125.970], ["M9", 106.246, 113.970], ["M9", 106.246, 119.970], ["M9", 106.246, 125.970], ["M9", 114.579, 163.970], ["M9", 114.579, 169.970], ["M9", 114.579, 175.970], ["M9", 106.246, 163.970], ["M9", 106.246, 169.970], ["M9", 106.246, 175.970], ["M9", 139.578, 38.970], ["M9", 139.578, 44.970], ["M9", 139.578, 50.970], ["M9", 131.245, 38.970], ["M9", 131.245, 44.970], ["M9", 131.245, 50.970], ["M9", 139.578, 88.970], ["M9", 139.578, 94.970], ["M9", 139.578, 100.970], ["M9", 131.245, 88.970], ["M9", 131.245, 94.970], ["M9", 131.245, 100.970], ["M9", 139.578, 138.970], ["M9", 139.578, 144.970], ["M9", 139.578, 150.970], ["M9", 131.245, 138.970], ["M9", 131.245, 144.970], ["M9", 131.245, 150.970], ["M9", 139.578, 188.970], ["M9", 139.578, 194.970], ["M9", 139.578, 200.970], ["M9", 131.245, 188.970], ["M9", 131.245, 194.970], ["M9", 131.245, 200.970], ["M9", 164.577, 13.970], ["M9", 164.577, 19.970], ["M9", 164.577, 25.970], ["M9", 156.244, 13.970], ["M9", 156.244, 19.970], ["M9", 156.244, 25.970], ["M9", 164.577, 63.970], ["M9", 164.577, 69.970], ["M9", 164.577, 75.970], ["M9", 156.244, 63.970], ["M9", 156.244, 69.970], ["M9", 156.244, 75.970], ["M9", 164.577, 113.970], ["M9", 164.577, 119.970], ["M9", 164.577, 125.970], ["M9", 156.244, 113.970], ["M9", 156.244, 119.970], ["M9", 156.244, 125.970], ["M9", 164.577, 163.970], ["M9", 164.577, 169.970], ["M9", 164.577, 175.970], ["M9", 156.244, 163.970], ["M9", 156.244, 169.970], ["M9", 156.244, 175.970], ["M9", 189.576, 38.970], ["M9", 189.576, 44.970], ["M9", 189.576, 50.970], ["M9", 181.243, 38.970], ["M9", 181.243, 44.970], ["M9", 181.243, 50.970], ["M9", 189.576, 88.970], ["M9", 189.576, 94.970], ["M9", 189.576, 100.970], ["M9", 181.243, 88.970], ["M9", 181.243, 94.970], ["M9", 181.243, 100.970], ["M9", 189.576, 138.970], ["M9", 189.576, 144.970], ["M9", 189.576, 150.970], ["M9", 181.243, 138.970], ["M9", 181.243, 144.970], ["M9", 181.243, 150.970], ["M9", 189.576, 188.970], ["M9", 189.576, 194.970], ["M9", 189.576, 200.970], ["M9", 181.243, 188.970], ["M9", 181.243, 194.970], ["M9", 181.243, 200.970], ["M9", 214.575, 13.970], ["M9", 214.575, 19.970], ["M9", 214.575, 25.970], ["M9", 206.242, 13.970], ["M9", 206.242, 19.970], ["M9", 206.242, 25.970], ["M9", 214.575, 63.970], ["M9", 214.575, 69.970], ["M9", 214.575, 75.970], ["M9", 206.242, 63.970], ["M9", 206.242, 69.970], ["M9", 206.242, 75.970], ["M9", 214.575, 113.970], ["M9", 214.575, 119.970], ["M9", 214.575, 125.970], ["M9", 206.242, 113.970], ["M9", 206.242, 119.970], ["M9", 206.242, 125.970], ["M9", 214.575, 163.970], ["M9", 214.575, 169.970], ["M9", 214.575, 175.970], ["M9", 206.242, 163.970], ["M9", 206.242, 169.970], ["M9", 206.242, 175.970], ["M9", 239.574, 38.970], ["M9", 239.574, 44.970], ["M9", 239.574, 50.970], ["M9", 231.241, 38.970], ["M9", 231.241, 44.970], ["M9", 231.241, 50.970], ["M9", 239.574, 88.970], ["M9", 239.574, 94.970], ["M9", 239.574, 100.970], ["M9", 231.241, 88.970], ["M9", 231.241, 94.970], ["M9", 231.241, 100.970], ["M9", 239.574, 138.970], ["M9", 239.574, 144.970], ["M9", 239.574, 150.970], ["M9", 231.241, 138.970], ["M9", 231.241, 144.970], ["M9", 231.241, 150.970], ["M9", 239.574, 188.970], ["M9", 239.574, 194.970], ["M9", 239.574, 200.970], ["M9", 231.241, 188.970], ["M9", 231.241, 194.970], ["M9", 231.241, 200.970], ["M9", 264.573, 13.970], ["M9", 264.573, 19.970], ["M9", 264.573, 25.970], ["M9", 256.240, 13.970], ["M9", 256.240, 19.970], ["M9", 256.240, 25.970], ["M9", 264.573, 63.970], ["M9", 264.573, 69.970], ["M9", 264.573, 75.970], ["M9", 256.240, 63.970], ["M9", 256.240, 69.970], ["M9", 256.240, 75.970], ["M9", 264.573, 113.970], ["M9", 264.573, 119.970], ["M9", 264.573, 125.970], ["M9", 256.240, 113.970], ["M9", 256.240, 119.970], ["M9", 256.240, 125.970], ["M9", 264.573, 163.970], ["M9", 264.573, 169.970], ["M9", 264.573, 175.970], ["M9", 256.240, 163.970], ["M9", 256.240, 169.970], ["M9", 256.240, 175.970], ["M9", 289.572, 38.970], ["M9", 289.572, 44.970], ["M9", 289.572, 50.970], ["M9", 281.239, 38.970], ["M9", 281.239, 44.970], ["M9", 281.239, 50.970], ["M9", 289.572, 88.970], ["M9", 289.572, 94.970], ["M9", 289.572, 100.970], ["M9", 281.239, 88.970], ["M9", 281.239, 94.970], ["M9", 281.239, 100.970], ["M9", 289.572, 138.970], ["M9", 289.572, 144.970], ["M9", 289.572, 150.970], ["M9", 281.239, 138.970], ["M9", 281.239, 144.970], ["M9", 281.239, 150.970], ["M9", 289.572, 188.970], ["M9", 289.572, 194.970], ["M9", 289.572, 200.970], ["M9", 281.239, 188.970], ["M9", 281.239, 194.970], ["M9", 281.239, 200.970], ["M9", 314.571, 13.970], ["M9", 314.571, 19.970], ["M9", 314.571, 25.970], ["M9", 306.238, 13.970], ["M9", 306.238, 19.970], ["M9", 306.238, 25.970], ["M9", 314.571, 63.970], ["M9", 314.571, 69.970], ["M9", 314.571, 75.970], ["M9", 306.238, 63.970], ["M9", 306.238, 69.970], ["M9", 306.238, 75.970], ["M9", 314.571, 113.970], ["M9", 314.571, 119.970], ["M9", 314.571, 125.970], ["M9", 306.238, 113.970], ["M9", 306.238, 119.970], ["M9", 306.238, 125.970], ["M9", 314.571, 163.970], ["M9", 314.571, 169.970], ["M9", 314.571, 175.970], ["M9", 306.238, 163.970], ["M9", 306.238, 169.970], ["M9", 306.238, 175.970], ["M9", 339.570, 38.970], ["M9", 339.570, 44.970], ["M9", 339.570, 50.970], ["M9", 331.237, 38.970], ["M9", 331.237, 44.970], ["M9", 331.237, 50.970], ["M9", 339.570, 88.970], ["M9", 339.570, 94.970], ["M9", 339.570, 100.970], ["M9", 331.237, 88.970], ["M9", 331.237, 94.970], ["M9", 331.237, 100.970], ["M9", 339.570, 138.970], ["M9", 339.570, 144.970], ["M9", 339.570, 150.970], ["M9", 331.237, 138.970], ["M9", 331.237, 144.970], ["M9", 331.237, 150.970], ["M9", 339.570, 188.970], ["M9", 339.570, 194.970], ["M9", 339.570, 200.970], ["M9", 331.237, 188.970], ["M9", 331.237, 194.970], ["M9", 331.237, 200.970]]

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the register map ignores apb_paddr[1:0], and no register has a writable field above bit 8 (the Interface chapter, section Registers)"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "the resets are asserted asynchronously at the pins and each enters its own domain through a two-stage synchronizer (u_reset.u_core_sync, u_reset.u_apb_sync)"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.core_request", "u_regs.acknowledge", "u_regs.armed"]
reason = "APB request and acknowledge handshake and the core domain's reset flag, each taken into the other domain by a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.core_index", "u_apb.core_write", "u_apb.core_write_data"]
gated_by = ["u_regs.u_request_sync.stage2"]
reason = "address, direction and write data are held stable by the APB side while its request is up, and the core domain samples them only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
gated_by = ["u_apb.u_acknowledge_sync.stage2"]
reason = "read data is held stable by the core domain while its acknowledge is up, and the APB side samples it only once the synchronized acknowledge is seen"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped to scan flops at the floorplan and chained after global placement, as in the partitions"
