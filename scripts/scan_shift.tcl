# usage: tclsh scripts/scan_shift.tcl NETLIST CHAIN_FILE OUT.svh
# Traces every chain through the netlist from scan_in[i] to scan_out[i], compares it with
# the chain file written by the stitch, and writes each chain's length, inversion and clock
# for the shift bench. A fault is printed and ends with exit code 1, after the include file
# is written, so that the bench still runs on what the chain file says.

lassign $argv netlist_file chain_file include_file
if {$include_file eq ""} {
  puts stderr "usage: tclsh scan_shift.tcl NETLIST CHAIN_FILE OUT.svh"
  exit 2
}

set faults 0
proc fault {message} {
  puts "scan trace: fault: $message"
  incr ::faults
}

# escaped identifiers and the chain file's Tcl escapes compare without their backslashes
proc plain {name} {
  string map {\\ ""} [string trim $name]
}

# netlist: instances with their pins, and the loads of each net
set handle [open $netlist_file]
set text [read $handle]
close $handle
regsub -all {//[^\n]*} $text "" text

set master [dict create]
set pins [dict create]
set loads [dict create]
set driver_of [dict create]
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
    set name "assign:[plain $left]"
    dict set master $name ASSIGN
    dict set pins $name [dict create A [plain $right] Y [plain $left]]
    dict lappend loads [plain $right] [list $name A]
    continue
  }
  if {[regexp {^(module|endmodule|input|output|inout|wire|reg|supply0|supply1)\M} $statement]} continue
  if {![regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$} $statement -> cell instance connections]} continue
  set instance [plain $instance]
  dict set master $instance $cell
  set pin_nets [dict create]
  foreach {-> pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\s*\(([^()]*)\)} $connections] {
    set net [plain $net]
    if {$net eq ""} continue
    dict set pin_nets $pin $net
    dict lappend loads $net [list $instance $pin]
  }
  dict set pins $instance $pin_nets
}
if {[dict size $master] == 0} {
  puts "scan trace: FAIL, no instances read from $netlist_file"
  exit 1
}

proc kind {cell} {
  if {[string match SDF* $cell]} { return flop }
  if {$cell eq "ASSIGN" || [regexp {^(BUF|HB)} $cell]} { return buffer }
  if {[regexp {^(INV|CKINV)} $cell]} { return inverter }
  return other
}

# from a net through buffers and inverters to the scan inputs and scan outputs it reaches
proc scan_loads {net} {
  set found {}
  set stack [list [list $net 0 0 0]]
  set seen [dict create]
  while {[llength $stack] > 0} {
    lassign [lindex $stack end] net inverted inverters buffers
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {[regexp {^scan_out\[([0-9]+)\]$} $net -> index]} {
      lappend found [list port $index $inverted $inverters $buffers]
    }
    if {![dict exists $::loads $net]} continue
    foreach load [dict get $::loads $net] {
      lassign $load instance pin
      set cell [dict get $::master $instance]
      switch -- [kind $cell] {
        flop {
          if {$pin eq "SI"} { lappend found [list flop $instance $inverted $inverters $buffers] }
        }
        buffer {
          if {$pin ne "A" || ![dict exists $::pins $instance Y]} continue
          lappend stack [list [dict get $::pins $instance Y] $inverted $inverters [expr {$buffers + 1}]]
        }
        inverter {
          if {$pin ne "A" || ![dict exists $::pins $instance Y]} continue
          lappend stack [list [dict get $::pins $instance Y] [expr {!$inverted}] [expr {$inverters + 1}] $buffers]
        }
      }
    }
  }
  return $found
}

# chain file: instances by chain and position, and each chain's clock
set handle [open $chain_file]
gets $handle header
set expected [dict create]
set clock_of [dict create]
while {[gets $handle line] >= 0} {
  if {[string trim $line] eq ""} continue
  lassign [split $line "\t"] chain position instance clock
  dict set expected $chain $position [plain $instance]
  dict set clock_of $chain $clock
}
close $handle
set chains [lsort -integer [dict keys $expected]]
if {[llength $chains] != 17} { fault "chain file lists [llength $chains] chains, not 17" }

# every scan flop of the netlist
set scan_flops [dict create]
dict for {instance cell} $master {
  if {[kind $cell] eq "flop"} { dict set scan_flops $instance 0 }
}

# walk each chain from its scan input
set lengths {}
set inversions {}
set pclk_chains {}
set total 0
foreach chain $chains {
  set order [dict get $expected $chain]
  set count [dict size $order]
  set net "scan_in\[$chain\]"
  set flops {}
  set inverted 0
  set inverters 0
  set buffers 0
  set complete 0
  while 1 {
    set found [scan_loads $net]
    if {[llength $found] == 0} {
      fault "chain $chain stops after [llength $flops] flops: net $net reaches no scan input or scan output"
      break
    }
    if {[llength $found] > 1} {
      fault "chain $chain forks after [llength $flops] flops: net $net reaches [lmap item $found {lindex $item 1}]"
      break
    }
    lassign [lindex $found 0] type name path_inverted path_inverters path_buffers
    set inverted [expr {$inverted ^ $path_inverted}]
    incr inverters $path_inverters
    incr buffers $path_buffers
    if {$type eq "port"} {
      if {$name != $chain} { fault "chain $chain ends at scan_out\[$name\]" }
      set complete 1
      break
    }
    if {[dict get $scan_flops $name]} {
      fault "chain $chain enters $name a second time"
      break
    }
    dict set scan_flops $name 1
    lappend flops $name
    # a scan flop has QN only, so every stage inverts
    set inverted [expr {!$inverted}]
    if {![dict exists $pins $name QN]} {
      fault "chain $chain: $name has no QN net"
      break
    }
    set net [dict get $pins $name QN]
  }

  # against the chain file
  if {[llength $flops] != $count} {
    fault "chain $chain has [llength $flops] flops in the netlist, $count in the chain file"
  }
  set position 0
  foreach instance $flops {
    if {![dict exists $order $position]} break
    if {[dict get $order $position] ne $instance} {
      fault "chain $chain position $position is $instance in the netlist, [dict get $order $position] in the chain file"
      break
    }
    incr position
  }

  # a broken chain has no traced parity: the bench then takes flops alone, as stitched
  if {!$complete} { set inverted [expr {$count % 2}] }
  lappend lengths $count
  lappend inversions $inverted
  lappend pclk_chains [expr {[dict get $clock_of $chain] eq "pclk"}]
  incr total [llength $flops]
  puts [format "scan trace: chain %2d  %4d flops  %3d inverters  %3d buffers  %s  %s%s" \
    $chain [llength $flops] $inverters $buffers [expr {$inverted ? "inverting" : "non-inverting"}] \
    [dict get $clock_of $chain] [expr {$complete ? "" : "  (broken)"}]]
}

set unchained [lmap {instance used} $scan_flops { if {$used} continue; set instance }]
if {[llength $unchained] > 0} {
  fault "[llength $unchained] scan flops are in no chain, first [lindex $unchained 0]"
}

# chain parameters for the shift bench
set handle [open $include_file w]
puts $handle "localparam int CHAIN_LENGTH \[17\] = '{[join $lengths {, }]};"
puts $handle "localparam bit CHAIN_INVERTS \[17\] = '{[join $inversions {, }]};"
puts $handle "localparam bit CHAIN_ON_PCLK \[17\] = '{[join $pclk_chains {, }]};"
close $handle

if {$faults > 0} {
  puts "scan trace: FAIL, $faults faults"
  exit 1
}
puts "scan trace: PASS, [llength $chains] chains, $total flops"
