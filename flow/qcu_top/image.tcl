# placement view without the supply grid
# gui::set_display_controls is not available without the GUI, so the
# display options go to save_image itself.
read_db $::env(QCU_TOP_DB)
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(QCU_IMAGE)
if {![file exists $::env(QCU_IMAGE)]} {
  error "image: $::env(QCU_IMAGE) was not written"
}
