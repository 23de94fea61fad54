source [file dirname [info script]]/setup.tcl

read_db $build/floorplan/$design.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M2-M7
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} { source $::env(LAYOUT_SETTINGS) }
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set core_left [in_microns [$core xMin]]
set core_bottom [in_microns [$core yMin]]
set core_right [in_microns [$core xMax]]
set core_top [in_microns [$core yMax]]
file mkdir $build/global_place

# first placement, timing-driven
set density 0.65
global_placement -timing_driven -density $density

# spare islands, when the level has them, before the chains, which take their flops
set spares [expr {[info exists ::env(SPARES)] && $::env(SPARES) eq "1"}]
if {$spares} {
  source [file dirname [info script]]/spares.tcl
  spare_islands_place
}

# chains by location, then the placement again with the scan wires
source [file dirname [info script]]/scan_stitch.tcl

source [file dirname [info script]]/sparse.tcl
global_placement -timing_driven -incremental -density $density

# constants from tie cells beside their loads
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
if {$spares} { spare_islands_tie }

global_connect
write_stage global_place
