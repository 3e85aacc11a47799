source flow/pins.tcl

# inner edge toward the hub and merge
qcu_place_pins north 0.02 0.20 {in_valid in_quad* in_credit}
qcu_place_pins north 0.22 0.34 {rst_n cfg_*}
qcu_place_pins north 0.36 0.47 {scan_en test_mode scan_in* scan_out*}
qcu_place_pins north 0.49 0.51 {clk}
qcu_place_pins north 0.53 0.60 {stat_*}
qcu_place_pins north 0.62 0.98 {out_valid out_slot* out_quad* out_credit}

# outer edge toward the shader core
qcu_place_pins south 0.02 0.48 {disp_valid disp_data* disp_credit}
qcu_place_pins south 0.52 0.98 {ret_valid ret_ready ret_warp* ret_beat ret_data*}
