source $::env(SCRIPTS_DIR)/load.tcl
set stage 3_place
if {[info exists ::env(QCU_IMAGE_STAGE)]} {
  set stage $::env(QCU_IMAGE_STAGE)
}
load_design $stage.odb $stage.sdc

# placement view with supply straps and pins, the routed one with every net
gui::clear_highlights -1
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
if {$stage eq "3_place"} {
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
}
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::fit
save_image -resolution 0.05 $::env(QCU_IMAGE)
