# floorplan
export DIE_AREA = 0 0 149.688 69.66
export CORE_AREA = 1.08 1.08 148.608 68.58
export FOOTPRINT_TCL = flow/qcu_slice/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/qcu_slice/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = flow/pdn.tcl

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = flow/qcu_slice/place.tcl
export POST_DETAIL_PLACE_TCL = flow/place_post.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/qcu_slice/clock.tcl
export POST_CTS_TCL = flow/clock_post.tcl
# a shift path from one flop to the next on the same leaf has about 11 ps of
# hold slack at the fast corner. flat timing reads a partition's own hold paths
# up to 6 ps worse than the partition alone, and 8 ps covers that.
export HOLD_SLACK_MARGIN = 8
export QCU_ECO_HOLD_MARGIN = 8
export SETUP_SLACK_MARGIN = 20
export QCU_SDC = constraints/qcu_slice.sdc

# routing and finish
export GDS_ALLOW_EMPTY = fake.*
