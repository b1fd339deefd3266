# Picture of a stage for the open tools' viewer: openroad -gui -exit, offscreen
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible $::env(PICTURE_POWER)
gui::set_display_controls "Nets/Ground" visible $::env(PICTURE_POWER)
gui::set_display_controls "Instances/Physical/*" visible false
if {[info exists ::env(PICTURE_HEATMAP)] && $::env(PICTURE_HEATMAP) ne ""} {
  gui::set_display_controls "Heat Maps/$::env(PICTURE_HEATMAP)" visible true
}
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
