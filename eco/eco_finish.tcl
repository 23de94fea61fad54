# a metal-only change binds its gates to spares and routes, and places nothing
if {$eco_spares} {
  spare_finish
  return
}

# new cells start at the centre of the pins they reach, then take the nearest free sites while
# every cell of the start stays where it is
proc pin_centre {inst placed} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    # clock leaves and the scan enable reach far beyond the cell
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 16} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      set from_start [dict exists $::start_places [$other_inst getName]]
      if {$other_inst eq $inst || (!$from_start && $other_inst ni $placed)} continue
      lassign [$other_inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} { return {} }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set placed {}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $eco_cells {
    set centre [pin_centre $inst $placed]
    if {$centre eq ""} continue
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
    if {$inst ni $placed} { lappend placed $inst }
  }
}
if {[llength $placed] != [llength $eco_cells]} { error "eco: [expr {[llength $eco_cells] - [llength $placed]}] new cells reach no placed pin" }

set held [dict create]
foreach inst [$block getInsts] {
  if {$inst in $eco_cells} continue
  dict set held $inst [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
dict for {inst status} $held {
  $inst setPlacementStatus $status
}
check_placement
global_connect

# the wires of every net whose pins changed are routed again
foreach net $eco_touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "eco: global routes, %s corner, setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# detailed routing goes on from the wires that are left
set violations [route_until_clean $eco_out/reports/route_drc.rpt eco]
if {$violations > 0} { error "eco: the router left $violations violations, see $eco_out/reports/route_drc.rpt" }

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

write_db $eco_out/$design.odb
write_def $eco_out/$design.def
write_verilog $eco_out/$design.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_out/$design.spef
read_spef $eco_out/$design.spef

# the chain file of the start with each new flop behind its neighbour, for the scan shift check
set file [open $::env(ECO_CHAINS_IN)]
set lines [split [string trimright [read $file] \n] \n]
close $file
set chains [dict create]
foreach line [lrange $lines 1 end] {
  lassign [split $line \t] chain position name clock
  dict lappend chains $chain [list $name $clock]
  foreach {neighbour added} $eco_chain_places {
    if {$name eq $neighbour} { dict lappend chains $chain [list $added $clock] }
  }
}
set file [open $eco_out/scan_chains.tsv w]
puts $file [lindex $lines 0]
dict for {chain flops} $chains {
  set position 0
  foreach flop $flops {
    puts $file [join [list $chain $position {*}$flop] \t]
    incr position
  }
}
close $file

# what the change did to the start, and the timing that results
set added 0
set moved 0
set present [dict create]
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $start_places $name]} {
    incr added
  } elseif {[lindex [dict get $start_places $name] 0] ne [$inst getLocation]} {
    incr moved
  }
}
set removed 0
foreach name [dict keys $start_places] {
  if {![dict exists $present $name]} { incr removed }
}
set report [open $eco_out/reports/eco.txt w]
puts $report "cells_added $added"
puts $report "cells_removed $removed"
puts $report "cells_moved $moved"
puts $report "router_violations $violations"
foreach corner {slow fast} {
  puts $report [format "%s_setup_wns_ps %.1f" $corner [worst_slack -max -corner $corner]]
  puts $report [format "%s_hold_wns_ps %.1f" $corner [worst_slack -min -corner $corner]]
}
close $report
puts "eco: [join [split [string trim [exec cat $eco_out/reports/eco.txt]] \n] {, }]"
