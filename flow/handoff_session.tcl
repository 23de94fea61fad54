source [file dirname [info script]]/corners.tcl

# the final layout with its parasitics, then the constraints, whose port budgets count from the
# extracted tree
read_db $::env(HANDOFF_FINAL)/$design.odb
source $platform/setRC.tcl
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set corner [lindex $corners 0]
