# libraries and technology of the stages after placement: the slow corner for setup,
# the fast corner for hold, with the macros' typical views in both

set design einbeck_lzp
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# a check may load one corner alone
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
define_corners {*}$corners

# technology, cells, macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a} {
  read_lef $platform/lef/$lef.lef
}
set macro_masters {fakeram7_2048x39 fakeram_256x64 fakeregfile_128x64}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

# LVT and SLVT logic, RVT for the port driver and the clock gates, macros last
set lib_dir $platform/lib/NLDM
foreach corner $corners {
  set process [dict get {slow SS fast FF} $corner]
  foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
      read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib.gz]] 0]
    }
    read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_*.lib]
  }
  read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${process}_nldm_*.lib.gz]] 0]
  read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_AO_RVT_${process}_nldm_*.lib.gz]] 0]
  read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_SEQ_RVT_${process}_nldm_*.lib]
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# cells that repair and the tree may not add: RVT, the smallest drives, scan flops
# without a use here and flops with a Q output that has no scan twin
set dont_use_cells {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG* SDFL*}

proc write_stage {stage} {
  global build design
  file mkdir $build/$stage
  write_db $build/$stage/$design.odb
  write_def $build/$stage/$design.def
  write_verilog $build/$stage/$design.v
}

proc in_microns {value} {
  expr {double($value) / [[ord::get_db_block] getDefUnits]}
}

proc to_dbu {value} {
  expr {round($value * [[ord::get_db_block] getDefUnits])}
}
