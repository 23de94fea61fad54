# The six-way minimum and the APB register file are placed at 60% density at most, so
# that a later patch can be legalised there with few moves: each of their cells is
# padded by two thirds of its width on either side, which global and detailed placement
# both keep. The literal nodes sit inside the minimum's box, so they are padded too. With
# a third on either side and the literal nodes left out, the box stood at 61.5%.

set sparse_patterns {*u_dp*u_min* *u_dp.u_literal_* *u_apb.*}
set site_width [[lindex [$block getRows] 0] getSpacing]
set padded {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach pattern $sparse_patterns {
    if {![string match $pattern [$inst getName]]} continue
    set sites [expr {[[$inst getMaster] getWidth] / $site_width}]
    set side [expr {int(ceil(2.0 * $sites / 3.0))}]
    dict lappend padded $side [string map {[ \\[ ] \\]} [$inst getName]]
    break
  }
}
dict for {side names} $padded {
  set_placement_padding -instances [get_cells $names] -left $side -right $side
}
puts "placement: [llength [concat {*}[dict values $padded]]] cells padded by two thirds of their width on either side"
