source [file dirname [info script]]/handoff_session.tcl

set report_file $::env(HANDOFF_REPORT)
set work $::env(HANDOFF_WORK)
set activity $::env(HANDOFF_ACTIVITY)
file mkdir $work

set block [ord::get_db_block]

# The platform gives the supply layers no resistance (PSM-0021), so they take the values of
# the extraction rules.
set_layer_rc -layer M8 -resistance 8.44656e-3
set_layer_rc -layer M9 -resistance 8.89465e-3

# Vectorless activity on every net that no clock drives. Each macro draws what its Liberty
# gives at that activity plus its share from the limits (power.macro_mw), as in sign-off.
set_power_activity -global -activity $activity
set_power_activity -input -activity $activity
set file [open $::env(HANDOFF_LIMITS)]
set limits [read $file]
close $file
if {![regexp {macro_mw\s*=\s*\{([^\}]*)\}} $limits -> entries]} { error "handoff: no power.macro_mw in $::env(HANDOFF_LIMITS)" }
set macro_mw {}
foreach entry [split $entries ,] {
  if {[regexp {^\s*(\S+)\s*=\s*([0-9.eE+-]+)\s*$} $entry -> master milliwatts]} { dict set macro_mw $master $milliwatts }
}
set macro_watts 0.0
set added_watts 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  if {![dict exists $macro_mw $master]} { error "handoff: power.macro_mw has no figure for $master" }
  set added [expr {1e-3 * [dict get $macro_mw $master]}]
  set watts [expr {[lindex [sta::instance_power [get_cells [$inst getName]]] 3] + $added}]
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set macro_watts [expr {$macro_watts + $watts}]
  set added_watts [expr {$added_watts + $added}]
  incr macros
}
set total_watts [expr {[lindex [sta::design_power] 3] + $added_watts}]

# feed points of each rail, one square as wide as the M9 strap under it
set file [open $::env(HANDOFF_SOURCES)]
set points {}
set rail ""
while {[gets $file line] >= 0} {
  if {[regexp {^\s*sources\.(\w+)\s*=} $line -> rail]} continue
  if {[regexp {\["(M\d+)",\s*([0-9.]+),\s*([0-9.]+)\]} $line -> layer x y]} { dict lappend points $rail [list $layer $x $y] }
}
close $file
proc strap_width {net x y} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set x_dbu [to_dbu $x]
      set y_dbu [to_dbu $y]
      if {$x_dbu < [$box xMin] || $x_dbu > [$box xMax] || $y_dbu < [$box yMin] || $y_dbu > [$box yMax]} continue
      return [in_microns [expr {min([$box getDX], [$box getDY])}]]
    }
  }
  error "handoff: the feed point ($x, $y) of [$net getName] is off its M9 straps"
}

# supply of the corner, from the operating conditions of its logic cells
set supply_volts [expr {round(1e3 * [sta::OperatingConditions_voltage [sta::LibertyLibrary_default_operating_conditions [lindex [get_libs *] 0]]]) / 1e3}]

set summary [open $report_file w]
puts $summary "$design static IR drop, corner $corner"
puts $summary [format "activity %.2f transitions per clock period on nets that no clock drives" $activity]
puts $summary [format "power %.1f mW, of which %d macros %.1f mW" [expr {1e3 * $total_watts}] $macros [expr {1e3 * $macro_watts}]]
set solver_reports {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {![dict exists $points $net_name]} { error "handoff: no feed points for $net_name" }
  set volts [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]
  set vsrc $work/$net_name.sources.csv
  set file [open $vsrc w]
  foreach point [dict get $points $net_name] {
    lassign $point layer x y
    if {$layer ne "M9"} { error "handoff: the feed point ($x, $y) of $net_name is on $layer, not on M9" }
    puts $file [format "%.3f, %.3f, %.3f, %.3f" $x $y [strap_width $net $x $y] $volts]
  }
  close $file
  set count [llength [dict get $points $net_name]]

  set voltages $work/$net_name.voltage.csv
  tee -variable text [list analyze_power_grid -net $net_name -corner $corner -vsrc $vsrc \
    -voltage_file $voltages -error_file $work/$net_name.errors.rpt]
  lappend solver_reports $text
  if {![regexp {Supply voltage\s*:\s*(\S+)} $text -> supply] || ![regexp {Worstcase IR drop\s*:\s*(\S+)} $text -> drop] \
      || ![regexp {Percentage drop\s*:\s*(\S+)} $text -> percent]} {
    error "handoff: no IR report for $net_name"
  }

  # place of the worst drop, from the voltage of each pin
  set file [open $voltages]
  gets $file
  set worst -1.0
  while {[gets $file line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    set gap [expr {abs($voltage - $supply)}]
    if {$gap > $worst} {
      set worst $gap
      set place [format "%s (%.1f, %.1f)" $instance $x $y]
    }
  }
  close $file
  file delete $voltages
  set share [expr {100.0 * $drop / $supply_volts}]
  puts $summary [format "%s %d feed points, worst drop %.1f mV, %.2f %% of %.3f V, at %s" \
    $net_name $count [expr {1e3 * $drop}] $share $supply_volts $place]
  puts [format "handoff ir: %s worst drop %.1f mV, %.2f %% (the solver's own figure %s %%)" $net_name [expr {1e3 * $drop}] $share $percent]
}
puts $summary "\n[join $solver_reports \n]"
close $summary
