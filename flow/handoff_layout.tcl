source [file dirname [info script]]/corners.tcl

set lef $::env(HANDOFF_LEF)
set report_file $::env(HANDOFF_CONGESTION)

read_db $::env(HANDOFF_FINAL)/$design.odb
source [file dirname [info script]]/routed_setup.tcl
set block [ord::get_db_block]

# Abstract: the signal layers M1 to M7 blocked over the whole die, and the supply layers M8 and M9
# given as the VDD and VSS pins with every strap that the grid draws there, so that the top can
# join either layer and sees where the block's straps are. The writer blocks every occupied layer,
# implant layers too, and gives the supply nets' M9 straps alone, so this session rewrites both.
write_abstract_lef -bloat_occupied_layers $lef
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layers {M8 M9}
set dbu [$block getDbUnitsPerMicron]

# a database length in microns, exact to the abstract's 1,000 units a micron
proc microns {value dbu} {
  if {($value * 1000) % $dbu != 0} { error "handoff: $value database units is no whole nanometre" }
  return [string trimright [string trimright [format %.3f [expr {double($value) / $dbu}]] 0] .]
}

# the straps of one supply net on one layer, as LEF rectangles
proc strap_rects {net layer dbu} {
  set rects {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] ne $layer} continue
      lappend rects "        RECT  [microns [$box xMin] $dbu] [microns [$box yMin] $dbu] [microns [$box xMax] $dbu] [microns [$box yMax] $dbu] ;"
    }
  }
  return $rects
}

set file [open $lef]
set lines [split [read $file] \n]
close $file
set supply_ports {}
set strap_counts {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "handoff: no net $name" }
  set port {}
  foreach layer $supply_layers {
    set rects [strap_rects $net $layer $dbu]
    if {[llength $rects] == 0} { error "handoff: $name has no straps on $layer" }
    dict set strap_counts $name $layer [llength $rects]
    lappend port "      LAYER $layer ;" {*}$rects
  }
  dict set supply_ports $name $port
}
set out {}
set section ""
set keep 1
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    set section [expr {[dict exists $supply_ports $pin] ? "supply" : "pin"}]
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set section obs
  } elseif {$section eq "supply" && [regexp {^\s*PORT\s*$} $line]} {
    lappend out $line {*}[dict get $supply_ports $pin]
    set keep 0
    continue
  } elseif {$section eq "supply" && [regexp {^\s*END\s*$} $line]} {
    set keep 1
  } elseif {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set keep [expr {$layer in $signal_layers}]
  } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
    set section ""
    set keep 1
  }
  if {$keep} { lappend out $line }
}
set file [open $lef w]
puts -nonewline $file [join $out \n]
close $file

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
foreach layer $signal_layers {
  if {$layer ni $blocked} { error "handoff: $lef leaves $layer unblocked" }
}
foreach layer $blocked {
  if {$layer ni $signal_layers} { error "handoff: $lef blocks $layer, outside the signal layers" }
}
set by_layer {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {![dict exists $pin_shapes $name] || [dict get $pin_shapes $name] == 0} { error "handoff: $lef has no shapes for pin $name" }
  set layers [dict keys [dict get $pin_layers $name]]
  if {[dict exists $supply_ports $name]} {
    set straps [tcl::mathop::+ {*}[dict values [dict get $strap_counts $name]]]
    if {[lsort $layers] ne $supply_layers || [dict get $pin_shapes $name] != $straps} {
      error "handoff: $lef gives $name [dict get $pin_shapes $name] shapes on $layers, the grid has $straps on $supply_layers"
    }
  } else {
    foreach layer $layers {
      if {$layer ni $signal_layers} { error "handoff: $lef puts signal pin $name on $layer" }
    }
  }
  foreach layer $layers { dict incr by_layer $layer }
}
set summary [open $::env(HANDOFF_ABSTRACT) w]
puts $summary "obstructions [join $blocked { }]"
puts $summary "pins [llength [$block getBTerms]]"
dict for {name layers} $strap_counts {
  dict for {layer count} $layers { puts $summary "straps_${name}_$layer $count" }
}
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
