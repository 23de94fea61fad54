source [file dirname [info script]]/corners.tcl

read_db $build/final/$design.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $build/final/$design.spef

set out $::env(HANDOFF_DIR)
set corner [lindex $corners 0]

# the abstract once, with every routing layer over the die blocked
if {$::env(HANDOFF_LEF) eq "1"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}

# One corner per session: with two corners loaded the fast view took the slow corner's
# clock-to-output. The constraints carry no driving cell, which would count into every arc.
write_timing_model -corner $corner -library_name ${design}_$corner $out/${design}_$corner.lib
