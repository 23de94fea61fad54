# Holds a layout to the floorplan and scan targets of the specification. CHECK_DESIGN is
# an .odb, or a .def read with the kit's LEFs; CHECK_STAGE is floorplan or placed. Every
# fault is printed, and any fault, or a check that can't run, ends with an error.

set platform $::env(PLATFORM_DIR)
set design_file $::env(CHECK_DESIGN)
set stage $::env(CHECK_STAGE)
if {[string match *.odb $design_file]} {
  read_db $design_file
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a fakeram7_2048x39 fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform/lef/$lef.lef
  }
  read_def $design_file
}
set block [ord::get_db_block]
set faults {}
set checked {}

proc fault {message} { lappend ::faults $message }
proc um {value} { expr {double($value) / [[ord::get_db_block] getDefUnits]} }
proc box_um {box} { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}
}

lassign [box_um [$block getCoreArea]] core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set centre_x [expr {($core_left + $core_right) / 2}]

# outline: 1.25:1, and the utilization of cells and macros at the floorplan (taps aside)
# within 2 points of the specification's, 46% for the base and 74.9% for the compact
# derivative, whose channels are 7.1 um and whose choice strips face the histograms across
# the aisle
set outline [expr {[info exists ::env(CHECK_OUTLINE)] ? $::env(CHECK_OUTLINE) : "base"}]
switch $outline {
  base {
    set planned_utilization 46.0
    set aisle_room 30.0
    set channel 14.0
  }
  compact {
    set planned_utilization 74.9
    set aisle_room 7.0
    set channel 7.0
  }
  default { error "layout check: no outline named $outline" }
}
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - 1.25) > 0.01} { fault [format "aspect %.3f, not 1.25" $aspect] }
lappend checked [format "aspect %.3f" $aspect]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} continue
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
lappend checked [format "utilization %.1f%%" $utilization]
if {$stage eq "floorplan" && abs($utilization - $planned_utilization) > 2.0} {
  fault [format "utilization %.1f%% at the floorplan, not %.1f +- 2" $utilization $planned_utilization]
}

# macros: strips flush with the north edge, pins into a channel or the aisle, backs
# against a strip or the core edge; windows facing each other; the others facing room
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [box_um [$inst getBBox]]
  set pins_east [expr {[$inst getOrient] in {MY R180}}]
  lappend macros [list [$inst getName] [[$inst getMaster] getName] $pins_east {*}$box]
}

# free distance from a macro's side to the next macro or the core edge, over the middle
# of its height
proc clearance {entry east} {
  lassign $entry name master pins_east x0 y0 x1 y1
  set margin [expr {0.1 * ($y1 - $y0)}]
  set y0 [expr {$y0 + $margin}]
  set y1 [expr {$y1 - $margin}]
  set limit [expr {$east ? $::core_right - $x1 : $x0 - $::core_left}]
  foreach other $::macros {
    lassign $other other_name - - ox0 oy0 ox1 oy1
    if {$other_name eq $name || $oy1 <= $y0 || $oy0 >= $y1} continue
    if {$east && $ox0 >= $x1} { set limit [expr {min($limit, $ox0 - $x1)}] }
    if {!$east && $ox1 <= $x0} { set limit [expr {min($limit, $x0 - $ox1)}] }
  }
  return $limit
}

# the nearest macro beside a macro's side, over the middle of its height
proc neighbour {entry east} {
  lassign $entry name master pins_east x0 y0 x1 y1
  set margin [expr {0.1 * ($y1 - $y0)}]
  set y0 [expr {$y0 + $margin}]
  set y1 [expr {$y1 - $margin}]
  set nearest {}
  set distance 1e9
  foreach other $::macros {
    lassign $other other_name - - ox0 oy0 ox1 oy1
    if {$other_name eq $name || $oy1 <= $y0 || $oy0 >= $y1} continue
    set gap [expr {$east ? $ox0 - $x1 : $x0 - $ox1}]
    if {$gap >= 0 && $gap < $distance} {
      set distance $gap
      set nearest $other
    }
  }
  return $nearest
}

set strips [lsearch -all -inline -index 1 $macros fakeram7_2048x39]
set windows [lsearch -all -inline -glob -index 0 $macros *u_dp*window*]

# counts from NUM_CAND, which the windows give (one a candidate): each candidate bank
# holds 8 + 24 NUM_CAND bits in 39-bit strips
set window_count [llength $windows]
if {$window_count < 4 || $window_count > 6} { fault "$window_count windows, not 4 to 6" }
set bank_strips [expr {(8 + 24 * $window_count + 38) / 39}]
set expected_strips [expr {2 * $bank_strips + 2}]
set expected_macros [expr {$expected_strips + $window_count + 4}]
if {[llength $strips] != $expected_strips} { fault "[llength $strips] strips, not $expected_strips for $window_count candidates" }
if {[llength $macros] != $expected_macros} { fault "[llength $macros] macros, not $expected_macros for $window_count candidates" }

foreach entry $strips {
  lassign $entry name master pins_east x0 y0 x1 y1
  if {abs($core_top - $y1) > 0.1} { fault "strip $name is not flush with the north edge" }
  set front [clearance $entry $pins_east]
  set back [clearance $entry [expr {!$pins_east}]]
  if {$front < $channel} { fault [format "strip %s faces %.2f um of room, not a channel" $name $front] }
  if {$back > 2.0} {
    # a channel behind a strip must serve the strip across it
    set behind [neighbour $entry [expr {!$pins_east}]]
    if {$behind eq "" || [lindex $behind 2] != $pins_east || $back < $channel} {
      fault [format "strip %s has %.2f um behind it, not a strip, the edge or a neighbour's channel" $name $back]
    }
  }
  if {[string match *u_choice* $name] && $front < $aisle_room} { fault "choice strip $name does not face the aisle" }
}

# each group flush with its side edge, the choice strip innermost
set groups {}
foreach entry $strips {
  dict lappend groups [expr {[lindex $entry 5] <= $centre_x ? "west" : "east"}] $entry
}
foreach side {west east} {
  if {![dict exists $groups $side]} { fault "no strips in the $side group"; continue }
  set group [lsort -real -index 3 [dict get $groups $side]]
  if {$side eq "west"} {
    lassign [list [lindex $group 0] [lindex $group end]] outer inner
    set edge_gap [expr {[lindex $outer 3] - $core_left}]
  } else {
    lassign [list [lindex $group end] [lindex $group 0]] outer inner
    set edge_gap [expr {$core_right - [lindex $outer 5]}]
  }
  if {$edge_gap > 0.01} { fault [format "the %s group stands %.2f um off its side edge" $side $edge_gap] }
  if {![string match *u_choice* [lindex $inner 0]]} { fault "the innermost strip of the $side group is [lindex $inner 0], not a choice strip" }
}

# windows: in the base, two columns facing the six-way minimum between them; in the compact
# outline, facing pairs
foreach entry $windows {
  lassign $entry name master pins_east x0 y0 x1 y1
  if {$outline eq "base"} {
    set west_column [expr {$x1 <= $centre_x}]
    if {$west_column != $pins_east} { fault "window $name does not face the six-way minimum" }
  } else {
    set partner [neighbour $entry $pins_east]
    if {$partner eq "" || ![string match *u_dp*window* [lindex $partner 0]] || [lindex $partner 2] == $pins_east} {
      fault "window $name does not face another window"
    } elseif {[clearance $entry $pins_east] < 14.0} {
      fault [format "window %s faces its pair across %.2f um" $name [clearance $entry $pins_east]]
    }
  }
}
foreach entry $macros {
  lassign $entry name master pins_east
  if {$master eq "fakeram7_2048x39" || [string match *u_dp*window* $name]} continue
  if {[clearance $entry $pins_east] < $channel} { fault "macro $name faces less than $channel um of room" }
}
lappend checked "[llength $strips] strips, [llength $windows] windows, [llength $macros] macros"

# keep-outs: a hard blockage in every back-to-back gap, a partial one in every channel
set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [list [$blockage getMaxDensity] {*}[box_um [$blockage getBBox]]]
}
set hard_gaps 0
set channels 0
foreach entry $strips {
  lassign $entry name master pins_east x0 y0 x1 y1
  set gap [clearance $entry 1]
  if {$x1 + $gap >= $core_right - 0.01 || $gap > 20.0} continue
  if {[string match *u_choice* $name] && $pins_east} continue
  set region [list $x1 $y0 [expr {$x1 + $gap}] $y1]
  set area [expr {$gap * ($y1 - $y0)}]
  set hard 0.0
  set partial 0.0
  foreach blockage $blockages {
    set covered [overlap $region [lrange $blockage 1 end]]
    if {[lindex $blockage 0] == 0} { set hard [expr {$hard + $covered}] } else { set partial [expr {$partial + $covered}] }
  }
  if {$gap < 2.0} {
    incr hard_gaps
    if {$hard < 0.9 * $area} { fault "back-to-back gap east of $name has no hard blockage" }
  } else {
    incr channels
    if {$partial < 0.8 * $area} { fault "channel east of $name has no partial blockage" }
  }
}
lappend checked "$hard_gaps back-to-back gaps, $channels channels"
# Rows of 14 um and more. With spare islands (CHECK_SPARES = 1), the aisle may keep pieces of
# 8 um and more between the choice strips, each with a tap of its own.
set spares [expr {[info exists ::env(CHECK_SPARES)] && $::env(CHECK_SPARES) eq "1"}]
set choice_x {}
foreach entry $strips {
  lassign $entry name master pins_east x0 y0 x1 y1
  if {[string match *u_choice* $name]} { lappend choice_x $x0 $x1 }
}
set choice_x [lsort -real $choice_x]
set aisle_rows 0
set row_taps [dict create]
foreach inst [$block getInsts] {
  if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  dict lappend row_taps [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box dx]] >= 14.0} continue
  set in_aisle [expr {[llength $choice_x] == 4 && [um [$box xMin]] >= [lindex $choice_x 1] - 1e-6 && [um [$box xMax]] <= [lindex $choice_x 2] + 1e-6}]
  if {!$spares || !$in_aisle || [um [$box dx]] < 8.0} {
    fault "row [$row getName] is shorter than 14 um"
    continue
  }
  set taps 0
  if {[dict exists $row_taps [$box yMin]]} {
    foreach tap [dict get $row_taps [$box yMin]] {
      if {[lindex $tap 0] >= [$box xMin] && [lindex $tap 1] <= [$box xMax]} { incr taps }
    }
  }
  if {$taps == 0} { fault "aisle row [$row getName] has no tap" }
  incr aisle_rows
}
if {$spares} { lappend checked "$aisle_rows aisle rows of 8 to 14 um, each with a tap" }

# Spare islands (CHECK_SPARES = 1), which the placed design holds: each holds the whole mix of
# flow/spares.tcl with its two ties, fixed; every input of its gates and its flop's D input are
# on its low tie, and its flop has a clock, the scan enable and a scan input.
if {$spares && $stage eq "placed"} {
  set mix {MAJx2 2 SDFHx1 1 XOR2x1 1 XNOR2x1 1 AOI22x1 1 OAI22x1 1 AO22x1 1 AOI21x1 1 OAI21x1 1
    NAND2x1 2 NOR2x1 2 AND2x2 2 OR2x2 2 BUFx4 1 BUFx2 1 INVx2 4 TIELOx1 1 TIEHIx1 1}
  set islands [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_[0-9]+)_} [$inst getName] -> island]} continue
    dict incr islands "$island [regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] {}]"
    dict set island_names $island 1
    if {[$inst getPlacementStatus] ne "FIRM"} { fault "spare [$inst getName] is not fixed" }
    set master [[$inst getMaster] getName]
    foreach term [$inst getITerms] {
      if {[$term getSigType] in {POWER GROUND} || ![$term isInputSignal]} continue
      set pin [[$term getMTerm] getName]
      set net [$term getNet]
      set net_name [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
      if {[string match SDFH* $master] && $pin eq "CLK"} {
        if {$net eq "NULL"} { fault "spare flop [$inst getName] has no clock" }
      } elseif {[string match SDFH* $master] && $pin eq "SE"} {
        if {$net eq "NULL"} { fault "spare flop [$inst getName] has no scan enable" }
      } elseif {[string match SDFH* $master] && $pin eq "SI"} {
        if {$net eq "NULL"} { fault "spare flop [$inst getName] is in no scan chain" }
      } elseif {$net_name ne "${island}_tie_lo"} {
        fault "spare [$inst getName] pin $pin is on $net_name, not its low tie"
      }
    }
  }
  if {![info exists island_names] || [dict size $island_names] == 0} {
    fault "no spare islands"
  } else {
    foreach island [dict keys $island_names] {
      foreach {cell count} $mix {
        set found [expr {[dict exists $islands "$island $cell"] ? [dict get $islands "$island $cell"] : 0}]
        if {$found != $count} { fault "$island holds $found $cell, not $count" }
      }
    }
    lappend checked "[dict size $island_names] spare islands of [expr {[tcl::mathop::+ {*}[dict values $mix]]}] cells"
  }
}

# pins by edge
lassign [box_um [$block getDieArea]] die_left die_bottom die_right die_top
set aisle_left 1e9
set aisle_right -1e9
foreach entry $strips {
  lassign $entry name master pins_east x0 y0 x1 y1
  if {[string match *u_choice* $name]} {
    if {$x1 <= $centre_x} { set aisle_left [expr {min($aisle_left, $x1)}] } else { set aisle_right [expr {max($aisle_right, $x0)}] }
  }
}
set strip_bottom [tcl::mathfunc::min {*}[lmap entry $strips { lindex $entry 4 }]]
foreach port [$block getBTerms] {
  set name [$port getName]
  set pins [$port getBPins]
  if {![llength $pins]} { fault "port $name has no pin"; continue }
  lassign [box_um [[lindex $pins 0] getBBox]] x0 y0 x1 y1
  set edge [expr {$x0 <= $die_left + 0.01 ? "west" : $x1 >= $die_right - 0.01 ? "east" : $y0 <= $die_bottom + 0.01 ? "south" : $y1 >= $die_top - 0.01 ? "north" : "inside"}]
  switch -glob -- $name {
    cand_* {
      if {$edge ne "north" || $x0 < $aisle_left || $x1 > $aisle_right} { fault "port $name is not on the north edge over the aisle" }
    }
    tok_* - clen_* {
      if {$edge ne "south"} { fault "port $name is not on the south edge" }
    }
    clk {
      if {!($edge eq "west" && $y0 < $core_bottom + 10.0) && !($edge eq "south" && $x0 < $core_left + 10.0)} { fault "port clk is not at the southwest corner" }
    }
    VDD - VSS { }
    default {
      if {$edge ne "west" || $y1 > $strip_bottom} { fault "port $name is not on the west edge of the south band" }
    }
  }
}
lappend checked "[llength [$block getBTerms]] ports by edge"

if {$stage eq "placed"} {
  # signal routing layers M2 to M7
  set tech [ord::get_db_tech]
  set lowest [$block getMinRoutingLayer]
  set highest [$block getMaxRoutingLayer]
  set lowest_name [expr {$lowest > 0 ? [[$tech findRoutingLayer $lowest] getName] : "unset"}]
  set highest_name [expr {$highest > 0 ? [[$tech findRoutingLayer $highest] getName] : "unset"}]
  if {$lowest_name ne "M2" || $highest_name ne "M7"} { fault "signal layers $lowest_name to $highest_name, not M2 to M7" }
  lappend checked "signal layers $lowest_name-$highest_name"

  # at most 60% density around the six-way minimum and the APB register file: all cell
  # area whose centre lies in the box of the group's cells, over the box
  foreach {group pattern} {minimum *u_dp*u_min* apb *u_apb.*} {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]] || [[$inst getMaster] isBlock]} continue
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      lappend xs $x0 $x1
      lappend ys $y0 $y1
    }
    if {![llength $xs]} { fault "no cells of $pattern"; continue }
    set region [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    lassign $region rx0 ry0 rx1 ry1
    set used 0.0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      set cx [expr {($x0 + $x1) / 2}]
      set cy [expr {($y0 + $y1) / 2}]
      if {$cx < $rx0 || $cx > $rx1 || $cy < $ry0 || $cy > $ry1} continue
      set used [expr {$used + ($x1 - $x0) * ($y1 - $y0)}]
    }
    set density [expr {100.0 * $used / (($rx1 - $rx0) * ($ry1 - $ry0))}]
    if {$density > 60.0} { fault [format "%s cells lie at %.1f%% density" $group $density] }
    lappend checked [format "%s density %.1f%%" $group $density]
  }

  # scan chains: from scan_in[i] through SI and QN to scan_out[i], with buffers and
  # inverters between; each load is {kind object inversions}
  proc repeater {master} { regexp {^(BUF|HB|INV|CKINV)} $master }
  proc next_loads {net {inversions 0}} {
    set found {}
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[repeater $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { lappend found {*}[next_loads $out [expr {$inversions + [string match *INV* $master]}]] }
      }
    }
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} { lappend found [list port [$port getName] $inversions] }
    }
    return $found
  }
  set visited {}
  set lengths {}
  set parities {}
  for {set index 0} {$index < 17} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { fault "scan_in\[$index\] is not connected"; continue }
    set net [$port getNet]
    set length 0
    set inversions 0
    set last ""
    while 1 {
      set loads [next_loads $net]
      set flops [lsearch -all -inline -index 0 $loads flop]
      set ports [lsearch -all -inline -index 0 $loads port]
      if {[llength $flops] + [llength $ports] != 1} { fault "chain $index breaks after $length flops ([llength $flops] scan inputs, [llength $ports] ports)"; break }
      if {[llength $ports]} {
        if {[lindex $ports 0 1] ne "scan_out\[$index\]"} { fault "chain $index ends at [lindex $ports 0 1]" }
        incr inversions [lindex $ports 0 2]
        break
      }
      set inst [lindex $flops 0 1]
      incr inversions [expr {[lindex $flops 0 2] + 1}]
      if {[dict exists $visited [$inst getName]]} { fault "chain $index runs into [$inst getName] again"; break }
      dict set visited [$inst getName] $index
      set last [$inst getName]
      incr length
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} { fault "chain $index stops at $last"; break }
    }
    if {[string match *stage1* $last]} { fault "chain $index ends on the first synchronizer stage $last" }
    lappend lengths $length
    lappend parities [expr {$inversions % 2}]
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    incr scan_flops
    if {![dict exists $visited [$inst getName]]} { fault "scan flop [$inst getName] is in no chain" }
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL"} { fault "scan flop [$inst getName] has no scan enable"; continue }
  }
  set core_lengths [lrange $lengths 0 15]
  if {[llength $core_lengths] == 16} {
    set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
    if {$spread > 1} { fault "core chains differ by $spread flops: $core_lengths" }
  }
  lappend checked "[llength $lengths] chains of $lengths flops (inverting: $parities), $scan_flops scan flops"

  # scan_en reaches every scan enable through buffers only
  set reached 0
  set nets [list [list [[$block findBTerm scan_en] getNet] 0]]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net inversions
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[repeater $master]} {
        lappend nets [list [[$inst findITerm Y] getNet] [expr {$inversions + [string match *INV* $master]}]]
      } elseif {[string match SDFH* $master] && [[$term getMTerm] getName] eq "SE" && $inversions % 2 == 0} {
        incr reached
      }
    }
  }
  if {$reached != $scan_flops} { fault "scan_en reaches $reached of $scan_flops scan enables through buffers and inverter pairs" }
  lappend checked "scan_en reaches $reached scan enables"
}

puts "layout check ($stage): [join $checked {; }]"
foreach message $faults { puts "FAULT $message" }
if {[llength $faults]} { error "layout check ($stage): [llength $faults] faults" }
puts "layout check ($stage): clean"
