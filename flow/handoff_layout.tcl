source [file dirname [info script]]/corners.tcl

set lef $::env(HANDOFF_LEF)
set report_file $::env(HANDOFF_CONGESTION)

read_db $::env(HANDOFF_FINAL)/$design.odb
source [file dirname [info script]]/routed_setup.tcl
set block [ord::get_db_block]

# abstract with every routing layer over the die blocked
write_abstract_lef -bloat_occupied_layers $lef

# each signal layer blocked, and each port a pin with shapes
set file [open $lef]
set section ""
set blocked {}
set pin_shapes {}
set pin_layers {}
while {[gets $file line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set section obs
  } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    set section pin
    dict set pin_shapes $pin 0
  } elseif {[regexp {^\s*END\s*$} $line] && $section eq "obs"} {
    set section ""
  } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    if {$section eq "obs" && $layer ni $blocked} { lappend blocked $layer }
    if {$section eq "pin"} { dict set pin_layers $pin $layer 1 }
  } elseif {[regexp {^\s*RECT\s} $line] && $section eq "pin"} {
    dict incr pin_shapes $pin
  }
}
close $file
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $blocked} { error "handoff: $lef leaves $layer unblocked" }
}
set by_layer {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {![dict exists $pin_shapes $name] || [dict get $pin_shapes $name] == 0} { error "handoff: $lef has no shapes for pin $name" }
  foreach layer [dict keys [dict get $pin_layers $name]] { dict incr by_layer $layer }
}
set summary [open $::env(HANDOFF_ABSTRACT) w]
puts $summary "obstructions [join $blocked { }]"
puts $summary "pins [llength [$block getBTerms]]"
dict for {layer count} $by_layer { puts $summary "pins_on_$layer $count" }
close $summary
puts "handoff abstract: obstructions on [join $blocked { }]"
puts "handoff abstract: [llength [$block getBTerms]] pins, by layer $by_layer"

# drawn wire by layer, before the scratch global route takes the wires away
tee -variable drawn {report_wire_length -summary -detailed_route}

# The router skips nets that have wires, so this session takes them off the signal nets and
# routes the final placement again, under the route stage's layers and settings. Nothing is
# written back.
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set gcells_file [file rootname $report_file].gcells.rpt
file delete $gcells_file
tee -variable routed [list global_route -congestion_report_file $gcells_file -allow_congestion -verbose]
set congested [violation_count $gcells_file]

set file [open $report_file w]
puts $file "$design congestion: a global route of the final placement, with the drawn wires taken off"
puts $file "in this session only, then the drawn wire of the routed database by layer"
puts $file "overflowing gcells $congested"
set keep 0
foreach line [split $routed \n] {
  if {[regexp {GRT-(0053|0096)} $line]} { set keep 1 }
  if {$keep || [regexp {GRT-0018} $line]} { puts $file $line }
  if {[string trim $line] eq ""} { set keep 0 }
}
puts $file "\ndrawn wire of the routed database"
puts $file $drawn
close $file
puts "handoff congestion: $congested overflowing gcells"
