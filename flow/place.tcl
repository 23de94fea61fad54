source [file dirname [info script]]/setup.tcl

read_db $build/global_place/$design.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M2-M7
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} { source $::env(LAYOUT_SETTINGS) }
set block [ord::get_db_block]
source [file dirname [info script]]/sparse.tcl

# a buffer behind every input and ahead of every output, so that no port meets logic directly
buffer_ports -inputs -outputs

# slew, load and fanout, which also builds the buffer tree of scan_en
estimate_parasitics -placement
repair_design

# legal places, then setup repair at the slow corner with ideal clocks
detailed_placement
improve_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

global_connect
write_stage place
source [file dirname [info script]]/reports.tcl
