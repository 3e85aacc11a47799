include = "signoff/qcu_top.limits.toml"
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
sources.VDD = [["M9", 18.743, 34.380], ["M9", 18.743, 40.380], ["M9", 18.743, 46.380], ["M9", 10.410, 34.380], ["M9", 10.410, 40.380], ["M9", 10.410, 46.380], ["M9", 18.743, 84.380], ["M9", 18.743, 90.380], ["M9", 18.743, 96.380], ["M9", 10.410, 84.380], ["M9", 10.410, 90.380], ["M9", 10.410, 96.380], ["M9", 18.743, 134.380], ["M9", 18.743, 140.380], ["M9", 18.743, 146.380], ["M9", 10.410, 134.380], ["M9", 10.410, 140.380], ["M9", 10.410, 146.380], ["M9", 18.743, 184.380], ["M9", 18.743, 190.380], ["M9", 18.743, 196.380], ["M9", 10.410, 184.380], ["M9", 10.410, 190.380], ["M9", 10.410, 196.380], ["M9", 43.742, 9.380], ["M9", 43.742, 15.380], ["M9", 43.742, 21.380], ["M9", 35.409, 9.380], ["M9", 35.409, 15.380], ["M9", 35.409, 21.380], ["M9", 43.742, 59.380], ["M9", 43.742, 65.380], ["M9", 43.742, 71.380], ["M9", 35.409, 59.380], ["M9", 35.409, 65.380], ["M9", 35.409, 71.380], ["M9", 43.742, 109.380], ["M9", 43.742, 115.380], ["M9", 43.742, 121.380], ["M9", 35.409, 109.380], ["M9", 35.409, 115.380], ["M9", 35.409, 121.380], ["M9", 43.742, 159.380], ["M9", 43.742, 165.380], ["M9", 43.742, 171.380], ["M9", 35.409, 159.380], ["M9", 35.409, 165.380], ["M9", 35.409, 171.380], ["M9", 68.741, 34.380], ["M9", 68.741, 40.380], ["M9", 68.741, 46.380], ["M9", 60.408, 34.380], ["M9", 60.408, 40.380], ["M9", 60.408, 46.380], ["M9", 68.741, 84.380], ["M9", 68.741, 90.380], ["M9", 68.741, 96.380], ["M9", 60.408, 84.380], ["M9", 60.408, 90.380], ["M9", 60.408, 96.380], ["M9", 68.741, 134.380], ["M9", 68.741, 140.380], ["M9", 68.741, 146.380], ["M9", 60.408, 134.380], ["M9", 60.408, 140.380], ["M9", 60.408, 146.380], ["M9", 68.741, 184.380], ["M9", 68.741, 190.380], ["M9", 68.741, 196.380], ["M9", 60.408, 184.380], ["M9", 60.408, 190.380], ["M9", 60.408, 196.380], ["M9", 93.740, 9.380], ["M9", 93.740, 15.380], ["M9", 93.740, 21.380], ["M9", 85.407, 9.380], ["M9", 85.407, 15.380], ["M9", 85.407, 21.380], ["M9", 93.740, 59.380], ["M9", 93.740, 65.380], ["M9", 93.740, 71.380], ["M9", 85.407, 59.380], ["M9", 85.407, 65.380], ["M9", 85.407, 71.380], ["M9", 93.740, 109.380], ["M9", 93.740, 115.380], ["M9", 93.740, 121.380], ["M9", 85.407, 109.380], ["M9", 85.407, 115.380], ["M9", 85.407, 121.380], ["M9", 93.740, 159.380], ["M9", 93.740, 165.380], ["M9", 93.740, 171.380], ["M9", 85.407, 159.380], ["M9", 85.407, 165.380], ["M9", 85.407, 171.380], ["M9", 118.739, 34.380], ["M9", 118.739, 40.380], ["M9", 118.739, 46.380], ["M9", 110.406, 34.380], ["M9", 110.406, 40.380], ["M9", 110.406, 46.380], ["M9", 118.739, 84.380], ["M9", 118.739, 90.380], ["M9", 118.739, 96.380], ["M9", 110.406, 84.380], ["M9", 110.406, 90.380], ["M9", 110.406, 96.380], ["M9", 118.739, 134.380], ["M9", 118.739, 140.380], ["M9", 118.739, 146.380], ["M9", 110.406, 134.380], ["M9", 110.406, 140.380], ["M9", 110.406, 146.380], ["M9", 118.739, 184.380], ["M9", 118.739, 190.380], ["M9", 118.739, 196.380], ["M9", 110.406, 184.380], ["M9", 110.406, 190.380], ["M9", 110.406, 196.380], ["M9", 143.738, 9.380], ["M9", 143.738, 15.380], ["M9", 143.738, 21.380], ["M9", 135.405, 9.380], ["M9", 135.405, 15.380], ["M9", 135.405, 21.380], ["M9", 143.738, 59.380], ["M9", 143.738, 65.380], ["M9", 143.738, 71.380], ["M9", 135.405, 59.380], ["M9", 135.405, 65.380], ["M9", 135.405, 71.380], ["M9", 143.738, 109.380], ["M9", 143.738, 115.380], ["M9", 143.738, 121.380], ["M9", 135.405, 109.380], ["M9", 135.405, 115.380], ["M9", 135.405, 121.380], ["M9", 143.738, 159.380], ["M9", 143.738, 165.380], ["M9", 143.738, 171.380], ["M9", 135.405, 159.380], ["M9", 135.405, 165.380], ["M9", 135.405, 171.380], ["M9", 168.737, 34.380], ["M9", 168.737, 40.380], ["M9", 168.737, 46.380], ["M9", 160.404, 34.380], ["M9", 160.404, 40.380], ["M9", 160.404, 46.380], ["M9", 168.737, 84.380], ["M9", 168.737, 90.380], ["M9", 168.737, 96.380], ["M9", 160.404, 84.380], ["M9", 160.404, 90.380], ["M9", 160.404, 96.380], ["M9", 168.737, 134.380], ["M9", 168.737, 140.380], ["M9", 168.737, 146.380], ["M9", 160.404, 134.380], ["M9", 160.404, 140.380], ["M9", 160.404, 146.380], ["M9", 168.737, 184.380], ["M9", 168.737, 190.380], ["M9", 168.737, 196.380], ["M9", 160.404, 184.380], ["M9", 160.404, 190.380], ["M9", 160.404, 196.380], ["M9", 193.736, 9.380], ["M9", 193.736, 15.380], ["M9", 193.736, 21.380], ["M9", 185.403, 9.380], ["M9", 185.403, 15.380], ["M9", 185.403, 21.380], ["M9", 193.736, 59.380], ["M9", 193.736, 65.380], ["M9", 193.736, 71.380], ["M9", 185.403, 59.380], ["M9", 185.403, 65.380], ["M9", 185.403, 71.380], ["M9", 193.736, 109.380], ["M9", 193.736, 115.380], ["M9", 193.736, 121.380], ["M9", 185.403, 109.380], ["M9", 185.403, 115.380], ["M9", 185.403, 121.380], ["M9", 193.736, 159.380], ["M9", 193.736, 165.380], ["M9", 193.736, 171.380], ["M9", 185.403, 159.380], ["M9", 185.403, 165.380], ["M9", 185.403, 171.380], ["M9", 218.735, 34.380], ["M9", 218.735, 40.380], ["M9", 218.735, 46.380], ["M9", 210.402, 34.380], ["M9", 210.402, 40.380], ["M9", 210.402, 46.380], ["M9", 218.735, 84.380], ["M9", 218.735, 90.380], ["M9", 218.735, 96.380], ["M9", 210.402, 84.380], ["M9", 210.402, 90.380], ["M9", 210.402, 96.380], ["M9", 218.735, 134.380], ["M9", 218.735, 140.380], ["M9", 218.735, 146.380], ["M9", 210.402, 134.380], ["M9", 210.402, 140.380], ["M9", 210.402, 146.380], ["M9", 218.735, 184.380], ["M9", 218.735, 190.380], ["M9", 218.735, 196.380], ["M9", 210.402, 184.380], ["M9", 210.402, 190.380], ["M9", 210.402, 196.380], ["M9", 243.734, 9.380], ["M9", 243.734, 15.380], ["M9", 243.734, 21.380], ["M9", 235.401, 9.380], ["M9", 235.401, 15.380], ["M9", 235.401, 21.380], ["M9", 243.734, 59.380], ["M9", 243.734, 65.380], ["M9", 243.734, 71.380], ["M9", 235.401, 59.380], ["M9", 235.401, 65.380], ["M9", 235.401, 71.380], ["M9", 243.734, 109.380], ["M9", 243.734, 115.380], ["M9", 243.734, 121.380], ["M9", 235.401, 109.380], ["M9", 235.401, 115.380], ["M9", 235.401, 121.380], ["M9", 243.734, 159.380], ["M9", 243.734, 165.380], ["M9", 243.734, 171.380], ["M9", 235.401, 159.380], ["M9", 235.401, 165.380], ["M9", 235.401, 171.380], ["M9", 268.733, 34.380], ["M9", 268.733, 40.380], ["M9", 268.733, 46.380], ["M9", 260.400, 34.380], ["M9", 260.400, 40.380], ["M9", 260.400, 46.380], ["M9", 268.733, 84.380], ["M9", 268.733, 90.380], ["M9", 268.733, 96.380], ["M9", 260.400, 84.380], ["M9", 260.400, 90.380], ["M9", 260.400, 96.380], ["M9", 268.733, 134.380], ["M9", 268.733, 140.380], ["M9", 268.733, 146.380], ["M9", 260.400, 134.380], ["M9", 260.400, 140.380], ["M9", 260.400, 146.380], ["M9", 268.733, 184.380], ["M9", 268.733, 190.380], ["M9", 268.733, 196.380], ["M9", 260.400, 184.380], ["M9", 260.400, 190.380], ["M9", 260.400, 196.380], ["M9", 293.732, 9.380], ["M9", 293.732, 15.380], ["M9", 293.732, 21.380], ["M9", 285.399, 9.380], ["M9", 285.399, 15.380], ["M9", 285.399, 21.380], ["M9", 293.732, 59.380], ["M9", 293.732, 65.380], ["M9", 293.732, 71.380], ["M9", 285.399, 59.380], ["M9", 285.399, 65.380], ["M9", 285.399, 71.380], ["M9", 293.732, 109.380], ["M9", 293.732, 115.380], ["M9", 293.732, 121.380], ["M9", 285.399, 109.380], ["M9", 285.399, 115.380], ["M9", 285.399, 121.380], ["M9", 293.732, 159.380], ["M9", 293.732, 165.380], ["M9", 293.732, 171.380], ["M9", 285.399, 159.380], ["M9", 285.399, 165.380], ["M9", 285.399, 171.380], ["M9", 310.398, 34.380], ["M9", 310.398, 40.380], ["M9", 310.398, 46.380], ["M9", 310.398, 84.380], ["M9", 310.398, 90.380], ["M9", 310.398, 96.380], ["M9", 310.398, 134.380], ["M9", 310.398, 140.380], ["M9", 310.398, 146.380], ["M9", 310.398, 184.380], ["M9", 310.398, 190.380], ["M9", 310.398, 196.380]]
sources.VSS = [["M9", 14.583, 9.380], ["M9", 14.583, 15.380], ["M9", 14.583, 21.380], ["M9", 6.250, 9.380], ["M9", 6.250, 15.380], ["M9", 6.250, 21.380], ["M9", 14.583, 59.380], ["M9", 14.583, 65.380], ["M9", 14.583, 71.380], ["M9", 6.250, 59.380], ["M9", 6.250, 65.380], ["M9", 6.250, 71.380], ["M9", 14.583, 109.380], ["M9", 14.583, 115.380], ["M9", 14.583, 121.380], ["M9", 6.250, 109.380], ["M9", 6.250, 115.380], ["M9", 6.250, 121.380], ["M9", 14.583, 159.380], ["M9", 14.583, 165.380], ["M9", 14.583, 171.380], ["M9", 6.250, 159.380], ["M9", 6.250, 165.380], ["M9", 6.250, 171.380], ["M9", 39.582, 34.380], ["M9", 39.582, 40.380], ["M9", 39.582, 46.380], ["M9", 31.249, 34.380], ["M9", 31.249, 40.380], ["M9", 31.249, 46.380], ["M9", 39.582, 84.380], ["M9", 39.582, 90.380], ["M9", 39.582, 96.380], ["M9", 31.249, 84.380], ["M9", 31.249, 90.380], ["M9", 31.249, 96.380], ["M9", 39.582, 134.380], ["M9", 39.582, 140.380], ["M9", 39.582, 146.380], ["M9", 31.249, 134.380], ["M9", 31.249, 140.380], ["M9", 31.249, 146.380], ["M9", 39.582, 184.380], ["M9", 39.582, 190.380], ["M9", 39.582, 196.380], ["M9", 31.249, 184.380], ["M9", 31.249, 190.380], ["M9", 31.249, 196.380], ["M9", 64.581, 9.380], ["M9", 64.581, 15.380], ["M9", 64.581, 21.380], ["M9", 56.248, 9.380], ["M9", 56.248, 15.380], ["M9", 56.248, 21.380], ["M9", 64.581, 59.380], ["M9", 64.581, 65.380], ["M9", 64.581, 71.380], ["M9", 56.248, 59.380], ["M9", 56.248, 65.380], ["M9", 56.248, 71.380], ["M9", 64.581, 109.380], ["M9", 64.581, 115.380], ["M9", 64.581, 121.380], ["M9", 56.248, 109.380], ["M9", 56.248, 115.380], ["M9", 56.248, 121.380], ["M9", 64.581, 159.380], ["M9", 64.581, 165.380], ["M9", 64.581, 171.380], ["M9", 56.248, 159.380], ["M9", 56.248, 165.380], ["M9", 56.248, 171.380], ["M9", 89.580, 34.380], ["M9", 89.580, 40.380], ["M9", 89.580, 46.380], ["M9", 81.247, 34.380], ["M9", 81.247, 40.380], ["M9", 81.247, 46.380], ["M9", 89.580, 84.380], ["M9", 89.580, 90.380], ["M9", 89.580, 96.380], ["M9", 81.247, 84.380], ["M9", 81.247, 90.380], ["M9", 81.247, 96.380], ["M9", 89.580, 134.380], ["M9", 89.580, 140.380], ["M9", 89.580, 146.380], ["M9", 81.247, 134.380], ["M9", 81.247, 140.380], ["M9", 81.247, 146.380], ["M9", 89.580, 184.380], ["M9", 89.580, 190.380], ["M9", 89.580, 196.380], ["M9", 81.247, 184.380], ["M9", 81.247, 190.380], ["M9", 81.247, 196.380], ["M9", 114.579, 9.380], ["M9", 114.579, 15.380], ["M9", 114.579, 21.380], ["M9", 106.246, 9.380], ["M9", 106.246, 15.380], ["M9", 106.246, 21.380], ["M9", 114.579, 59.380], ["M9", 114.579, 65.380], ["M9", 114.579, 71.380], ["M9", 106.246, 59.380], ["M9", 106.246, 65.380], ["M9", 106.246, 71.380], ["M9", 114.579, 109.380], ["M9", 114.579, 115.380], ["M9", 114.579, 121.380], ["M9", 106.246, 109.380], ["M9", 106.246, 115.380], ["M9", 106.246, 121.380], ["M9", 114.579, 159.380], ["M9", 114.579, 165.380], ["M9", 114.579, 171.380], ["M9", 106.246, 159.380], ["M9", 106.246, 165.380], ["M9", 106.246, 171.380], ["M9", 139.578, 34.380], ["M9", 139.578, 40.380], ["M9", 139.578, 46.380], ["M9", 131.245, 34.380], ["M9", 131.245, 40.380], ["M9", 131.245, 46.380], ["M9", 139.578, 84.380], ["M9", 139.578, 90.380], ["M9", 139.578, 96.380], ["M9", 131.245, 84.380], ["M9", 131.245, 90.380], ["M9", 131.245, 96.380], ["M9", 139.578, 134.380], ["M9", 139.578, 140.380], ["M9", 139.578, 146.380], ["M9", 131.245, 134.380], ["M9", 131.245, 140.380], ["M9", 131.245, 146.380], ["M9", 139.578, 184.380], ["M9", 139.578, 190.380], ["M9", 139.578, 196.380], ["M9", 131.245, 184.380], ["M9", 131.245, 190.380], ["M9", 131.245, 196.380], ["M9", 164.577, 9.380], ["M9", 164.577, 15.380], ["M9", 164.577, 21.380], ["M9", 156.244, 9.380], ["M9", 156.244, 15.380], ["M9", 156.244, 21.380], ["M9", 164.577, 59.380], ["M9", 164.577, 65.380], ["M9", 164.577, 71.380], ["M9", 156.244, 59.380], ["M9", 156.244, 65.380], ["M9", 156.244, 71.380], ["M9", 164.577, 109.380], ["M9", 164.577, 115.380], ["M9", 164.577, 121.380], ["M9", 156.244, 109.380], ["M9", 156.244, 115.380], ["M9", 156.244, 121.380], ["M9", 164.577, 159.380], ["M9", 164.577, 165.380], ["M9", 164.577, 171.380], ["M9", 156.244, 159.380], ["M9", 156.244, 165.380], ["M9", 156.244, 171.380], ["M9", 189.576, 34.380], ["M9", 189.576, 40.380], ["M9", 189.576, 46.380], ["M9", 181.243, 34.380], ["M9", 181.243, 40.380], ["M9", 181.243, 46.380], ["M9", 189.576, 84.380], ["M9", 189.576, 90.380], ["M9", 189.576, 96.380], ["M9", 181.243, 84.380], ["M9", 181.243, 90.380], ["M9", 181.243, 96.380], ["M9", 189.576, 134.380], ["M9", 189.576, 140.380], ["M9", 189.576, 146.380], ["M9", 181.243, 134.380], ["M9", 181.243, 140.380], ["M9", 181.243, 146.380], ["M9", 189.576, 184.380], ["M9", 189.576, 190.380], ["M9", 189.576, 196.380], ["M9", 181.243, 184.380], ["M9", 181.243, 190.380], ["M9", 181.243, 196.380], ["M9", 214.575, 9.380], ["M9", 214.575, 15.380], ["M9", 214.575, 21.380], ["M9", 206.242, 9.380], ["M9", 206.242, 15.380], ["M9", 206.242, 21.380], ["M9", 214.575, 59.380], ["M9", 214.575, 65.380], ["M9", 214.575, 71.380], ["M9", 206.242, 59.380], ["M9", 206.242, 65.380], ["M9", 206.242, 71.380], ["M9", 214.575, 109.380], ["M9", 214.575, 115.380], ["M9", 214.575, 121.380], ["M9", 206.242, 109.380], ["M9", 206.242, 115.380], ["M9", 206.242, 121.380], ["M9", 214.575, 159.380], ["M9", 214.575, 165.380], ["M9", 214.575, 171.380], ["M9", 206.242, 159.380], ["M9", 206.242, 165.380], ["M9", 206.242, 171.380], ["M9", 239.574, 34.380], ["M9", 239.574, 40.380], ["M9", 239.574, 46.380], ["M9", 231.241, 34.380], ["M9", 231.241, 40.380], ["M9", 231.241, 46.380], ["M9", 239.574, 84.380], ["M9", 239.574, 90.380], ["M9", 239.574, 96.380], ["M9", 231.241, 84.380], ["M9", 231.241, 90.380], ["M9", 231.241, 96.380], ["M9", 239.574, 134.380], ["M9", 239.574, 140.380], ["M9", 239.574, 146.380], ["M9", 231.241, 134.380], ["M9", 231.241, 140.380], ["M9", 231.241, 146.380], ["M9", 239.574, 184.380], ["M9", 239.574, 190.380], ["M9", 239.574, 196.380], ["M9", 231.241, 184.380], ["M9", 231.241, 190.380], ["M9", 231.241, 196.380], ["M9", 264.573, 9.380], ["M9", 264.573, 15.380], ["M9", 264.573, 21.380], ["M9", 256.240, 9.380], ["M9", 256.240, 15.380], ["M9", 256.240, 21.380], ["M9", 264.573, 59.380], ["M9", 264.573, 65.380], ["M9", 264.573, 71.380], ["M9", 256.240, 59.380], ["M9", 256.240, 65.380], ["M9", 256.240, 71.380], ["M9", 264.573, 109.380], ["M9", 264.573, 115.380], ["M9", 264.573, 121.380], ["M9", 256.240, 109.380], ["M9", 256.240, 115.380], ["M9", 256.240, 121.380], ["M9", 264.573, 159.380], ["M9", 264.573, 165.380], ["M9", 264.573, 171.380], ["M9", 256.240, 159.380], ["M9", 256.240, 165.380], ["M9", 256.240, 171.380], ["M9", 289.572, 34.380], ["M9", 289.572, 40.380], ["M9", 289.572, 46.380], ["M9", 281.239, 34.380], ["M9", 281.239, 40.380], ["M9", 281.239, 46.380], ["M9", 289.572, 84.380], ["M9", 289.572, 90.380], ["M9", 289.572, 96.380], ["M9", 281.239, 84.380], ["M9", 281.239, 90.380], ["M9", 281.239, 96.380], ["M9", 289.572, 134.380], ["M9", 289.572, 140.380], ["M9", 289.572, 146.380], ["M9", 281.239, 134.380], ["M9", 281.239, 140.380], ["M9", 281.239, 146.380], ["M9", 289.572, 184.380], ["M9", 289.572, 190.380], ["M9", 289.572, 196.380], ["M9", 281.239, 184.380], ["M9", 281.239, 190.380], ["M9", 281.239, 196.380], ["M9", 314.571, 9.380], ["M9", 314.571, 15.380], ["M9", 314.571, 21.380], ["M9", 306.238, 9.380], ["M9", 306.238, 15.380], ["M9", 306.238, 21.380], ["M9", 314.571, 59.380], ["M9", 314.571, 65.380], ["M9", 314.571, 71.380], ["M9", 306.238, 59.380], ["M9", 306.238, 65.380], ["M9", 306.238, 71.380], ["M9", 314.571, 109.380], ["M9", 314.571, 115.380], ["M9", 314.571, 121.380], ["M9", 306.238, 109.380], ["M9", 306.238, 115.380], ["M9", 306.238, 121.380], ["M9", 314.571, 159.380], ["M9", 314.571, 165.380], ["M9", 314.571, 171.380], ["M9", 306.238, 159.380], ["M9", 306.238, 165.380], ["M9", 306.238, 171.380]]

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the register map ignores apb_paddr[1:0], and no register has a writable field above bit 8 (the Interface chapter, section Registers)"

# The functional mode leaves test_mode free, so that its paths are timed, and
# so the crossing search also sees the reset bypass that test_mode selects.
# These three entries take the bypass paths; the synchronizers keep the entry
# after them.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_reset.partition_rst_n"]
modes = ["func"]
reason = "scan test's reset bypass: with test_mode at 1, u_reset passes the pin to the partitions' reset register without its synchronizer, so that the tester applies reset on its own clock; with test_mode at 0, in functional operation, that register takes u_reset.u_core_sync's output"

[[crossing]]
scheme = "other"
from = ["apb_presetn"]
to = ["u_apb.apb_prdata", "u_apb.apb_pready", "u_apb.apb_pslverr", "u_apb.core_request", "u_apb.enable", "u_apb.fresh", "u_apb.select", "u_apb.state"]
modes = ["func"]
reason = "scan test's reset bypass: with test_mode at 1, u_reset passes the pin to the APB registers' reset without its synchronizer, so that the tester applies reset on its own clock; with test_mode at 0, in functional operation, they take u_reset.u_apb_sync's output"

[[crossing]]
scheme = "static"
from = ["test_mode"]
to = ["u_apb.apb_prdata", "u_apb.apb_pready", "u_apb.apb_pslverr", "u_apb.core_request", "u_apb.enable", "u_apb.fresh", "u_apb.select", "u_apb.state"]
modes = ["func"]
reason = "test_mode is set before scan test and held through it, and is 0 in functional operation; it reaches the APB registers only as the select of the reset bypass, and that path is timed under the 1.0 ns crossing bound"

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
