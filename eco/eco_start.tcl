source [file join [file dirname [info script]] .. flow corners.tcl]

read_db $::env(ECO_START)
source [file join [file dirname [info script]] .. flow routed_setup.tcl]
set block [ord::get_db_block]
set eco_out $::env(ECO_OUT)
set eco_name $::env(ECO_NAME)
file mkdir $eco_out/reports

# a metal-only change binds spare cells (ECO_SPARES = 1, eco/eco_spares.tcl)
set eco_spares [expr {[info exists ::env(ECO_SPARES)] && $::env(ECO_SPARES) eq "1"}]

# where every cell of the start stands, to count what the change adds, removes and moves; a
# metal-only change counts the fill too, which it keeps
set start_places [dict create]
foreach inst [$block getInsts] {
  if {!$eco_spares && [string match FILLER* [[$inst getMaster] getName]]} continue
  dict set start_places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

if {!$eco_spares} { remove_fillers }
global_route -start_incremental

# new cells and nets carry the change's name, and each net whose pins change is recorded so
# that its wires are routed again
set eco_cells {}
set eco_touched {}
set eco_chain_places {}

proc eco_net {name} {
  global eco_name eco_touched
  set net [odb::dbNet_create [ord::get_db_block] ${eco_name}_${name}_net]
  lappend eco_touched $net
  return $net
}

proc eco_cell {master_name name connections} {
  global eco_name eco_cells eco_touched
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no cell $master_name" }
  set inst [odb::dbInst_create [ord::get_db_block] $master ${eco_name}_$name]
  foreach {pin net} $connections {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} { error "eco: $master_name has no pin $pin" }
    $term connect $net
    if {$net ni $eco_touched} { lappend eco_touched $net }
  }
  lappend eco_cells $inst
  return $inst
}

# A scan flop named as its register in the changed RTL, on the clock leaf, scan enable and chain of
# a neighbouring register of the start: it follows the neighbour in its chain. Its nets are named
# after label, and its D input takes the net data if one is given. Returns the nets of its D input
# and its QN output.
proc eco_register {name neighbour {label ""} {data ""}} {
  if {$label eq ""} { set label $name }
  global eco_cells eco_touched
  set next_to [eco_inst $neighbour]
  set clock [[$next_to findITerm CLK] getNet]
  set enable [[$next_to findITerm SE] getNet]

  # The chain may pass buffers or inverters that repair put on it before the next scan input.
  # The new flop takes the net at that input, so the cells before it stay as they are.
  set nets [list [[$next_to findITerm QN] getNet]]
  set followers {}
  for {set step 0} {$step < 6 && [llength $nets]} {incr step} {
    set further {}
    foreach net $nets {
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set master [[[$term getInst] getMaster] getName]
        if {[[$term getMTerm] getName] eq "SI"} {
          lappend followers $term
        } elseif {[string match BUF* $master] || [string match INV* $master] || [string match hold* [[$term getInst] getName]]} {
          lappend further [[[$term getInst] findITerm Y] getNet]
        }
      }
    }
    set nets $further
  }
  if {[llength $followers] != 1} { error "eco: $neighbour leads [llength $followers] chain pins, not one" }
  set chain [[lindex $followers 0] getNet]

  if {$data eq ""} { set data [eco_net ${label}_d] }
  set state [eco_net ${label}_qn]
  set master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  foreach {pin net} [list CLK $clock SE $enable SI $chain D $data QN $state] {
    [$inst findITerm $pin] connect $net
    if {$net ni $eco_touched} { lappend eco_touched $net }
  }
  lappend eco_cells $inst
  eco_reconnect [lindex $followers 0] $state
  lappend ::eco_chain_places $neighbour $name
  return [list $data $state]
}

# moves one pin of the start to another net
proc eco_reconnect {term net} {
  global eco_touched
  set old [$term getNet]
  if {$old ne "NULL" && $old ni $eco_touched} { lappend eco_touched $old }
  $term disconnect
  $term connect $net
  if {$net ni $eco_touched} { lappend eco_touched $net }
}

# removes a cell of the start whose output drives nothing now, with that output's net
proc eco_remove {inst} {
  global eco_touched
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || ![$term isOutputSignal]} continue
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { error "eco: [$inst getName] still drives [$net getName]" }
    set eco_touched [lsearch -all -inline -not -exact $eco_touched $net]
    odb::dbNet_destroy $net
  }
  puts "eco: removing [$inst getName], which drives nothing now"
  odb::dbInst_destroy $inst
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name in the start" }
  return $inst
}

# the net on a register's only output, QN, which carries the complement of its state
proc eco_state_complement {name} {
  return [[[eco_inst $name] findITerm QN] getNet]
}

# the instance and pin inside a kept module that read one of its input ports, or that drive an
# output port (pin Y), from the synthesized netlist that the start was built from. Each instance
# of the module's body ends with ");".
proc eco_port_pins {module port} {
  set file [open $::env(ECO_SYNTH_NETLIST)]
  set text [read $file]
  close $file
  set start [string first "\nmodule $module\(" $text]
  if {$start < 0} { error "eco: no module $module in the netlist" }
  set body [string range $text $start [string first "\nendmodule" $text $start]]
  set found {}
  foreach chunk [split [string map [list ");\n" \x01] $body] \x01] {
    if {![regexp {(\S+)\s+(\S+)\s+\(\s*\.} $chunk all cell inst]} continue
    foreach {all pin net} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $chunk] {
      if {[string trim $net] eq $port} { lappend found [list $inst $pin] }
    }
  }
  return $found
}

proc eco_port_reader {module port} {
  set found [eco_port_pins $module $port]
  if {[llength $found] != 1} { error "eco: $module reads $port at [llength $found] pins, not one" }
  return [lindex $found 0]
}

proc eco_port_driver {module port} {
  set found {}
  foreach pin [eco_port_pins $module $port] {
    if {[lindex $pin 1] eq "Y"} { lappend found $pin }
  }
  if {[llength $found] != 1} { error "eco: $port of $module is driven at [llength $found] pins, not one" }
  return [lindex $found 0]
}

if {$eco_spares} { source [file join [file dirname [info script]] eco_spares.tcl] }
