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
sources.VDD = [["M9", 18.743, 1.140], ["M9", 18.743, 7.140], ["M9", 10.410, 1.140], ["M9", 10.410, 7.140], ["M9", 18.743, 45.140], ["M9", 18.743, 51.140], ["M9", 18.743, 57.140], ["M9", 10.410, 45.140], ["M9", 10.410, 51.140], ["M9", 10.410, 57.140], ["M9", 18.743, 95.140], ["M9", 18.743, 101.140], ["M9", 18.743, 107.140], ["M9", 10.410, 95.140], ["M9", 10.410, 101.140], ["M9", 10.410, 107.140], ["M9", 18.743, 145.140], ["M9", 18.743, 151.140], ["M9", 18.743, 157.140], ["M9", 10.410, 145.140], ["M9", 10.410, 151.140], ["M9", 10.410, 157.140], ["M9", 18.743, 195.140], ["M9", 18.743, 201.140], ["M9", 18.743, 207.140], ["M9", 10.410, 195.140], ["M9", 10.410, 201.140], ["M9", 10.410, 207.140], ["M9", 43.742, 20.140], ["M9", 43.742, 26.140], ["M9", 43.742, 32.140], ["M9", 35.409, 20.140], ["M9", 35.409, 26.140], ["M9", 35.409, 32.140], ["M9", 43.742, 70.140], ["M9", 43.742, 76.140], ["M9", 43.742, 82.140], ["M9", 35.409, 70.140], ["M9", 35.409, 76.140], ["M9", 35.409, 82.140], ["M9", 43.742, 120.140], ["M9", 43.742, 126.140], ["M9", 43.742, 132.140], ["M9", 35.409, 120.140], ["M9", 35.409, 126.140], ["M9", 35.409, 132.140], ["M9", 43.742, 170.140], ["M9", 43.742, 176.140], ["M9", 43.742, 182.140], ["M9", 35.409, 170.140], ["M9", 35.409, 176.140], ["M9", 35.409, 182.140], ["M9", 43.742, 220.140], ["M9", 43.742, 226.140], ["M9", 35.409, 220.140], ["M9", 35.409, 226.140], ["M9", 68.741, 1.140], ["M9", 68.741, 7.140], ["M9", 60.408, 1.140], ["M9", 60.408, 7.140], ["M9", 68.741, 45.140], ["M9", 68.741, 51.140], ["M9", 68.741, 57.140], ["M9", 60.408, 45.140], ["M9", 60.408, 51.140], ["M9", 60.408, 57.140], ["M9", 68.741, 95.140], ["M9", 68.741, 101.140], ["M9", 68.741, 107.140], ["M9", 60.408, 95.140], ["M9", 60.408, 101.140], ["M9", 60.408, 107.140], ["M9", 68.741, 145.140], ["M9", 68.741, 151.140], ["M9", 68.741, 157.140], ["M9", 60.408, 145.140], ["M9", 60.408, 151.140], ["M9", 60.408, 157.140], ["M9", 68.741, 195.140], ["M9", 68.741, 201.140], ["M9", 68.741, 207.140], ["M9", 60.408, 195.140], ["M9", 60.408, 201.140], ["M9", 60.408, 207.140], ["M9", 93.740, 20.140], ["M9", 93.740, 26.140], ["M9", 93.740, 32.140], ["M9", 85.407, 20.140], ["M9", 85.407, 26.140], ["M9", 85.407, 32.140], ["M9", 93.740, 70.140], ["M9", 93.740, 76.140], ["M9", 93.740, 82.140], ["M9", 85.407, 70.140], ["M9", 85.407, 76.140], ["M9", 85.407, 82.140], ["M9", 93.740, 120.140], ["M9", 93.740, 126.140], ["M9", 93.740, 132.140], ["M9", 85.407, 120.140], ["M9", 85.407, 126.140], ["M9", 85.407, 132.140], ["M9", 93.740, 170.140], ["M9", 93.740, 176.140], ["M9", 93.740, 182.140], ["M9", 85.407, 170.140], ["M9", 85.407, 176.140], ["M9", 85.407, 182.140], ["M9", 93.740, 220.140], ["M9", 93.740, 226.140], ["M9", 85.407, 220.140], ["M9", 85.407, 226.140], ["M9", 118.739, 1.140], ["M9", 118.739, 7.140], ["M9", 110.406, 1.140], ["M9", 110.406, 7.140], ["M9", 118.739, 45.140], ["M9", 118.739, 51.140], ["M9", 118.739, 57.140], ["M9", 110.406, 45.140], ["M9", 110.406, 51.140], ["M9", 110.406, 57.140], ["M9", 118.739, 95.140], ["M9", 118.739, 101.140], ["M9", 118.739, 107.140], ["M9", 110.406, 95.140], ["M9", 110.406, 101.140], ["M9", 110.406, 107.140], ["M9", 118.739, 145.140], ["M9", 118.739, 151.140], ["M9", 118.739, 157.140], ["M9", 110.406, 145.140], ["M9", 110.406, 151.140], ["M9", 110.406, 157.140], ["M9", 118.739, 195.140], ["M9", 118.739, 201.140], ["M9", 118.739, 207.140], ["M9", 110.406, 195.140], ["M9", 110.406, 201.140], ["M9", 110.406, 207.140], ["M9", 143.738, 20.140], ["M9", 143.738, 26.140], ["M9", 143.738, 32.140], ["M9", 135.405, 20.140], ["M9", 135.405, 26.140], ["M9", 135.405, 32.140], ["M9", 143.738, 70.140], ["M9", 143.738, 76.140], ["M9", 143.738, 82.140], ["M9", 135.405, 70.140], ["M9", 135.405, 76.140], ["M9", 135.405, 82.140], ["M9", 143.738, 120.140], ["M9", 143.738, 126.140], ["M9", 143.738, 132.140], ["M9", 135.405, 120.140], ["M9", 135.405, 126.140], ["M9", 135.405, 132.140], ["M9", 143.738, 170.140], ["M9", 143.738, 176.140], ["M9", 143.738, 182.140], ["M9", 135.405, 170.140], ["M9", 135.405, 176.140], ["M9", 135.405, 182.140], ["M9", 143.738, 220.140], ["M9", 143.738, 226.140], ["M9", 135.405, 220.140], ["M9", 135.405, 226.140], ["M9", 168.737, 1.140], ["M9", 168.737, 7.140], ["M9", 160.404, 1.140], ["M9", 160.404, 7.140], ["M9", 168.737, 45.140], ["M9", 168.737, 51.140], ["M9", 168.737, 57.140], ["M9", 160.404, 45.140], ["M9", 160.404, 51.140], ["M9", 160.404, 57.140], ["M9", 168.737, 95.140], ["M9", 168.737, 101.140], ["M9", 168.737, 107.140], ["M9", 160.404, 95.140], ["M9", 160.404, 101.140], ["M9", 160.404, 107.140], ["M9", 168.737, 145.140], ["M9", 168.737, 151.140], ["M9", 168.737, 157.140], ["M9", 160.404, 145.140], ["M9", 160.404, 151.140], ["M9", 160.404, 157.140], ["M9", 168.737, 195.140], ["M9", 168.737, 201.140], ["M9", 168.737, 207.140], ["M9", 160.404, 195.140], ["M9", 160.404, 201.140], ["M9", 160.404, 207.140], ["M9", 193.736, 20.140], ["M9", 193.736, 26.140], ["M9", 193.736, 32.140], ["M9", 185.403, 20.140], ["M9", 185.403, 26.140], ["M9", 185.403, 32.140], ["M9", 193.736, 70.140], ["M9", 193.736, 76.140], ["M9", 193.736, 82.140], ["M9", 185.403, 70.140], ["M9", 185.403, 76.140], ["M9", 185.403, 82.140], ["M9", 193.736, 120.140], ["M9", 193.736, 126.140], ["M9", 193.736, 132.140], ["M9", 185.403, 120.140], ["M9", 185.403, 126.140], ["M9", 185.403, 132.140], ["M9", 193.736, 170.140], ["M9", 193.736, 176.140], ["M9", 193.736, 182.140], ["M9", 185.403, 170.140], ["M9", 185.403, 176.140], ["M9", 185.403, 182.140], ["M9", 193.736, 220.140], ["M9", 193.736, 226.140], ["M9", 185.403, 220.140], ["M9", 185.403, 226.140], ["M9", 218.735, 1.140], ["M9", 218.735, 7.140], ["M9", 210.402, 1.140], ["M9", 210.402, 7.140], ["M9", 218.735, 45.140], ["M9", 218.735, 51.140], ["M9", 218.735, 57.140], ["M9", 210.402, 45.140], ["M9", 210.402, 51.140], ["M9", 210.402, 57.140], ["M9", 218.735, 95.140], ["M9", 218.735, 101.140], ["M9", 218.735, 107.140], ["M9", 210.402, 95.140], ["M9", 210.402, 101.140], ["M9", 210.402, 107.140], ["M9", 218.735, 145.140], ["M9", 218.735, 151.140], ["M9", 218.735, 157.140], ["M9", 210.402, 145.140], ["M9", 210.402, 151.140], ["M9", 210.402, 157.140], ["M9", 218.735, 195.140], ["M9", 218.735, 201.140], ["M9", 218.735, 207.140], ["M9", 210.402, 195.140], ["M9", 210.402, 201.140], ["M9", 210.402, 207.140], ["M9", 243.734, 20.140], ["M9", 243.734, 26.140], ["M9", 243.734, 32.140], ["M9", 235.401, 20.140], ["M9", 235.401, 26.140], ["M9", 235.401, 32.140], ["M9", 243.734, 70.140], ["M9", 243.734, 76.140], ["M9", 243.734, 82.140], ["M9", 235.401, 70.140], ["M9", 235.401, 76.140], ["M9", 235.401, 82.140], ["M9", 243.734, 120.140], ["M9", 243.734, 126.140], ["M9", 243.734, 132.140], ["M9", 235.401, 120.140], ["M9", 235.401, 126.140], ["M9", 235.401, 132.140], ["M9", 243.734, 170.140], ["M9", 243.734, 176.140], ["M9", 243.734, 182.140], ["M9", 235.401, 170.140], ["M9", 235.401, 176.140], ["M9", 235.401, 182.140], ["M9", 243.734, 220.140], ["M9", 243.734, 226.140], ["M9", 235.401, 220.140], ["M9", 235.401, 226.140], ["M9", 268.733, 1.140], ["M9", 268.733, 7.140], ["M9", 260.400, 1.140], ["M9", 260.400, 7.140], ["M9", 268.733, 45.140], ["M9", 268.733, 51.140], ["M9", 268.733, 57.140], ["M9", 260.400, 45.140], ["M9", 260.400, 51.140], ["M9", 260.400, 57.140], ["M9", 268.733, 95.140], ["M9", 268.733, 101.140], ["M9", 268.733, 107.140], ["M9", 260.400, 95.140], ["M9", 260.400, 101.140], ["M9", 260.400, 107.140], ["M9", 268.733, 145.140], ["M9", 268.733, 151.140], ["M9", 268.733, 157.140], ["M9", 260.400, 145.140], ["M9", 260.400, 151.140], ["M9", 260.400, 157.140], ["M9", 268.733, 195.140], ["M9", 268.733, 201.140], ["M9", 268.733, 207.140], ["M9", 260.400, 195.140], ["M9", 260.400, 201.140], ["M9", 260.400, 207.140], ["M9", 293.732, 20.140], ["M9", 293.732, 26.140], ["M9", 293.732, 32.140], ["M9", 285.399, 20.140], ["M9", 285.399, 26.140], ["M9", 285.399, 32.140], ["M9", 293.732, 70.140], ["M9", 293.732, 76.140], ["M9", 293.732, 82.140], ["M9", 285.399, 70.140], ["M9", 285.399, 76.140], ["M9", 285.399, 82.140], ["M9", 293.732, 120.140], ["M9", 293.732, 126.140], ["M9", 293.732, 132.140], ["M9", 285.399, 120.140], ["M9", 285.399, 126.140], ["M9", 285.399, 132.140], ["M9", 293.732, 170.140], ["M9", 293.732, 176.140], ["M9", 293.732, 182.140], ["M9", 285.399, 170.140], ["M9", 285.399, 176.140], ["M9", 285.399, 182.140], ["M9", 293.732, 220.140], ["M9", 293.732, 226.140], ["M9", 285.399, 220.140], ["M9", 285.399, 226.140]]
sources.VSS = [["M9", 14.583, 20.140], ["M9", 14.583, 26.140], ["M9", 14.583, 32.140], ["M9", 6.250, 20.140], ["M9", 6.250, 26.140], ["M9", 6.250, 32.140], ["M9", 14.583, 70.140], ["M9", 14.583, 76.140], ["M9", 14.583, 82.140], ["M9", 6.250, 70.140], ["M9", 6.250, 76.140], ["M9", 6.250, 82.140], ["M9", 14.583, 120.140], ["M9", 14.583, 126.140], ["M9", 14.583, 132.140], ["M9", 6.250, 120.140], ["M9", 6.250, 126.140], ["M9", 6.250, 132.140], ["M9", 14.583, 170.140], ["M9", 14.583, 176.140], ["M9", 14.583, 182.140], ["M9", 6.250, 170.140], ["M9", 6.250, 176.140], ["M9", 6.250, 182.140], ["M9", 14.583, 220.140], ["M9", 14.583, 226.140], ["M9", 6.250, 220.140], ["M9", 6.250, 226.140], ["M9", 39.582, 1.140], ["M9", 39.582, 7.140], ["M9", 31.249, 1.140], ["M9", 31.249, 7.140], ["M9", 39.582, 45.140], ["M9", 39.582, 51.140], ["M9", 39.582, 57.140], ["M9", 31.249, 45.140], ["M9", 31.249, 51.140], ["M9", 31.249, 57.140], ["M9", 39.582, 95.140], ["M9", 39.582, 101.140], ["M9", 39.582, 107.140], ["M9", 31.249, 95.140], ["M9", 31.249, 101.140], ["M9", 31.249, 107.140], ["M9", 39.582, 145.140], ["M9", 39.582, 151.140], ["M9", 39.582, 157.140], ["M9", 31.249, 145.140], ["M9", 31.249, 151.140], ["M9", 31.249, 157.140], ["M9", 39.582, 195.140], ["M9", 39.582, 201.140], ["M9", 39.582, 207.140], ["M9", 31.249, 195.140], ["M9", 31.249, 201.140], ["M9", 31.249, 207.140], ["M9", 64.581, 20.140], ["M9", 64.581, 26.140], ["M9", 64.581, 32.140], ["M9", 56.248, 20.140], ["M9", 56.248, 26.140], ["M9", 56.248, 32.140], ["M9", 64.581, 70.140], ["M9", 64.581, 76.140], ["M9", 64.581, 82.140], ["M9", 56.248, 70.140], ["M9", 56.248, 76.140], ["M9", 56.248, 82.140], ["M9", 64.581, 120.140], ["M9", 64.581, 126.140], ["M9", 64.581, 132.140], ["M9", 56.248, 120.140], ["M9", 56.248, 126.140], ["M9", 56.248, 132.140], ["M9", 64.581, 170.140], ["M9", 64.581, 176.140], ["M9", 64.581, 182.140], ["M9", 56.248, 170.140], ["M9", 56.248, 176.140], ["M9", 56.248, 182.140], ["M9", 64.581, 220.140], ["M9", 64.581, 226.140], ["M9", 56.248, 220.140], ["M9", 56.248, 226.140], ["M9", 89.580, 1.140], ["M9", 89.580, 7.140], ["M9", 81.247, 1.140], ["M9", 81.247, 7.140], ["M9", 89.580, 45.140], ["M9", 89.580, 51.140], ["M9", 89.580, 57.140], ["M9", 81.247, 45.140], ["M9", 81.247, 51.140], ["M9", 81.247, 57.140], ["M9", 89.580, 95.140], ["M9", 89.580, 101.140], ["M9", 89.580, 107.140], ["M9", 81.247, 95.140], ["M9", 81.247, 101.140], ["M9", 81.247, 107.140], ["M9", 89.580, 145.140], ["M9", 89.580, 151.140], ["M9", 89.580, 157.140], ["M9", 81.247, 145.140], ["M9", 81.247, 151.140], ["M9", 81.247, 157.140], ["M9", 89.580, 195.140], ["M9", 89.580, 201.140], ["M9", 89.580, 207.140], ["M9", 81.247, 195.140], ["M9", 81.247, 201.140], ["M9", 81.247, 207.140], ["M9", 114.579, 20.140], ["M9", 114.579, 26.140], ["M9", 114.579, 32.140], ["M9", 106.246, 20.140], ["M9", 106.246, 26.140], ["M9", 106.246, 32.140], ["M9", 114.579, 70.140], ["M9", 114.579, 76.140], ["M9", 114.579, 82.140], ["M9", 106.246, 70.140], ["M9", 106.246, 76.140], ["M9", 106.246, 82.140], ["M9", 114.579, 120.140], ["M9", 114.579, 126.140], ["M9", 114.579, 132.140], ["M9", 106.246, 120.140], ["M9", 106.246, 126.140], ["M9", 106.246, 132.140], ["M9", 114.579, 170.140], ["M9", 114.579, 176.140], ["M9", 114.579, 182.140], ["M9", 106.246, 170.140], ["M9", 106.246, 176.140], ["M9", 106.246, 182.140], ["M9", 114.579, 220.140], ["M9", 114.579, 226.140], ["M9", 106.246, 220.140], ["M9", 106.246, 226.140], ["M9", 139.578, 1.140], ["M9", 139.578, 7.140], ["M9", 131.245, 1.140], ["M9", 131.245, 7.140], ["M9", 139.578, 45.140], ["M9", 139.578, 51.140], ["M9", 139.578, 57.140], ["M9", 131.245, 45.140], ["M9", 131.245, 51.140], ["M9", 131.245, 57.140], ["M9", 139.578, 95.140], ["M9", 139.578, 101.140], ["M9", 139.578, 107.140], ["M9", 131.245, 95.140], ["M9", 131.245, 101.140], ["M9", 131.245, 107.140], ["M9", 139.578, 145.140], ["M9", 139.578, 151.140], ["M9", 139.578, 157.140], ["M9", 131.245, 145.140], ["M9", 131.245, 151.140], ["M9", 131.245, 157.140], ["M9", 139.578, 195.140], ["M9", 139.578, 201.140], ["M9", 139.578, 207.140], ["M9", 131.245, 195.140], ["M9", 131.245, 201.140], ["M9", 131.245, 207.140], ["M9", 164.577, 20.140], ["M9", 164.577, 26.140], ["M9", 164.577, 32.140], ["M9", 156.244, 20.140], ["M9", 156.244, 26.140], ["M9", 156.244, 32.140], ["M9", 164.577, 70.140], ["M9", 164.577, 76.140], ["M9", 164.577, 82.140], ["M9", 156.244, 70.140], ["M9", 156.244, 76.140], ["M9", 156.244, 82.140], ["M9", 164.577, 120.140], ["M9", 164.577, 126.140], ["M9", 164.577, 132.140], ["M9", 156.244, 120.140], ["M9", 156.244, 126.140], ["M9", 156.244, 132.140], ["M9", 164.577, 170.140], ["M9", 164.577, 176.140], ["M9", 164.577, 182.140], ["M9", 156.244, 170.140], ["M9", 156.244, 176.140], ["M9", 156.244, 182.140], ["M9", 164.577, 220.140], ["M9", 164.577, 226.140], ["M9", 156.244, 220.140], ["M9", 156.244, 226.140], ["M9", 189.576, 1.140], ["M9", 189.576, 7.140], ["M9", 181.243, 1.140], ["M9", 181.243, 7.140], ["M9", 189.576, 45.140], ["M9", 189.576, 51.140], ["M9", 189.576, 57.140], ["M9", 181.243, 45.140], ["M9", 181.243, 51.140], ["M9", 181.243, 57.140], ["M9", 189.576, 95.140], ["M9", 189.576, 101.140], ["M9", 189.576, 107.140], ["M9", 181.243, 95.140], ["M9", 181.243, 101.140], ["M9", 181.243, 107.140], ["M9", 189.576, 145.140], ["M9", 189.576, 151.140], ["M9", 189.576, 157.140], ["M9", 181.243, 145.140], ["M9", 181.243, 151.140], ["M9", 181.243, 157.140], ["M9", 189.576, 195.140], ["M9", 189.576, 201.140], ["M9", 189.576, 207.140], ["M9", 181.243, 195.140], ["M9", 181.243, 201.140], ["M9", 181.243, 207.140], ["M9", 214.575, 20.140], ["M9", 214.575, 26.140], ["M9", 214.575, 32.140], ["M9", 206.242, 20.140], ["M9", 206.242, 26.140], ["M9", 206.242, 32.140], ["M9", 214.575, 70.140], ["M9", 214.575, 76.140], ["M9", 214.575, 82.140], ["M9", 206.242, 70.140], ["M9", 206.242, 76.140], ["M9", 206.242, 82.140], ["M9", 214.575, 120.140], ["M9", 214.575, 126.140], ["M9", 214.575, 132.140], ["M9", 206.242, 120.140], ["M9", 206.242, 126.140], ["M9", 206.242, 132.140], ["M9", 214.575, 170.140], ["M9", 214.575, 176.140], ["M9", 214.575, 182.140], ["M9", 206.242, 170.140], ["M9", 206.242, 176.140], ["M9", 206.242, 182.140], ["M9", 214.575, 220.140], ["M9", 214.575, 226.140], ["M9", 206.242, 220.140], ["M9", 206.242, 226.140], ["M9", 239.574, 1.140], ["M9", 239.574, 7.140], ["M9", 231.241, 1.140], ["M9", 231.241, 7.140], ["M9", 239.574, 45.140], ["M9", 239.574, 51.140], ["M9", 239.574, 57.140], ["M9", 231.241, 45.140], ["M9", 231.241, 51.140], ["M9", 231.241, 57.140], ["M9", 239.574, 95.140], ["M9", 239.574, 101.140], ["M9", 239.574, 107.140], ["M9", 231.241, 95.140], ["M9", 231.241, 101.140], ["M9", 231.241, 107.140], ["M9", 239.574, 145.140], ["M9", 239.574, 151.140], ["M9", 239.574, 157.140], ["M9", 231.241, 145.140], ["M9", 231.241, 151.140], ["M9", 231.241, 157.140], ["M9", 239.574, 195.140], ["M9", 239.574, 201.140], ["M9", 239.574, 207.140], ["M9", 231.241, 195.140], ["M9", 231.241, 201.140], ["M9", 231.241, 207.140], ["M9", 264.573, 20.140], ["M9", 264.573, 26.140], ["M9", 264.573, 32.140], ["M9", 256.240, 20.140], ["M9", 256.240, 26.140], ["M9", 256.240, 32.140], ["M9", 264.573, 70.140], ["M9", 264.573, 76.140], ["M9", 264.573, 82.140], ["M9", 256.240, 70.140], ["M9", 256.240, 76.140], ["M9", 256.240, 82.140], ["M9", 264.573, 120.140], ["M9", 264.573, 126.140], ["M9", 264.573, 132.140], ["M9", 256.240, 120.140], ["M9", 256.240, 126.140], ["M9", 256.240, 132.140], ["M9", 264.573, 170.140], ["M9", 264.573, 176.140], ["M9", 264.573, 182.140], ["M9", 256.240, 170.140], ["M9", 256.240, 176.140], ["M9", 256.240, 182.140], ["M9", 264.573, 220.140], ["M9", 264.573, 226.140], ["M9", 256.240, 220.140], ["M9", 256.240, 226.140], ["M9", 289.572, 1.140], ["M9", 289.572, 7.140], ["M9", 281.239, 1.140], ["M9", 281.239, 7.140], ["M9", 289.572, 45.140], ["M9", 289.572, 51.140], ["M9", 289.572, 57.140], ["M9", 281.239, 45.140], ["M9", 281.239, 51.140], ["M9", 281.239, 57.140], ["M9", 289.572, 95.140], ["M9", 289.572, 101.140], ["M9", 289.572, 107.140], ["M9", 281.239, 95.140], ["M9", 281.239, 101.140], ["M9", 281.239, 107.140], ["M9", 289.572, 145.140], ["M9", 289.572, 151.140], ["M9", 289.572, 157.140], ["M9", 281.239, 145.140], ["M9", 281.239, 151.140], ["M9", 281.239, 157.140], ["M9", 289.572, 195.140], ["M9", 289.572, 201.140], ["M9", 289.572, 207.140], ["M9", 281.239, 195.140], ["M9", 281.239, 201.140], ["M9", 281.239, 207.140]]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "the resets are asserted asynchronously at the pins and each enters its own domain through a two-stage synchronizer (u_reset.u_core_sync, u_reset.u_apb_sync)"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["shift"]
reason = "with test_mode at 1 the reset pins bypass their synchronizers, so the tester drives reset straight into the first reset register of each domain"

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
