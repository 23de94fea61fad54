source [file dirname [info script]]/handoff_session.tcl

set source_sdc $::env(HANDOFF_SDC_IN)
set out_sdc $::env(HANDOFF_SDC_OUT)

# the register clock pin nearest the mean of the clock's arrivals, midway between early and
# late; memories are left out
proc reference_register {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {[[[[ord::get_db_block] findInst [get_full_name [$pin instance]]] getMaster] isBlock]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} continue
    lappend arrivals [list [get_full_name $pin] [expr {($early + $late) / 2.0}]]
  }
  if {![llength $arrivals]} { error "handoff sdc: no register on $clock" }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 1}]] / [llength $arrivals]}]
  set nearest [lindex [lsort -real -index 1 [lmap entry $arrivals {list [lindex $entry 0] [expr {abs([lindex $entry 1] - $mean)}]}]] 0]
  puts [format "handoff sdc: %s mean arrival %.1f ps over %d registers" $clock $mean [llength $arrivals]]
  return [lindex $nearest 0]
}

# The constraints take each port budget's reference register from the clock arrivals of the
# layout, through a helper that integration does not have. The copy names the register that
# this layout gives instead.
set file [open $source_sdc]
set lines [split [read $file] \n]
close $file
set resolved {}
foreach line $lines {
  if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]} {
    lappend resolved "# port budgets count from the register nearest the mean clock arrival of this layout"
  } elseif {[regexp {^(\s*set\s+\w+\s+)\[at_mean_arrival\s+(\w+)\]\s*$} $line -> head clock]} {
    set pin [reference_register $clock]
    set pattern [string map {[ \\[ ] \\]} $pin]
    if {[llength [get_pins $pattern]] != 1} { error "handoff sdc: $pattern names [llength [get_pins $pattern]] pins" }
    lappend resolved "${head}\[list -clock $clock -reference_pin \[get_pins {$pattern}\]\]"
    puts "handoff sdc: $clock budgets from $pin"
  } else {
    lappend resolved $line
  }
}
if {[string match "*at_mean_arrival*" [join $resolved \n]] || [string match "*/opt/*" [join $resolved \n]]} {
  error "handoff sdc: the copy still needs the helper"
}
set file [open $out_sdc w]
puts -nonewline $file [join $resolved \n]
close $file
