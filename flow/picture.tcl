set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_lef $lef_dir/$lef.lef
}
read_def $::env(LAYOUT_DEF)

# cells show only at about 0.1 um a pixel, so the picture is taken large as a
# raw pixmap, without the supply grid that would cover them, and shrunk after
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_RAW)
