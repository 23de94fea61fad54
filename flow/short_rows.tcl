# Row pieces under 14 um beside a macro get no tap of their own, so they are removed and
# taken out of placement by a hard blockage.

set shortest_row 14.0
set short_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[in_microns [$box dx]] >= $shortest_row} continue
  create_blockage -region [list [in_microns [$box xMin]] [in_microns [$box yMin]] [in_microns [$box xMax]] [in_microns [$box yMax]]]
  odb::dbRow_destroy $row
  incr short_rows
}
puts "floorplan: $short_rows short row pieces blocked"
