source [file dirname [info script]]/handoff_session.tcl

set mode $::env(HANDOFF_MODE)
set report_file $::env(HANDOFF_REPORT)

proc failing_endpoints {delay} {
  llength [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
}

set figures {}
foreach {check delay} {setup max hold min} {
  dict set figures $check wns [worst_slack -$delay]
  dict set figures $check tns [total_negative_slack -$delay]
  dict set figures $check failing [failing_endpoints $delay]
}

set file [open $report_file w]
puts $file "$design, mode $mode, corner $corner, parasitics from [file tail $::env(HANDOFF_SPEF)]"
puts $file "times in ps\n"
foreach check {setup hold} {
  puts $file [format "%s worst slack %.1f" $check [dict get $figures $check wns]]
  puts $file [format "%s total negative slack %.1f" $check [dict get $figures $check tns]]
  puts $file [format "%s failing endpoints %d" $check [dict get $figures $check failing]]
}

foreach {check delay} {setup max hold min} {
  with_output_to_variable text {
    report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1
  }
  puts $file "\nworst $check paths, the ten worst endpoints of each path group\n$text"
}

with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators -digits 1 }
puts $file "\nslew and capacitance violations\n[expr {[string trim $text] eq "" ? "none" : $text}]"
close $file

foreach check {setup hold} {
  puts [format "handoff timing: %s %s %s worst %.1f ps, total %.1f ps, %d failing" $mode $corner $check \
    [dict get $figures $check wns] [dict get $figures $check tns] [dict get $figures $check failing]]
}
