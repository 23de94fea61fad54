# Feed points for static IR drop: the chip's bumps are modelled on a 50 um grid for each
# rail, VSS offset by half a pitch from VDD. Each bump lands on the nearest crossing of its
# rail's M9 and M8 straps, over the via stack, because a point between crossings reaches the
# grid only through the M9 strap, which the drop analysis connects to the crossing above it
# alone. Writes a TOML fragment for the sign-off configuration (SOURCES_OUT).

source [file dirname [info script]]/setup.tcl
read_db $build/floorplan/$design.odb
set block [ord::get_db_block]

set pitch 50.0
set core [$block getCoreArea]
set core_left [in_microns [$core xMin]]
set core_bottom [in_microns [$core yMin]]
set core_right [in_microns [$core xMax]]
set core_top [in_microns [$core yMax]]

proc straps {net_name layer_name} {
  set found {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
      lappend found [list [in_microns [$box xMin]] [in_microns [$box yMin]] [in_microns [$box xMax]] [in_microns [$box yMax]]]
    }
  }
  return $found
}

# the strap of a list nearest to a coordinate, along x for upright straps or y for level ones
proc nearest_strap {straps x y axis} {
  set best {}
  set best_distance 1e30
  foreach strap $straps {
    lassign $strap x_min y_min x_max y_max
    if {$axis eq "x"} {
      if {$y < $y_min || $y > $y_max} continue
      set centre [expr {($x_min + $x_max) / 2}]
      set distance [expr {abs($centre - $x)}]
    } else {
      if {$x < $x_min || $x > $x_max} continue
      set centre [expr {($y_min + $y_max) / 2}]
      set distance [expr {abs($centre - $y)}]
    }
    if {$distance < $best_distance} {
      set best $centre
      set best_distance $distance
    }
  }
  return $best
}

set lines {}
foreach {net offset} [list VDD 0.0 VSS [expr {$pitch / 2}]] {
  set upright [straps $net M9]
  set level [straps $net M8]
  if {![llength $upright] || ![llength $level]} { error "power sources: $net has no M8 or M9 straps" }
  set points {}
  for {set x [expr {$core_left + $pitch / 4 + $offset}]} {$x < $core_right} {set x [expr {$x + $pitch}]} {
    for {set y [expr {$core_bottom + $pitch / 4 + $offset}]} {$y < $core_top} {set y [expr {$y + $pitch}]} {
      set strap_x [nearest_strap $upright $x $y x]
      if {$strap_x eq ""} continue
      set strap_y [nearest_strap $level $strap_x $y y]
      if {$strap_y eq ""} continue
      set point [format {["M9", %.3f, %.3f]} $strap_x $strap_y]
      if {$point ni $points} { lappend points $point }
    }
  }
  lappend lines "sources.$net = \[\n  [join $points ",\n  "],\n\]"
  puts "power sources: $net [llength $points] points"
}

set file [open $::env(SOURCES_OUT) w]
puts $file "# feed points on the M9 straps, one bump a rail every $pitch um, from flow/power_sources.tcl"
puts $file "\[power\]"
puts $file [join $lines \n]
close $file
