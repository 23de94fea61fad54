source [file dirname [info script]]/corners.tcl

read_db $build/route/$design.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set block [ord::get_db_block]

# fill every gap in the rows, each next to cells of its own threshold voltage, then the
# supplies of the new cells
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# the final database and DEF come before extraction
write_stage final

# extracted parasitics, for the final figures and for hand-off
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final/$design.spef
read_spef $build/final/$design.spef
set stage final
source [file dirname [info script]]/stage_reports.tcl
