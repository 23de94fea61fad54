source [file dirname [info script]]/setup.tcl

read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# synthesized areas, each flop counted with the area of its scan twin
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQN} [$master getName] SDFH twin]} {
    set master [$db findMaster $twin]
  }
  set area [expr {[in_microns [$master getWidth]] * [in_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The base's outline was fixed at RTL freeze from that synthesis (7,377.0 um2 of cells and
# 37,521.4 um2 of macros at 46% and 1.25:1), and the compact derivative's is derived from the
# same netlist in the specification, so later netlists only report their utilization.
set outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "base"}]
switch $outline {
  base {
    set core_width 349.326
    set core_height 279.450
  }
  compact {
    set core_width 273.726
    set core_height 218.970
  }
  default { error "floorplan: no outline named $outline" }
}
set row_height 0.270

# pins sit on the die edge, a few rows outside the core
set margin [expr {8 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%" $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# scan flops in place of plain ones, before anything is placed
source [file dirname [info script]]/scan_swap.tcl

# macros, keep-outs, pins
source [file dirname [info script]]/macros.tcl
source [file dirname [info script]]/pins.tcl

# rows around the macros, then taps every 25 um and at each row end, which keeps every
# cell within the 30 um tap rule
set tap_cell TAPCELL_ASAP7_75t_R
cut_rows -endcap_master $tap_cell -halo_width_x $row_halo_x -halo_width_y $row_halo_y
source [file dirname [info script]]/short_rows.tcl
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $row_halo_x -halo_width_y $row_halo_y

# the aisle's row pieces that short_rows.tcl keeps for spare islands: each holds a tap within
# 30 um of every site, or gets one at its west end
if {[llength $aisle_rows]} {
  set tap_master [$db findMaster $tap_cell]
  set added_taps 0
  foreach row $aisle_rows {
    set box [$row getBBox]
    set taps 0
    foreach inst [$block getInsts] {
      if {[$inst getMaster] ne $tap_master} continue
      set cell [$inst getBBox]
      if {[$cell yMin] == [$box yMin] && [$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax]} { incr taps }
    }
    if {$taps > 0} continue
    set tap [odb::dbInst_create $block $tap_master "aisle_tap_[incr added_taps]"]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] [$box yMin]
    $tap setPlacementStatus FIRM
  }
  puts "floorplan: [llength $aisle_rows] row pieces kept in the aisle, $added_taps taps added to them"
}

# supply grid
source [file dirname [info script]]/power.tcl

report_design_area
write_stage floorplan
