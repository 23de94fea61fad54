# Row pieces under 14 um beside a macro get no tap of their own, so they are removed and
# taken out of placement by a hard blockage.

set shortest_row 14.0
set short_rows 0
# With spare islands (SPARES = 1), the pieces of 8 um and more in the centre aisle, beside the
# histograms, stay and get a tap of their own after tapcell (flow/aisle_taps.tcl).
set keep_aisle_rows [expr {[info exists ::env(SPARES)] && $::env(SPARES) eq "1"}]
set aisle_left [expr {$centre_x - $aisle_width / 2}]
set aisle_right [expr {$centre_x + $aisle_width / 2}]
set aisle_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[in_microns [$box dx]] >= $shortest_row} continue
  if {$keep_aisle_rows && [in_microns [$box dx]] >= 8.0 && [in_microns [$box xMin]] >= $aisle_left && [in_microns [$box xMax]] <= $aisle_right} {
    lappend aisle_rows $row
    continue
  }
  create_blockage -region [list [in_microns [$box xMin]] [in_microns [$box yMin]] [in_microns [$box xMax]] [in_microns [$box yMax]]]
  odb::dbRow_destroy $row
  incr short_rows
}
puts "floorplan: $short_rows short row pieces blocked"
