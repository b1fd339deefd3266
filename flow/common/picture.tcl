# Picture of a stage from its DEF, drawn offscreen by the open tools' viewer
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set power $::env(PICTURE_POWER)
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option [list Nets/Power $power] -display_option [list Nets/Ground $power] \
  $::env(PICTURE_FILE)
