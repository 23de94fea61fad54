# layout, corner, constraints and the specification's limits from the environment
set corner $::env(CHECK_CORNER)
set ::env(CORNERS) $corner
set ::env(BUILD_DIR) [file dirname $::env(CHECK_DESIGN)]
source [file join [file dirname [info script]] .. flow corners.tcl]

set max_skew [expr {[info exists ::env(CHECK_MAX_SKEW_PS)] ? $::env(CHECK_MAX_SKEW_PS) : 80.0}]
set max_insertion [expr {[info exists ::env(CHECK_MAX_INSERTION_PS)] ? $::env(CHECK_MAX_INSERTION_PS) : 350.0}]
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/func.sdc"}]

if {[file extension $::env(CHECK_DESIGN)] eq ".def"} {
  read_def $::env(CHECK_DESIGN)
} else {
  read_db $::env(CHECK_DESIGN)
}
set block [ord::get_db_block]

# constraints with the tree built, so that the port budgets follow it
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# parasitics: a given SPEF, else extracted from a routed layout, else estimated
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "read from $::env(CHECK_SPEF)"
} elseif {$routed} {
  set spef [file rootname $::env(CHECK_DESIGN)]_clock_check.spef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
puts "clock check: $::env(CHECK_DESIGN), corner $corner, parasitics $parasitics"

# the clock networks, traced from the clock pins through buffers, inverters and gates:
# every pin on the way, and the clock pins of registers and macros at their ends; a clock
# gate passes the clock on
proc trace_clock {port_name} {
  set block [ord::get_db_block]
  set pins {}
  set sinks {}
  set nets [list [[$block findBTerm $port_name] getNet]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
      if {![$term isInputSignal] && [$term getIoType] ne "INPUT"} continue
      set inst [$term getInst]
      set master [$inst getMaster]
      set name "[$inst getName]/[[$term getMTerm] getName]"
      lappend pins $name
      if {[$master isBlock] || [get_property [get_pins $name] is_register_clock]} {
        lappend sinks $name
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins "[$inst getName]/[[$output getMTerm] getName]"
          lappend nets [$output getNet]
        }
      }
    }
  }
  list $pins $sinks
}

set faults {}

# insertion and skew of clk at the slow corner, by the late arrival of the rising edge
if {$corner eq "slow"} {
  lassign [trace_clock clk] pins sinks
  if {![llength $sinks]} { error "clock check: clk reaches no register or macro" }
  set latencies {}
  set groups {}
  foreach name $sinks {
    set pin [get_pins $name]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e6} {
      lappend faults "no clock arrival at $name"
      continue
    }
    lappend latencies [list $arrival $name]
    set net [get_full_name [get_property $pin net]]
    if {![regexp {clknet_.*?_\d+_(.+)$} $net -> group]} { set group $net }
    dict lappend groups $group $arrival
  }
  set sorted [lsort -real -index 0 $latencies]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  puts [format "clock check: %d clock pins of registers and macros on clk" [llength $sinks]]
  puts [format "clock check: insertion %.1f to %.1f ps, skew %.1f ps" $earliest $latest $skew]
  puts [format "clock check: earliest %s, latest %s" $earliest_pin $latest_pin]
  puts [format "%-34s %6s %9s %9s" branch pins first_ps last_ps]
  dict for {group values} $groups {
    set values [lsort -real $values]
    puts [format "%-34s %6d %9.1f %9.1f" $group [llength $values] [lindex $values 0] [lindex $values end]]
  }
  if {$latest > $max_insertion} {
    lappend faults [format "insertion %.1f ps over %.1f ps at %s" $latest $max_insertion $latest_pin]
  }
  if {$skew > $max_skew} {
    lappend faults [format "skew %.1f ps over %.1f ps, %s to %s" $skew $max_skew $earliest_pin $latest_pin]
  }
}

# slew at every pin of both clock networks, against the SDC's clock-path limit
set slew_limit ""
set sdc_text [read [set file [open $sdc_file]]]
close $file
foreach line [split $sdc_text "\n"] {
  if {[regexp {^\s*set_max_transition\s+(.*-clock_path.*)$} $line -> arguments]} {
    regexp {(?:^|\s)([0-9.]+)(?:\s|$)} $arguments -> slew_limit
  }
}
# a derivative's own limit, where it is tighter than the SDC's
if {[info exists ::env(CHECK_MAX_SLEW_PS)] && $::env(CHECK_MAX_SLEW_PS) ne ""} {
  if {$slew_limit eq "" || $::env(CHECK_MAX_SLEW_PS) < $slew_limit} { set slew_limit $::env(CHECK_MAX_SLEW_PS) }
}
foreach clock {clk pclk} {
  lassign [trace_clock $clock] pins sinks
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach name $pins {
    set pin [get_pins $name]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$slew_limit ne "" && $slew > $slew_limit} {
      incr over
      if {$over <= 10} { lappend faults [format "slew %.1f ps over %s ps at %s" $slew $slew_limit $name] }
    }
  }
  puts [format "clock check: %s, %d pins in the tree, worst slew %.1f ps at %s" $clock [llength $pins] $worst $worst_pin]
  if {$over > 10} { lappend faults "$over pins of $clock over the slew limit in all" }
}
if {$slew_limit eq ""} {
  puts "clock check: $sdc_file sets no clock-path slew limit, so slews are reported only"
} else {
  puts "clock check: slew limit $slew_limit ps at every pin of both trees"
}

if {[llength $faults]} {
  foreach fault $faults { puts "clock check FAULT: $fault" }
  error "clock check failed at the $corner corner: [llength $faults] faults"
}
puts "clock check: pass at the $corner corner"
