source [file dirname [info script]]/corners.tcl

set corner [lindex $corners 0]
set model $::env(HANDOFF_MODEL)

read_db $::env(HANDOFF_FINAL)/$design.odb
source $platform/setRC.tcl
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# One corner per session: with two corners loaded the fast view took the slow corner's
# clock-to-output. The constraints carry no driving cell, which would count into every arc.
write_timing_model -corner $corner -library_name ${design}_$corner $model

# read back, one pin for each signal port of the block
read_liberty $model
set cell [get_lib_cells ${design}_$corner/$design]
if {$cell eq ""} { error "handoff: $model holds no cell $design" }
set pins [llength [get_lib_pins -of_objects $cell]]
set ports 0
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getSigType] ni {POWER GROUND}} { incr ports }
}
if {$pins != $ports} { error "handoff: $model has $pins pins for $ports signal ports" }
puts "handoff model: $corner, $pins pins, [file size $model] bytes"
