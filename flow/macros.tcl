# Macro placement from the data flow. Candidate bank 0 and choice bank 0 form the west
# group of strips, bank 1 the mirrored east group, both flush with the north edge. The
# south band below holds the DP engine with its six windows in the centre, the builder
# with its work memories to the west and the traceback with the final histogram to the east.
# Every macro has its pins on the west edge in R0; MY turns them east.

set core [$block getCoreArea]
set core_left [in_microns [$core xMin]]
set core_bottom [in_microns [$core yMin]]
set core_right [in_microns [$core xMax]]
set core_top [in_microns [$core yMax]]
set centre_x [expr {($core_left + $core_right) / 2}]

proc macros_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc require_macros {what names count} {
  if {[llength $names] != $count} {
    error "floorplan: expected $count $what macros, found [llength $names]: $names"
  }
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  list [in_microns [$master getWidth]] [in_microns [$master getHeight]]
}

# bank of a candidate or choice macro from its instance name
proc bank_of {name} {
  if {[regexp {bank_?\\?\[?([01])} $name -> bank]} { return $bank }
  error "floorplan: no bank number in $name"
}

set candidate_macros [macros_matching *u_cand*]
set choice_macros [macros_matching *u_choice*]
set window_macros [macros_matching *u_dp*window*]
set greedy_histogram [macros_matching *u_ghist*]
set final_histogram [macros_matching *u_fhist*]
set work_macros [macros_matching *u_huff*work*]
require_macros choice $choice_macros 2
require_macros window $window_macros 6
require_macros "greedy histogram" $greedy_histogram 1
require_macros "final histogram" $final_histogram 1
require_macros work $work_macros 2
if {[llength $candidate_macros] < 6 || [llength $candidate_macros] % 2} {
  error "floorplan: expected 6 or 8 candidate macros, found [llength $candidate_macros]"
}

# keep-out margins: rows stop this far from a macro, and channels carry a partial blockage.
# A channel is a little over 14 um, so that its rows keep their taps once cut to the sites.
set row_halo_x 0.0
set row_halo_y 1.08
set channel_width 14.2
set back_gap 1.08
set channel_density 30

# the end caps at both ends of a channel's rows stay outside its partial blockage
set end_cap_width 0.216
set keep_outs {}

proc place_at {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# strip groups, listed from the aisle outwards: the choice strip faces the aisle, the
# next one stands back to back with it, and each further pair faces across a channel
foreach bank {0 1} {
  set strips {}
  foreach name $choice_macros { if {[bank_of $name] == $bank} { lappend strips $name } }
  foreach name $candidate_macros { if {[bank_of $name] == $bank} { lappend strips $name } }
  dict set groups $bank $strips
}
set strip_count [llength [dict get $groups 0]]
lassign [macro_size [lindex [dict get $groups 0] 0]] strip_width strip_height
# one M4 track below the edge, so that the placer's snap to the pin tracks stays in the core
set strip_bottom [expr {$core_top - $strip_height - 0.048}]

# x offsets from the group's outer edge, with the outermost strip flush with the core
# edge when it faces inward, or a channel away when it faces the edge
set offsets {}
set x 0.0
for {set k [expr {$strip_count - 1}]} {$k >= 0} {incr k -1} {
  set faces_aisle [expr {$k % 2 == 0}]
  if {$k == $strip_count - 1 && !$faces_aisle} { set x [expr {$x + $channel_width}] }
  dict set offsets $k $x
  set x [expr {$x + $strip_width}]
  if {$k > 0} {
    set x [expr {$x + ($faces_aisle ? $channel_width : $back_gap)}]
  }
}
set group_width $x
set aisle_width [expr {$core_right - $core_left - 2 * $group_width}]
puts [format "floorplan: strip groups %.2f um wide, centre aisle %.2f um" $group_width $aisle_width]
if {$aisle_width < 60} { error "floorplan: the centre aisle is only $aisle_width um" }

foreach bank {0 1} {
  set k 0
  foreach name [dict get $groups $bank] {
    set offset [dict get $offsets $k]
    set faces_aisle [expr {$k % 2 == 0}]
    if {$bank == 0} {
      set x [expr {$core_left + $offset}]
      set orientation [expr {$faces_aisle ? "MY" : "R0"}]
    } else {
      set x [expr {$core_right - $offset - $strip_width}]
      set orientation [expr {$faces_aisle ? "R0" : "MY"}]
    }
    place_at $name $x $strip_bottom $orientation
    incr k
  }
}

# back-to-back gaps take no cells; channels take only what the macro pins need
proc strip_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  list [in_microns [$box xMin]] [in_microns [$box yMin]] [in_microns [$box xMax]] [in_microns [$box yMax]]
}
foreach bank {0 1} {
  set boxes [lsort -real -index 0 [lmap name [dict get $groups $bank] { strip_box $name }]]
  for {set i 0} {$i < [llength $boxes] - 1} {incr i} {
    set left [lindex $boxes $i 2]
    set right [lindex $boxes [expr {$i + 1}] 0]
    set region [list $left $strip_bottom $right $core_top]
    if {$right - $left < 2 * $back_gap} {
      create_blockage -region $region
      lappend keep_outs [list back_to_back $region]
    } else {
      set region [list [expr {$left + $end_cap_width}] $strip_bottom [expr {$right - $end_cap_width}] $core_top]
      create_blockage -region $region -max_density $channel_density
      lappend keep_outs [list channel $region]
    }
  }
  # a strip facing the core edge has its channel there
  set outer [expr {$bank == 0 ? [lindex $boxes 0] : [lindex $boxes end]}]
  if {$bank == 0 && [lindex $outer 0] - $core_left > 1.0} {
    set region [list [expr {$core_left + $end_cap_width}] $strip_bottom [expr {[lindex $outer 0] - $end_cap_width}] $core_top]
    create_blockage -region $region -max_density $channel_density
    lappend keep_outs [list channel $region]
  }
  if {$bank == 1 && $core_right - [lindex $outer 2] > 1.0} {
    set region [list [expr {[lindex $outer 2] + $end_cap_width}] $strip_bottom [expr {$core_right - $end_cap_width}] $core_top]
    create_blockage -region $region -max_density $channel_density
    lappend keep_outs [list channel $region]
  }
}

# six cost windows in two columns of three, pins facing the six-way minimum between them
set minimum_width 24.0
set stack_gap 2.16
set band_margin 8.1
lassign [macro_size [lindex $window_macros 0]] window_width window_height
set left_column [expr {$centre_x - $minimum_width / 2 - $window_width}]
set right_column [expr {$centre_x + $minimum_width / 2}]
for {set i 0} {$i < 3} {incr i} {
  set y [expr {$core_bottom + $band_margin + (2 - $i) * ($window_height + $stack_gap)}]
  place_at [lindex $window_macros $i] $left_column $y MY
  place_at [lindex $window_macros [expr {$i + 3}]] $right_column $y R0
}
set windows_top [expr {$core_bottom + $band_margin + 3 * $window_height + 2 * $stack_gap}]

# greedy histogram at the south end of the aisle, above the windows, pins towards the
# west group's choice strip and the greedy pass
set aisle_gap 8.1
lassign [macro_size $greedy_histogram] histogram_width histogram_height
place_at $greedy_histogram [expr {$centre_x - $histogram_width / 2}] [expr {$windows_top + $aisle_gap}] R0

# builder work memories west of the windows and final histogram east of them, each with
# room for its unit's logic between it and the windows, pins towards that logic
set unit_width 40.0
lassign [macro_size [lindex $work_macros 0]] work_width work_height
set work_x [expr {$left_column - $unit_width - $work_width}]
place_at [lindex $work_macros 0] $work_x [expr {$core_bottom + $band_margin + $work_height + $stack_gap}] MY
place_at [lindex $work_macros 1] $work_x [expr {$core_bottom + $band_margin}] MY
place_at $final_histogram [expr {$right_column + $window_width + $unit_width}] [expr {$core_bottom + $band_margin}] R0

# macros stay where they are
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
