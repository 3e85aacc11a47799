source flow/pins.tcl

# rasterizer and test side, in the band above the primitive table
qcu_place_pins west 0.80 0.99 {rast_valid rast_kind rast_data* rast_credit rst_n stat_* \
  scan_en test_mode scan_in* scan_out*}

# slices 0 and 1 above, 2 and 3 below
qcu_place_pins north 0.04 0.46 {slice0_*}
qcu_place_pins north 0.54 0.96 {slice1_*}
qcu_place_pins south 0.36 0.66 {slice2_*}
qcu_place_pins south 0.69 0.99 {slice3_*}

# merge side and clock root toward the die centre
qcu_place_pins east 0.40 0.45 {rob_retire}
qcu_place_pins east 0.49 0.51 {clk}
