# Feed points for static IR drop: the chip's bumps are modelled on a 50 um grid for each
# rail, VSS offset by half a pitch from VDD, and each bump feeds the nearest M9 strap of
# its rail. Writes a TOML fragment for the sign-off configuration (SOURCES_OUT).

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
      lappend found [list [in_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [in_microns [$box yMin]] [in_microns [$box yMax]]]
    }
  }
  return $found
}

set lines {}
foreach {net offset} [list VDD 0.0 VSS [expr {$pitch / 2}]] {
  set rail_straps [straps $net M9]
  if {![llength $rail_straps]} { error "power sources: $net has no M9 straps" }
  set points {}
  for {set x [expr {$core_left + $pitch / 4 + $offset}]} {$x < $core_right} {set x [expr {$x + $pitch}]} {
    for {set y [expr {$core_bottom + $pitch / 4 + $offset}]} {$y < $core_top} {set y [expr {$y + $pitch}]} {
      set best {}
      foreach strap $rail_straps {
        lassign $strap strap_x strap_bottom strap_top
        if {$y < $strap_bottom || $y > $strap_top} continue
        if {$best eq "" || abs($strap_x - $x) < abs([lindex $best 0] - $x)} { set best $strap }
      }
      if {$best eq ""} continue
      set point [format {["M9", %.3f, %.3f]} [lindex $best 0] $y]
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
