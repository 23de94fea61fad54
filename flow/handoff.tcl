source [file dirname [info script]]/handoff_session.tcl

set model $::env(HANDOFF_MODEL)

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
