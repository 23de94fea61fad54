# timing and routing set-up of a database that has its clock tree, shared by routing and the
# ECO scripts
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} { source $::env(LAYOUT_SETTINGS) }

# signals on M2 to M7, the trunk and the tree's upper levels on M6 and M7; M8 and M9 carry
# supply only
set_routing_layers -signal M2-M7 -clock M6-M7

# both routers report one entry for each congested gcell or violation
proc violation_count {report} {
  if {![file exists $report]} { return 0 }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $count
}

# Detailed route, whose own check must end clean. A call that stops with violations left
# keeps its wires, and a further call goes on from them.
proc route_until_clean {report label} {
  set violations -1
  for {set call 1} {$call <= 3 && $violations != 0} {incr call} {
    file delete $report
    detailed_route -output_drc $report -verbose 1
    set violations [violation_count $report]
    puts "$label: $violations violations left by the router after call $call"
  }
  return $violations
}
