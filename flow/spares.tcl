# Spare cells for metal-only changes (specification, Spare cells; doc/floorplan.rst, Spare
# islands). Sourced by global_place.tcl when SPARES is 1, in two steps:
#   spare_islands_place  after the first global placement and before the scan chains are
#                        stitched, so that each island's flop joins a chain;
#   spare_islands_tie    after the tie cells have been spread to their loads, so that the
#                        islands' own tie cells keep all their spare inputs.
#
# An island is one fixed mix of cells, laid on two neighbouring rows at a point of a regular
# grid over the rows: 20 um apart everywhere, and 10 um apart over the units where late changes
# are likeliest (the DP engine's selection with its stages E1 to E3, the APB and control
# registers, the input stage).
# Its cells are fixed (FIRM), so that placement and repair work around them, and every gate and tie
# cell is dont_touch. The flop is not dont_touch (a dont_touch flop stops the tree builder):
# it takes the clock of the registers around it (clk, or pclk beside the APB registers) at the
# port's net, from which the tree builder reaches it, its scan enable is the design's, and its
# D input is tied low. The chains take the flops with the rest (scan_stitch.tcl): pclk's in the
# APB chain, clk's in the core chains.

# kind of cell and count in each island; the kit has no mux cell, so AO22 with an inverter of
# the select stands for a 2:1 mux
set spare_mix {
  MAJx2_ASAP7_75t_L 2
  SDFHx1_ASAP7_75t_L 1
  XOR2x1_ASAP7_75t_L 1
  XNOR2x1_ASAP7_75t_L 1
  AOI22x1_ASAP7_75t_L 1
  OAI22x1_ASAP7_75t_L 1
  AO22x1_ASAP7_75t_L 1
  AOI21x1_ASAP7_75t_L 1
  OAI21x1_ASAP7_75t_L 1
  NAND2x1_ASAP7_75t_L 2
  NOR2x1_ASAP7_75t_L 2
  AND2x2_ASAP7_75t_L 2
  OR2x2_ASAP7_75t_L 2
  BUFx4_ASAP7_75t_L 1
  BUFx2_ASAP7_75t_L 1
  INVx2_ASAP7_75t_L 4
}
set spare_coarse_pitch 20.0
set spare_fine_pitch 10.0
# the units whose boxes get the fine grid, by the instance names of their cells
set spare_focus {
  selection {*u_dp*u_min* *u_dp.u_literal_* u_dp.e1_* u_dp.e2_* u_dp.e3_*}
  control {u_apb.* u_ctrl_cdc.* u_status_cdc.*}
  input {u_input.*}
}

proc spare_short_name {master} {
  string tolower [regsub {_ASAP7_75t_L$} $master ""]
}

# the box that holds the middle 90% of a unit's cells in each direction, in DBU
proc spare_unit_box {patterns} {
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
        break
      }
    }
  }
  if {[llength $xs] < 20} { error "spares: only [llength $xs] cells match $patterns" }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set n [llength $xs]
  set low [expr {int(0.05 * $n)}]
  set high [expr {int(0.95 * $n) - 1}]
  list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]
}

# Free stretches of each row: the row minus the fixed cells on it (taps and end caps). Rows
# are keyed by their y origin; each entry is a list of {row x_min x_max} intervals in DBU.
proc spare_free_rows {} {
  set block [ord::get_db_block]
  set free [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend free [$box yMin] [list $row [$box xMin] [$box xMax]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIXED FIRM LOCKED}} continue
    set box [$inst getBBox]
    spare_take free [$box yMin] [$box xMin] [$box xMax]
  }
  return $free
}

# removes x_min..x_max from the free intervals of the row at y
proc spare_take {free_var y x_min x_max} {
  upvar $free_var free
  if {![dict exists $free $y]} return
  set kept {}
  foreach interval [dict get $free $y] {
    lassign $interval row low high
    if {$x_max <= $low || $x_min >= $high} {
      lappend kept $interval
      continue
    }
    if {$x_min > $low} { lappend kept [list $row $low $x_min] }
    if {$x_max < $high} { lappend kept [list $row $x_max $high] }
  }
  dict set free $y $kept
}

# the free interval of the row at y that holds width from x, or {}
proc spare_fits {free y x width} {
  if {![dict exists $free $y]} { return {} }
  foreach interval [dict get $free $y] {
    lassign $interval row low high
    if {$x >= $low && $x + $width <= $high} { return $interval }
  }
  return {}
}

# The clock of an island's flop, from the eight flops nearest to it: pclk if any of them is on
# pclk, since a register of the APB domain can only take a spare of its own clock and those
# registers are few and gathered at the west edge, and clk otherwise.
proc spare_domain {x y flops} {
  set near {}
  foreach entry $flops {
    lassign $entry inst fx fy
    lappend near [list [expr {abs($fx - $x) + abs($fy - $y)}] $inst]
  }
  set found {}
  foreach entry [lrange [lsort -integer -index 0 $near] 0 7] {
    set inst [lindex $entry 1]
    set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] { get_name $clock }]
    if {$clocks ni {clk pclk}} { error "spares: [$inst getName] is clocked by '$clocks'" }
    lappend found $clocks
  }
  if {"pclk" in $found} { return pclk }
  return clk
}

proc spare_islands_place {} {
  global spare_mix spare_coarse_pitch spare_fine_pitch spare_focus spare_islands build
  set block [ord::get_db_block]
  set db [ord::get_db]
  set core [$block getCoreArea]
  set site_width [[lindex [$block getRows] 0] getSpacing]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  # the island's cells, widest first, split over two rows of about equal width
  set cells {}
  dict for {master count} $spare_mix {
    set m [$db findMaster $master]
    if {$m eq "NULL"} { error "spares: no cell $master" }
    for {set k 0} {$k < $count} {incr k} {
      lappend cells [list $m [spare_short_name $master]_$k [$m getWidth]]
    }
  }
  set cells [lsort -integer -decreasing -index 2 $cells]
  set rows_of {{} {}}
  set widths {0 0}
  foreach cell $cells {
    set r [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
    lset rows_of $r [concat [lindex $rows_of $r] [list $cell]]
    lset widths $r [expr {[lindex $widths $r] + [lindex $cell 2]}]
  }
  # a tie cell of each kind goes on the narrower row
  set tie_row [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
  foreach tie {TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L} {
    set m [$db findMaster $tie]
    lset rows_of $tie_row [concat [lindex $rows_of $tie_row] [list [list $m [spare_short_name $tie] [$m getWidth]]]]
    lset widths $tie_row [expr {[lindex $widths $tie_row] + [$m getWidth]}]
  }
  set island_width [tcl::mathfunc::max {*}$widths]

  # grid points: the coarse grid over the core, and the fine grid over each unit's box
  set points {}
  set coarse [to_dbu $spare_coarse_pitch]
  set fine [to_dbu $spare_fine_pitch]
  for {set y [expr {[$core yMin] + $coarse / 2}]} {$y < [$core yMax]} {incr y $coarse} {
    for {set x [expr {[$core xMin] + $coarse / 2}]} {$x < [$core xMax]} {incr x $coarse} {
      lappend points [list $x $y coarse]
    }
  }
  dict for {unit patterns} $spare_focus {
    lassign [spare_unit_box $patterns] x0 y0 x1 y1
    # the box grows by one fine pitch on every side
    set x0 [expr {$x0 - $fine}]
    set y0 [expr {$y0 - $fine}]
    set x1 [expr {$x1 + $fine}]
    set y1 [expr {$y1 + $fine}]
    puts [format "spares: %s box %.1f %.1f %.1f %.1f um" $unit [in_microns $x0] [in_microns $y0] [in_microns $x1] [in_microns $y1]]
    # the fine points that the coarse grid doesn't already hold
    set first_x [expr {[$core xMin] + $coarse / 2 + $fine * int(ceil(double($x0 - [$core xMin] - $coarse / 2) / $fine))}]
    set first_y [expr {[$core yMin] + $coarse / 2 + $fine * int(ceil(double($y0 - [$core yMin] - $coarse / 2) / $fine))}]
    for {set y $first_y} {$y <= $y1} {incr y $fine} {
      for {set x $first_x} {$x <= $x1} {incr x $fine} {
        set on_coarse [expr {($x - [$core xMin] - $coarse / 2) % $coarse == 0 && ($y - [$core yMin] - $coarse / 2) % $coarse == 0}]
        if {!$on_coarse} { lappend points [list $x $y $unit] }
      }
    }
  }
  set points [lsort -unique $points]

  # the flops of the design and their places, for each island's clock
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }

  # The 4 um in front of a memory's pin edge carry its pins' wiring and hold buffers, and islands
  # there left router violations at the windows' pins, so they stay out of it. Pins are on the
  # west edge in R0 and on the east edge in MY.
  set keep_outs {}
  set margin [to_dbu 4.0]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    lappend keep_outs [list [expr {$edge - $margin}] [expr {[$box yMin] - $margin}] [expr {$edge + $margin}] [expr {[$box yMax] + $margin}]]
  }

  set free [spare_free_rows]
  set ys [lsort -integer [dict keys $free]]
  set clock_net [dict create clk [[$block findBTerm clk] getNet] pclk [[$block findBTerm pclk] getNet]]
  set scan_enable [$block findNet scan_en]
  set spare_islands {}
  set index 0
  set skipped 0
  set step [expr {4 * $site_width}]
  foreach point $points {
    lassign $point px py grid
    # the nearest pair of neighbouring rows with room for the island, within half its grid's
    # pitch of the point (Manhattan distance)
    set best {}
    set best_distance [expr {$grid eq "coarse" ? $coarse / 2 : $fine / 2}]
    foreach y $ys {
      if {abs($y - $py) > $best_distance} continue
      set y_next [expr {$y + $row_height}]
      for {set dx 0} {$dx <= $best_distance} {incr dx $step} {
        foreach sign {1 -1} {
          set x [expr {$px - $island_width / 2 + $sign * $dx}]
          set x [expr {[$core xMin] + $site_width * (($x - [$core xMin]) / $site_width)}]
          set distance [expr {abs($y - $py) + $dx}]
          if {$distance >= $best_distance} continue
          if {[spare_fits $free $y $x [lindex $widths 0]] eq "" || [spare_fits $free $y_next $x [lindex $widths 1]] eq ""} continue
          set clear 1
          foreach box $keep_outs {
            lassign $box kx0 ky0 kx1 ky1
            if {$x < $kx1 && $x + $island_width > $kx0 && $y < $ky1 && $y + 2 * $row_height > $ky0} { set clear 0; break }
          }
          if {!$clear} continue
          set best [list $x $y]
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      incr skipped
      continue
    }
    lassign $best x y
    set name [format "spare_%03d" $index]
    set domain [spare_domain [expr {$x + $island_width / 2}] [expr {$y + $row_height}] $flops]
    set members {}
    foreach r {0 1} {
      set row_y [expr {$y + $r * $row_height}]
      set row [lindex [spare_fits $free $row_y $x [lindex $widths $r]] 0]
      set cx $x
      foreach cell [lindex $rows_of $r] {
        lassign $cell master short width
        set inst [odb::dbInst_create $block $master ${name}_$short]
        if {$inst eq "NULL"} { error "spares: could not create ${name}_$short of [$master getName]" }
        $inst setOrient [$row getOrient]
        $inst setLocation $cx $row_y
        $inst setPlacementStatus FIRM
        if {[string match SDFH* [$master getName]]} {
          [$inst findITerm CLK] connect [dict get $clock_net $domain]
          [$inst findITerm SE] connect $scan_enable
        }
        lappend members $inst
        incr cx $width
      }
      spare_take free $row_y $x $cx
    }
    lappend spare_islands [list $name $grid $domain [in_microns $x] [in_microns $y] $members]
    incr index
  }
  puts "spares: $index islands of [llength [lindex $spare_islands 0 5]] cells, $skipped grid points without room"
}

# Each island's tie cells hold every input of its gates and the D input of its flop low; the
# high tie is there for a change that needs a constant one.
proc spare_islands_tie {} {
  global spare_islands build
  set block [ord::get_db_block]
  set file [open $build/global_place/spare_islands.tsv w]
  puts $file "island\tgrid\tclock\tx_um\ty_um\tcells"
  set total 0
  foreach island $spare_islands {
    lassign $island name grid domain x y members
    set low [odb::dbNet_create $block ${name}_tie_lo]
    set high [odb::dbNet_create $block ${name}_tie_hi]
    foreach inst $members {
      set master [[$inst getMaster] getName]
      foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        set pin [[$term getMTerm] getName]
        if {[string match TIELO* $master] && $pin eq "L"} { $term connect $low; continue }
        if {[string match TIEHI* $master] && $pin eq "H"} { $term connect $high; continue }
        if {![$term isInputSignal]} continue
        if {[string match SDFH* $master] && $pin ne "D"} continue
        $term connect $low
      }
      if {![string match SDFH* $master]} { $inst setDoNotTouch 1 }
      incr total
    }
    foreach net [list $low $high] { $net setDoNotTouch 1 }
    puts $file [join [list $name $grid $domain $x $y [join [lmap inst $members { [$inst getMaster] getName }] ,]] \t]
  }
  close $file
  puts "spares: $total cells tied in [llength $spare_islands] islands"
}
