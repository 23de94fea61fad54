# layout pictures from a DEF: the placed design, drawn large so that the standard cells
# show, with a drawing of the macros and their names to lay over it once scaled down, and
# the estimated routing congestion (RUDY); inputs from the environment: PLATFORM_DIR,
# PICTURE_DEF, optional PICTURE_OUT with PICTURE_LABELS and PICTURE_WIDTH, and
# PICTURE_CONGESTION

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a fakeram7_2048x39 fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$lef.lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set units [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $units}]
set die_height [expr {double([$die dy]) / $units}]
set die_area [list 0 0 $die_width $die_height]

# cells, macros, blockages and pins, without wires, the supply grid and names
set cells_only {
  -display_option {Nets/Signal false}
  -display_option {Nets/Clock false}
  -display_option {Nets/Power false}
  -display_option {Nets/Ground false}
  -display_option {Layers/M1 false}
  -display_option {Layers/M2 false}
  -display_option {Layers/M3 false}
  -display_option {Layers/M4 false}
  -display_option {Layers/M5 false}
  -display_option {Layers/M6 false}
  -display_option {Layers/M7 false}
  -display_option {Layers/M8 false}
  -display_option {Layers/M9 false}
  -display_option {Instances/Physical/* false}
  -display_option {Misc/Instances/Names false}
  -display_option {Misc/Instances/Blockages true}
  -display_option {{Misc/Scale bar} false}
}

# The viewer leaves out cells below a few pixels, so the placement is drawn four times
# larger than the final picture, which is scaled down afterwards.
if {[info exists ::env(PICTURE_OUT)] && $::env(PICTURE_OUT) ne ""} {
  set width $::env(PICTURE_WIDTH)
  save_image -area $die_area -width [expr {4 * $width}] {*}$cells_only $::env(PICTURE_OUT)

  # macros filled by kind and named, in the pixels of the final picture
  set scale [expr {$width / $die_width}]
  set colours {u_cand* "#3a78c8" u_choice* "#e08a1e" u_dp* "#3aa655" *hist* "#b04ab0" u_huff* "#c8b42a"}
  set drawing [open $::env(PICTURE_LABELS) w]
  puts $drawing "font-size 11"
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ ""} [$inst getName]]
    set colour "#888888"
    foreach {pattern value} $colours {
      if {[string match $pattern $name]} { set colour $value; break }
    }
    if {[regexp {u_cand\.g_bank\[(\d)\]\.g_macro\[(\d)\]} $name -> bank macro]} {
      set label "candidate $bank.$macro"
    } elseif {[regexp {u_choice\.g_bank\[(\d)\]} $name -> bank]} {
      set label "choice $bank"
    } elseif {[regexp {g_window\[(\d)\]} $name -> window]} {
      set label "window $window"
    } elseif {[regexp {u_huff\.u_work(\d)} $name -> work]} {
      set label "work $work"
    } elseif {[string match u_ghist* $name]} {
      set label "greedy hist"
    } elseif {[string match u_fhist* $name]} {
      set label "final hist"
    } else {
      set label [lindex [split $name .] 0]
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] * $scale / $units}]
    set x1 [expr {[$box xMax] * $scale / $units}]
    set y0 [expr {($die_height - double([$box yMax]) / $units) * $scale}]
    set y1 [expr {($die_height - double([$box yMin]) / $units) * $scale}]
    puts $drawing [format "fill %s fill-opacity 0.55 stroke white stroke-width 0.6 rectangle %.1f,%.1f %.1f,%.1f" $colour $x0 $y0 $x1 $y1]

    # names run upward along tall macros
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set angle [expr {$y1 - $y0 > $x1 - $x0 ? -90 : 0}]
    puts $drawing [format "push graphic-context translate %.1f,%.1f rotate %d fill white stroke none text-anchor middle text 0,4 '%s' pop graphic-context" $x $y $angle $label]
  }

  # scale bar of 50 um along the south edge, at the east end
  set bar [expr {50.0 * $scale}]
  set right [expr {$die_width * $scale - 8}]
  set y [expr {$die_height * $scale - 8}]
  puts $drawing [format "fill white stroke none rectangle %.1f,%.1f %.1f,%.1f" [expr {$right - $bar}] [expr {$y - 2}] $right $y]
  puts $drawing [format "fill white stroke none text-anchor end text %.1f,%.1f '50 um'" $right [expr {$y - 5}]]
  close $drawing
}

if {[info exists ::env(PICTURE_CONGESTION)] && $::env(PICTURE_CONGESTION) ne ""} {
  set congestion_view [string map {{{Misc/Scale bar} false} {{Misc/Scale bar} true}} $cells_only]
  save_image -width 800 {*}$congestion_view -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $::env(PICTURE_CONGESTION)
}
