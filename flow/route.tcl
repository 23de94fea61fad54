source [file dirname [info script]]/corners.tcl

read_db $build/cts/$design.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} { source $::env(LAYOUT_SETTINGS) }
set block [ord::get_db_block]
set reports $build/route/reports
file mkdir $reports

# signals on M2 to M7, the trunk and the tree's upper levels on M6 and M7; M8 and M9 carry
# supply only
set_routing_layers -signal M2-M7 -clock M6-M7

# global route, judged before any detailed routing: a route that overflows stops here.
# Both routers report one entry for each congested gcell or violation.
proc violation_count {report} {
  if {![file exists $report]} { return 0 }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $count
}
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose
set congested [violation_count $reports/congestion.rpt]
puts "route: $congested overflowing gcells after global routing"
if {$congested > 0} {
  error "route: global routing overflows in $congested gcells, see $reports/congestion.rpt"
}

# timing repair on the global routes at both corners, then legal places and routes again
# The hold margin covers the change from global routes to extracted wires, which took up
# to 14 ps of hold at the fast corner in the first clean route.
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 25
# hold buffers on long wires broke the slew limit (495 ps against 320 at the slow corner)
repair_design
detailed_placement
check_placement
global_route -congestion_report_file $reports/congestion_repaired.rpt -allow_congestion
set congested [violation_count $reports/congestion_repaired.rpt]
puts "route: $congested overflowing gcells after repair"
if {$congested > 0} {
  error "route: global routing after repair overflows in $congested gcells, see $reports/congestion_repaired.rpt"
}
estimate_parasitics -global_routing
with_output_to_variable text { report_checks -path_delay min_max -group_path_count 3 -digits 1 }
set file [open $reports/global_route_paths.txt w]
puts $file $text
close $file
foreach corner {slow fast} {
  puts [format "route: global routes, %s corner, setup %.1f ps (total %.1f), hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Detailed route, whose own check must end clean. A call that stops with violations left
# keeps its wires, and a further call goes on from them.
set violations -1
for {set call 1} {$call <= 3 && $violations != 0} {incr call} {
  file delete $reports/route_drc.rpt
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
  set violations [violation_count $reports/route_drc.rpt]
  puts "route: $violations violations left by the router after call $call"
}

# the routed database and DEF are written before extraction, which a short would stop
global_connect
write_stage route
set file [open $reports/router.txt w]
puts $file "router_violations $violations"
close $file
if {$violations > 0} {
  error "route: the router left $violations violations, see $reports/route_drc.rpt"
}

# figures with extracted parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route/$design.spef
read_spef $build/route/$design.spef
set stage route
source [file dirname [info script]]/stage_reports.tcl
