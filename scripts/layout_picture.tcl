# Layout picture of a DEF: openroad -no_init -exit scripts/layout_picture.tcl
# Environment: PICTURE_DEF, PICTURE_PNG, PICTURE_LEFS (technology LEF first),
# PICTURE_WIDTH in pixels.

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
