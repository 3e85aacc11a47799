source flow/clock_pre.tcl

# tree settings
# a partition has 250 ps of insertion and 50 ps of skew. clock wires are
# estimated on M5 and the tree is built from LVT BUFx12 buffers.
set_wire_rc -clock -layer M5
set ::env(CTS_ARGS) "-clk_nets {[join $::clock_tree_nets]} -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
  -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}"
