# layout pictures from a DEF: the placed design, and the estimated routing congestion
# (RUDY) when asked for; inputs from the environment: PLATFORM_DIR, PICTURE_DEF,
# PICTURE_OUT, optional PICTURE_CONGESTION

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a fakeram7_2048x39 fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$lef.lef
}
read_def $::env(PICTURE_DEF)

# cells, macros, blockages and pins, without the supply grid and the upper layers
set cells_only {
  -display_option {Nets/Power false}
  -display_option {Nets/Ground false}
  -display_option {Layers/M3 false}
  -display_option {Layers/M4 false}
  -display_option {Layers/M5 false}
  -display_option {Layers/M6 false}
  -display_option {Layers/M7 false}
  -display_option {Layers/M8 false}
  -display_option {Layers/M9 false}
  -display_option {Instances/Physical/* false}
  -display_option {Misc/Instances/Blockages true}
  -display_option {{Misc/Scale bar} true}
}
# the cells are below a pixel at this size, so their density stands for them
save_image -width 800 {*}$cells_only -display_option {{Heat Maps/Placement Density} true} $::env(PICTURE_OUT)

if {[info exists ::env(PICTURE_CONGESTION)] && $::env(PICTURE_CONGESTION) ne ""} {
  save_image -width 800 {*}$cells_only -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $::env(PICTURE_CONGESTION)
}
