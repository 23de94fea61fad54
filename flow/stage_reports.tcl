# stage reports after the tree: slack at both corners with propagated clocks, the tree's
# latency and skew, cells, and the worst paths

set reports $build/$stage/reports
file mkdir $reports

set summary [open $reports/summary.txt w]
foreach corner {slow fast} {
  puts $summary [format "%s_setup_wns_ps %.1f" $corner [worst_slack -max -corner $corner]]
  puts $summary [format "%s_setup_tns_ps %.1f" $corner [total_negative_slack -max -corner $corner]]
  puts $summary [format "%s_hold_wns_ps %.1f" $corner [worst_slack -min -corner $corner]]
  puts $summary [format "%s_hold_tns_ps %.1f" $corner [total_negative_slack -min -corner $corner]]
}

# cells by kind, taps and fill aside
set cells 0
set slvt 0
set clock_buffers 0
set hold_buffers 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
  incr cells
  set cell_area [expr {$cell_area + [in_microns [$master getWidth]] * [in_microns [$master getHeight]]}]
  if {[string match *_SL $name]} { incr slvt }
  set output [$inst findITerm Y]
  if {[string match BUF* $name] && $output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} { incr clock_buffers }
}
set core [$block getCoreArea]
puts $summary [format "cells %d" $cells]
puts $summary [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "clock_buffers %d" $clock_buffers]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
close $summary

with_output_to_variable text { report_clock_latency -clock clk -corner slow -digits 1 }
set file [open $reports/clock_latency.txt w]
puts $file $text
close $file
with_output_to_variable text { report_clock_skew -corner slow -digits 1 }
set file [open $reports/clock_skew.txt w]
puts $file $text
close $file

foreach {corner delay} {slow max fast min slow min} {
  with_output_to_variable text { report_checks -path_delay $delay -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 }
  set file [open $reports/${corner}_${delay}_paths.txt w]
  puts $file $text
  close $file
}
report_design_area
