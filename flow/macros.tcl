# Macro placement from the data flow. Candidate bank 0 and choice bank 0 form the west
# group of strips, bank 1 the mirrored east group, both flush with the north edge and their
# side edge. The south band below holds the DP engine with its windows in the centre, the
# builder with its work memories to the west and the traceback with the final histogram to
# the east. The number of strips and windows follows NUM_CAND, so both are counted here.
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
require_macros "greedy histogram" $greedy_histogram 1
require_macros "final histogram" $final_histogram 1
require_macros work $work_macros 2
if {[llength $candidate_macros] < 2 || [llength $candidate_macros] % 2} {
  error "floorplan: expected an even number of candidate macros, found [llength $candidate_macros]"
}
if {[llength $window_macros] < 2} {
  error "floorplan: expected a window macro for each candidate, found [llength $window_macros]"
}
puts "floorplan: [llength $candidate_macros] candidate strips, [llength $choice_macros] choice strips, [llength $window_macros] windows"

# Keep-out margins: rows stop this far from a macro, and channels carry a partial blockage.
# Rows that ran up to a memory's side left their M1 and M2 rails 5 nm from its obstructions.
# The base's channels of 14.2 um lose their rows to the halos all the same, and the router used
# at most 16% of their M5 tracks, so the compact outline narrows them.
set row_halo_x 1.08
set row_halo_y 1.08
set channel_width [dict get {base 14.2 compact 7.1} $outline]
set back_gap 1.08
set channel_density 30

# the end caps at both ends of a channel's rows stay outside its partial blockage
set end_cap_width 0.216
set keep_outs {}

# A memory's M4 pins lie on its west edge in R0 and on its east edge in MY. The router left
# hundreds of violations where the pin centres lay 0.012 um past a multiple of the M5 pitch,
# and none at 0.036 um past, so each memory is moved to the latter: in R0 westwards, in MY
# towards the core's centre. A strip flush with the core edge stays where it is.
proc place_at {name x y orientation} {
  global core_left core_right centre_x
  lassign [macro_size $name] width height
  set flush [expr {abs($x - $core_left) < 0.001 || abs($x + $width - $core_right) < 0.001}]
  if {!$flush && $orientation eq "R0"} {
    set x [expr {0.024 + 0.048 * floor(($x - 0.024) / 0.048 + 1e-6)}]
  } elseif {!$flush && $orientation eq "MY"} {
    set east [expr {$x + $width}]
    if {$x < $centre_x} {
      set east [expr {0.048 * ceil($east / 0.048 - 1e-6)}]
    } else {
      set east [expr {0.048 * floor($east / 0.048 + 1e-6)}]
    }
    set x [expr {$east - $width}]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# strip groups, listed from the outer edge: the candidate strips in the order of their
# bits, then the choice strip next to the aisle. The outermost strip is flush with the core edge and faces inward, and
# the next ones alternate, so that pairs face each other across a channel and stand back
# to back between pairs. The choice strip faces the aisle whatever the count; where its
# neighbour also faces inward, the channel between them serves the neighbour alone.
foreach bank {0 1} {
  set strips {}
  foreach name $candidate_macros { if {[bank_of $name] == $bank} { lappend strips $name } }
  foreach name $choice_macros { if {[bank_of $name] == $bank} { lappend strips $name } }
  dict set groups $bank $strips
}
set strip_count [llength [dict get $groups 0]]
if {[llength [dict get $groups 1]] != $strip_count} { error "floorplan: the two strip groups differ: $groups" }
lassign [macro_size [lindex [dict get $groups 0] 0]] strip_width strip_height
# one M4 track below the edge, so that the placer's snap to the pin tracks stays in the core
set strip_bottom [expr {$core_top - $strip_height - 0.048}]

# x offset of each strip from the group's outer edge
set inward {}
for {set j 0} {$j < $strip_count} {incr j} {
  lappend inward [expr {$j % 2 == 0 || $j == $strip_count - 1}]
}
set offsets {}
set x 0.0
for {set j 0} {$j < $strip_count} {incr j} {
  lappend offsets $x
  set x [expr {$x + $strip_width}]
  if {$j == $strip_count - 1} break
  set back_to_back [expr {![lindex $inward $j] && [lindex $inward [expr {$j + 1}]]}]
  set x [expr {$x + ($back_to_back ? $back_gap : $channel_width)}]
}
set group_width $x
set aisle_width [expr {$core_right - $core_left - 2 * $group_width}]
set band_height [expr {$strip_bottom - $core_bottom}]
puts [format "floorplan: %d strips a group, %.2f um wide, centre aisle %.2f um, south band %.2f um high" \
  $strip_count $group_width $aisle_width $band_height]
# the aisle holds the histogram stack with room for a channel on either side
lassign [macro_size [lindex $greedy_histogram 0]] histogram_width histogram_height
if {$aisle_width < $histogram_width + 2 * $channel_width} { error "floorplan: the centre aisle is only $aisle_width um" }

foreach bank {0 1} {
  set j 0
  foreach name [dict get $groups $bank] {
    set offset [lindex $offsets $j]
    set faces_inward [lindex $inward $j]
    if {$bank == 0} {
      set x [expr {$core_left + $offset}]
      set orientation [expr {$faces_inward ? "MY" : "R0"}]
    } else {
      set x [expr {$core_right - $offset - $strip_width}]
      set orientation [expr {$faces_inward ? "R0" : "MY"}]
    }
    place_at $name $x $strip_bottom $orientation
    incr j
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
      # the blockage stops short of the strips' clock pins at the north end of the channel
      set region [list [expr {$left + $end_cap_width}] $strip_bottom [expr {$right - $end_cap_width}] [expr {$core_top - 3.0}]]
      create_blockage -region $region -max_density $channel_density
      lappend keep_outs [list channel $region]
    }
  }
}

# Cost windows. In the base they stand in two columns of three about the centre line, pins
# facing the six-way minimum between them, the west column taking the odd one. At 24 um between
# the columns the minimum's wiring shorted on M6 at the windows' pins. The compact outline's
# south band is too low for a column, so there the windows stand in one row of facing pairs,
# back to back between pairs, each pair's stages between its two windows and the minimum above
# the middle pair. The gap in a pair keeps rows of 14 um after the halos and the snap to the
# tracks. The row stands east of the centre line, to leave the builder its width and the APB
# registers rows west of the work memories.
set stack_gap 2.16
set band_margin 8.1
lassign [macro_size [lindex $window_macros 0]] window_width window_height
if {$outline eq "base"} {
  set minimum_width 30.0
  set window_rows 3
  set left_column [expr {$centre_x - $minimum_width / 2 - $window_width}]
  set right_column [expr {$centre_x + $minimum_width / 2}]
  set i 0
  foreach name $window_macros {
    set row [expr {$i % $window_rows}]
    set y [expr {$core_bottom + $band_margin + ($window_rows - 1 - $row) * ($window_height + $stack_gap)}]
    if {$i < $window_rows} {
      place_at $name $left_column $y MY
    } else {
      place_at $name $right_column $y R0
    }
    incr i
  }
} else {
  set window_rows 1
  set pair_gap 16.4
  set row_shift 42.5
  set pair_width [expr {2 * $window_width + $pair_gap}]
  set pairs [expr {([llength $window_macros] + 1) / 2}]
  set row_width [expr {$pairs * $pair_width + ($pairs - 1) * $back_gap}]
  set left_column [expr {$centre_x + $row_shift - $row_width / 2}]
  set right_column [expr {$left_column + $row_width - $window_width}]
  set x $left_column
  set y [expr {$core_bottom + $band_margin}]
  foreach {west east} $window_macros {
    place_at $west $x $y MY
    if {$east ne ""} { place_at $east [expr {$x + $window_width + $pair_gap}] $y R0 }
    set x [expr {$x + $pair_width + $back_gap}]
  }
}
set windows_top [expr {$core_bottom + $band_margin + $window_rows * $window_height + ($window_rows - 1) * $stack_gap}]

# both histograms on the centre line at the south end of the aisle, above the windows, where
# the greedy pass and the traceback count into them and the builder reads them. The greedy
# histogram is lower, pins west towards the builder, and the final histogram stands above it,
# pins east towards the traceback. Side by side, they left the choice strips under 30 um of
# aisle to face.
set aisle_gap 8.1
set histogram_gap 4.32
set histogram_x [expr {$centre_x - $histogram_width / 2}]
set histogram_y [expr {$windows_top + $aisle_gap}]
place_at $greedy_histogram $histogram_x $histogram_y R0
place_at $final_histogram $histogram_x [expr {$histogram_y + $histogram_height + $histogram_gap}] MY

# builder work memories west of the windows, side by side at the foot of the band with
# their pins facing each other across the builder's logic. A stack of the two work memories
# would reach under the strips once the band is under about 95 um high.
set unit_width 40.0
lassign [macro_size [lindex $work_macros 0]] work_width work_height
set work_east_x [expr {$left_column - $unit_width - $work_width}]
set work_x [expr {$work_east_x - $unit_width - $work_width}]
place_at [lindex $work_macros 0] $work_east_x [expr {$core_bottom + $band_margin}] R0
place_at [lindex $work_macros 1] $work_x [expr {$core_bottom + $band_margin}] MY

# every macro of the band outside the aisle stays clear of the strips' rows
set band_macros $work_macros
if {$window_rows == 1} { set band_macros [concat $band_macros $window_macros] }
foreach name $band_macros {
  set top [lindex [strip_box $name] 3]
  if {$top > $strip_bottom - 2 * $row_halo_y} {
    error [format "floorplan: %s reaches %.2f um, under the strips at %.2f um" $name $top $strip_bottom]
  }
}

# macros stay where they are
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
