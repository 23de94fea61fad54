source [file dirname [info script]]/corners.tcl

read_db $build/cts/$design.odb
source [file dirname [info script]]/routed_setup.tcl
set block [ord::get_db_block]
set reports $build/route/reports
file mkdir $reports

# global route, judged before any detailed routing: a route that overflows stops here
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

# The SDC holds scan_en and scan_mode constant, so repair leaves the slew of their trees alone,
# which the sign-off still judges. In the compact outline scan_en's tree reached 470 ps at the
# slow corner, so there the constants are lifted for one more repair, with a margin for the
# change from global routes to extracted wires.
if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) eq "compact"} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -slew_margin 20
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}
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

set violations [route_until_clean $reports/route_drc.rpt route]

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
