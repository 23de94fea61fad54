# Checks of the flow through global placement, for one mode (MODE, SDC_FILE): every name
# in the constraints matches something, every endpoint is constrained, the macros are
# legal, and every supply pin is on the grid. Any fault stops with an error.

source [file dirname [info script]]/setup.tcl

read_db $build/global_place/$design.odb
source $platform/setRC.tcl
set block [ord::get_db_block]
set faults {}

# names in the constraints: each query must find something
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query ::unmatched_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::unmatched_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} { error "constraints: QUERY $args matches nothing" }
    return $found
  }]
}
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
  lappend faults $message
}
foreach query $queries {
  rename $query {}
  rename ::unmatched_$query $query
}

# every endpoint timed, every register clocked
with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints -no_clock }
foreach line [split [string trim $setup_report] \n] {
  lappend faults "timing: [string trim $line]"
}

# macros: placed and fixed, inside the core, on the manufacturing grid, pins on a
# vertical edge, and apart from each other (the cells are legalised later)
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "macro $name is [$inst getPlacementStatus]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { lappend faults "macro $name is off the manufacturing grid" }
  if {[$inst getOrient] ni {R0 MY MX R180}} { lappend faults "macro $name is turned [$inst getOrient]" }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# supply pins: every one on its net, and each net's grid in one piece with the macros'
# pins (the cells are not yet legal, so their rails are judged after detailed placement)
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$term getNet] eq "NULL"} { lappend faults "supply pin [$inst getName]/[[$term getMTerm] getName] is unconnected" }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} { lappend faults "grid: $net $message" }
}

foreach fault [lrange $faults 0 49] { puts "FAULT $fault" }
if {[llength $faults]} { error "flow checks ($::env(MODE)): [llength $faults] faults" }
puts "flow checks ($::env(MODE)): clean"
