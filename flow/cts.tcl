source [file dirname [info script]]/corners.tcl

read_db $build/place/$design.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} { source $::env(LAYOUT_SETTINGS) }
set block [ord::get_db_block]
source [file dirname [info script]]/sparse.tcl

# Clock wires are estimated as M5, where the tree's lower levels run. The platform's
# figure for clock wires is about two and a half times M5's resistance.
set_wire_rc -clock -layer M5

# the trunk and the upper levels of the tree run on M6 and M7
set_routing_layers -signal M2-M7 -clock M6-M7

# floorplan landmarks: the strips stand on the north edge, the south band lies below them
set core [$block getCoreArea]
set core_left [in_microns [$core xMin]]
set core_bottom [in_microns [$core yMin]]
set core_right [in_microns [$core xMax]]
set core_top [in_microns [$core yMax]]
set centre_x [expr {($core_left + $core_right) / 2}]
set strip_bottom $core_top
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_2048x39"} continue
  set strip_bottom [expr {min($strip_bottom, [in_microns [[$inst getBBox] yMin]])}]
}
puts [format "clock: south band up to %.1f um" $strip_bottom]

# Every memory's clock pins get a buffer of its own, which the tree builder balances with
# the registers of its region. Hung on the nearest leaf after the tree was built, the greedy
# histogram's pins, 35 um from the leaf, took 162 ps of slew at the slow corner onto the
# registers of that leaf, and came 41 ps after the latest register.
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins [dict create]
foreach term [$clock_net getITerms] {
  set inst [$term getInst]
  if {[[$inst getMaster] isBlock]} {
    dict lappend macro_clock_pins [$inst getName] $term
  }
}
puts "clock: [dict size $macro_clock_pins] memories on clk"

# trunk: a buffer at the pin drives one at the centre of the south band and one at the south
# end of the aisle. The first drives the tap of the south band and the two clock gates of the
# cost tables, the second the aisle's tree. With one buffer for the whole trunk its far ends saw
# 180 to 240 ps of slew. A tap buffer halfway up the aisle, ahead of the tree builder's own root
# buffer 30 um from it, added 46 ps, and the base's aisle reached 349 ps; without it 325 ps. The trunk and tree buffers are SLVT: in
# LVT the routed tree reached 365 ps at the windows' clock pins, over the 350 ps limit, and a
# few hundred buffers leave the SLVT share far under its limit. The strips' own buffers stay
# LVT, since in SLVT the strips came 87 ps before the latest register.
set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set tap_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
# the south band's branch is shorter than the aisle's, which came 80 to 87 ps later, so its
# two trunk buffers stay LVT
set south_trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set south_tap_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]

proc clock_buffer {name master x y input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# each register clock pin joins the tap of its region; the clock gates hang on the trunk
proc region_of {x y} {
  global strip_bottom
  if {$y >= $strip_bottom} { return aisle }
  return south
}

set region_pins {}
set gate_pins {}
foreach term [$clock_net getITerms] {
  set inst [$term getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_pins $term
    continue
  }
  if {[[$inst getMaster] isBlock]} continue
  lassign [$term getAvgXY] found x y
  dict lappend region_pins [region_of [in_microns $x] [in_microns $y]] [list $term [in_microns $x] [in_microns $y]]
}

set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_y [in_microns [$pin_box yMin]]
set root_net [clock_net clock_trunk_root]
set south_net [clock_net clock_trunk_south]
set aisle_net [clock_net clock_tap_aisle]
clock_buffer clock_trunk_root_buffer $trunk_master [expr {$core_left + 1.0}] $pin_y $clock_net $root_net
set trunk_nets [list clk clock_trunk_root clock_trunk_south]

# A repeater halfway from the pin's buffer to the band centre drives both branches. Driven from
# the pin's buffer alone, the base's aisle buffer saw 176 to 184 ps of slew at the slow corner and
# its latest memory clock pin came within 7 ps of the 350 ps limit.
set branch_net [clock_net clock_trunk_band]
set band_x [expr {($core_left + 1.0 + $centre_x) / 2}]
set band_y [expr {($pin_y + ($core_bottom + $strip_bottom) / 2) / 2}]
clock_buffer clock_trunk_band_buffer $trunk_master $band_x $band_y $root_net $branch_net
lappend trunk_nets clock_trunk_band
clock_buffer clock_trunk_centre_buffer $south_trunk_master $centre_x [expr {($core_bottom + $strip_bottom) / 2}] $branch_net $south_net
clock_buffer clock_trunk_aisle_buffer $trunk_master $centre_x $strip_bottom $branch_net $aisle_net
foreach term $gate_pins {
  $term disconnect
  $term connect $south_net
}

# The site nearest to a point, in any row. The strips' clock pins face channels that take
# no cells, so these buffers stand on the nearest free rows, mostly at the aisle, and their
# drive covers the wire from there.
proc nearest_site {x y width} {
  set best {}
  set best_distance 1e30
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set spacing [$row getSpacing]
    set site_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set site_x [expr {[$box xMin] + (($site_x - [$box xMin]) / $spacing) * $spacing}]
    set distance [expr {abs($site_x - $x) + abs([$box yMin] - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $site_x [$box yMin]]
    }
  }
  return $best
}

# The tree builder balances a memory buffer's input with the registers, so the memory's clock pin
# comes one buffer delay after them. In LVT that delay was 33 ps, and the base's latest memory
# reached 351 ps, so the memory buffers are SLVT.
set memory_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set memory_index 0
dict for {name terms} $macro_clock_pins {
  set sum_x 0
  set sum_y 0
  foreach term $terms {
    lassign [$term getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $terms]}]
  set y [expr {$sum_y / [llength $terms]}]
  lassign [nearest_site $x $y [$memory_master getWidth]] site_x site_y
  set net [clock_net clock_memory_$memory_index]
  set buffer [clock_buffer clock_memory_${memory_index}_buffer $memory_master [in_microns $site_x] [in_microns $site_y] $clock_net $net]
  foreach term $terms {
    $term disconnect
    $term connect $net
  }
  # a memory belongs to the region that its body stands in: the greedy histogram's pins reach
  # into the aisle, and on the aisle's tap its buffer came 70 ps before the aisle's registers
  set body_bottom [in_microns [[[$block findInst $name] getBBox] yMin]]
  dict lappend region_pins [region_of [in_microns $x] $body_bottom] [list [$buffer findITerm A] [in_microns $site_x] [in_microns $site_y]]
  puts [format "clock: %s on clock_memory_%d, buffer at %.1f %.1f um" $name $memory_index [in_microns $site_x] [in_microns $site_y]]
  incr memory_index
}

# tap buffers stand at the centre of their region's clock pins
set tap_nets {}
dict for {region pins} $region_pins {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    set sum_x [expr {$sum_x + [lindex $pin 1]}]
    set sum_y [expr {$sum_y + [lindex $pin 2]}]
  }
  set count [llength $pins]
  if {$region eq "south"} {
    set net [clock_net clock_tap_south]
    clock_buffer clock_tap_south_buffer $south_tap_master [expr {$sum_x / $count}] [expr {$sum_y / $count}] $south_net $net
  } else {
    set net $aisle_net
  }
  foreach pin $pins {
    set term [lindex $pin 0]
    $term disconnect
    $term connect $net
  }
  lappend tap_nets [$net getName]
  puts [format "clock: tap %s, %d clock pins, at %.1f %.1f um" $region $count [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# the gated branches of the cost tables get their own trees below the gates
set gated_nets {}
foreach term [$south_net getITerms] {
  set inst [$term getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

# In the compact outline the placer puts the cost tables in the band's east end, up to 150 um
# from their gates at the aisle, and the gated trees came 70 ps after the rest of the band. Each
# gate there moves to the centre of the registers it gates.
if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) eq "compact"} {
  foreach net_name $gated_nets {
    set net [$block findNet $net_name]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      lassign [$term getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    set gate [[lindex [$net getITerms] [lsearch -exact [lmap term [$net getITerms] { $term isOutputSignal }] 1]] getInst]
    lassign [nearest_site [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] [[$gate getMaster] getWidth]] site_x site_y
    $gate setLocation $site_x $site_y
    puts [format "clock: gate %s moved to %.1f %.1f um, the centre of its %d registers" [$gate getName] [in_microns $site_x] [in_microns $site_y] $count]
  }
}

# trunk buffers find legal sites, then stay
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
}

# double width and spacing on the trunk
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}

# the register trees below the taps and the gates at the slow corner, and pclk's own
estimate_parasitics -placement
# no BUFx4: with it, leaves reached 87 ps of slew at the typical corner, where the limit at
# register clock pins is 60
set tree_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis -clk_nets [concat $tap_nets $gated_nets pclk] -buf_list $tree_buffers -root_buf BUFx12f_ASAP7_75t_SL

detailed_placement

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# setup at the slow corner and hold at the fast one, then legal places
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5
repair_design
detailed_placement
check_placement -verbose

global_connect
write_stage cts
set stage cts
source [file dirname [info script]]/stage_reports.tcl
