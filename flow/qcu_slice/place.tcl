source flow/scan_stitch.tcl
source flow/spares.tcl
