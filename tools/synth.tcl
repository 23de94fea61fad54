# gatesyn script: gatesyn tools/synth.tcl
# inputs from the environment: SYNTH_FILES (file list), SYNTH_OUT (folder), SYNTH_SDC,
# SYNTH_THREADS, optional SYNTH_PARAMETERS (name=value words for the top)

set top einbeck_lzp
set out $env(SYNTH_OUT)
file mkdir $out
set_thread_count $env(SYNTH_THREADS)

# libraries at the slow corner, macros last
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib.gz]
read_liberty [glob $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_*.lib.gz]
read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib]
foreach macro {fakeram7_2048x39 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# RVT only for the port driver and the instantiated clock gates. DFFHQx4 has no scan
# twin, so every flop maps to DFFHQN and is swapped to SDFH after the floorplan.
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* DHL* DLL* ICG*}

# wires from the process
set lef_dir $env(PLATFORM_DIR)/lef
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef -library [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef]
read_lef -library [list $lef_dir/fakeram7_2048x39.lef $lef_dir/fakeram_256x64.lef $lef_dir/fakeregfile_128x64.lef]

# registers as written, with their polarity, so that scan swap and equivalence go by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the six-way minimum's nodes stay instances with all their ports, tie-break input included
set_keep_hierarchy -ports lzp_min_node

# sources
set sources {}
set includes {}
set list_dir [file dirname $env(SYNTH_FILES)]
set list [open $env(SYNTH_FILES)]
foreach line [split [read $list] \n] {
  set line [string trim [regsub {(//|#).*$} $line ""]]
  if {$line eq ""} continue
  if {[regexp {^\+incdir\+(.*?)\+?$} $line -> dir] || [regexp {^-I\s*(\S+)$} $line -> dir]} {
    lappend includes $dir
    continue
  }
  lappend sources $line
}
close $list
set options [list -top $top]
foreach dir $includes { lappend options -include $dir }
if {[info exists env(SYNTH_PARAMETERS)]} {
  foreach parameter $env(SYNTH_PARAMETERS) { lappend options -parameter $parameter }
}
read_rtl {*}$options {*}$sources

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)
synthesize -stages $out/stages
write_netlist $out/$top.v
file copy -force $env(SYNTH_SDC) $out/$top.sdc

# cells by type and threshold voltage
set count {}
set area {}
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  dict incr count $ref
  if {![dict exists $area $ref]} { dict set area $ref [get_property $cell area] }
}
proc lookup {table key} {
  if {[dict exists $table $key]} { return [dict get $table $key] }
  return 0
}
set by_vt {}
set vt_area {}
set flops 0
set report [open $out/cells.tsv w]
puts $report "cell\tvt\tcount\tarea_um2"
foreach ref [lsort [dict keys $count]] {
  set vt macro
  regexp {_ASAP7_75t_(SL|L|R)$} $ref -> vt
  set number [dict get $count $ref]
  set cell_area [expr {$number * [dict get $area $ref]}]
  dict incr by_vt $vt $number
  dict set vt_area $vt [expr {[lookup $vt_area $vt] + $cell_area}]
  if {[string match DFF* $ref]} { incr flops $number }
  puts $report [format "%s\t%s\t%d\t%.3f" $ref $vt $number $cell_area]
}
close $report

set standard [expr {[lookup $by_vt L] + [lookup $by_vt SL] + [lookup $by_vt R]}]
set standard_area [expr {[lookup $vt_area L] + [lookup $vt_area SL] + [lookup $vt_area R]}]
set summary [open $out/area.txt w]
puts $summary [format "standard_cells %d" $standard]
puts $summary [format "flops %d" $flops]
puts $summary [format "lvt_cells %d" [lookup $by_vt L]]
puts $summary [format "slvt_cells %d" [lookup $by_vt SL]]
puts $summary [format "rvt_cells %d" [lookup $by_vt R]]
puts $summary [format "slvt_share_pct %.1f" [expr {100.0 * [lookup $by_vt SL] / max($standard, 1)}]]
puts $summary [format "macros %d" [lookup $by_vt macro]]
puts $summary [format "standard_cell_area_um2 %.1f" $standard_area]
puts $summary [format "macro_area_um2 %.1f" [lookup $vt_area macro]]
close $summary
report_results
