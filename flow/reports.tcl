# placement reports: slack at the slow corner with ideal clocks, uncertainty and derates,
# the worst path of each unit, area and cells by threshold voltage

set reports $build/place/reports
file mkdir $reports
estimate_parasitics -placement

set summary [open $reports/summary.txt w]
puts $summary [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# cells by threshold voltage, taps and fill aside
set by_vt {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[in_microns [$master getWidth]] * [in_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} continue
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} { dict incr by_vt $vt }
}
set core [$block getCoreArea]
set core_area [expr {[in_microns [$core dx]] * [in_microns [$core dy]]}]
set cells [tcl::mathop::+ {*}[dict values $by_vt]]
puts $summary [format "cells %d" $cells]
foreach vt {L SL R} {
  set count [expr {[dict exists $by_vt $vt] ? [dict get $by_vt $vt] : 0}]
  puts $summary [format "cells_%s %d" $vt $count]
}
puts $summary [format "slvt_share_pct %.1f" [expr {100.0 * ([dict exists $by_vt SL] ? [dict get $by_vt SL] : 0) / $cells}]]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "core_area_um2 %.1f" $core_area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $summary

# worst setup path into each unit, by the first level of the endpoint's name
set worst {}
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack > 1e20} continue
  set name [get_full_name $pin]
  set unit [lindex [split $name ./] 0]
  if {[string match {*$*} $unit] || [string match {*\[*} $unit]} { set unit top }
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack $pin]
  }
}
set units [open $reports/units.txt w]
puts $units [format "%-12s %10s  %s" unit slack_ps endpoint]
foreach entry [lsort -real -index 1 [lmap {unit value} $worst { list $unit [lindex $value 0] [get_full_name [lindex $value 1]] }]] {
  lassign $entry unit slack endpoint
  puts $units [format "%-12s %10.1f  %s" $unit $slack $endpoint]
}
close $units

set paths [open $reports/unit_paths.txt w]
close $paths
dict for {unit value} $worst {
  set endpoint [lindex $value 1]
  with_output_to_variable text { report_checks -path_delay max -to $endpoint -fields {slew cap fanout} -digits 1 }
  set paths [open $reports/unit_paths.txt a]
  puts $paths "unit $unit"
  puts $paths $text
  close $paths
}

with_output_to_variable text { report_checks -path_delay max -group_path_count 10 -digits 1 }
set file [open $reports/setup_paths.txt w]
puts $file $text
close $file
with_output_to_variable text { report_checks -path_delay min -group_path_count 10 -digits 1 }
set file [open $reports/hold_paths.txt w]
puts $file $text
close $file
report_design_area
report_wns
report_tns
