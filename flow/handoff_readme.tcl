set design einbeck_lzp
set out $::env(HANDOFF_DIR)
set revision $::env(HANDOFF_REVISION)
set final $::env(HANDOFF_FINAL)
set activity $::env(HANDOFF_ACTIVITY)

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc figure {text pattern path} {
  if {![regexp -line $pattern $text -> value]} { error "handoff: no '$pattern' in $path" }
  return $value
}

# first table value of each arc, by pin and timing type
proc first_values {path} {
  set file [open $path]
  set arcs {}
  set pin ""
  set type ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
      set type ""
      continue
    }
    if {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} continue
    if {$type ne "" && [regexp {^\s*values\("([-0-9.eE+]+)} $line -> value]} {
      if {![dict exists $arcs "$pin $type"]} { dict set arcs "$pin $type" $value }
      set type ""
    }
  }
  close $file
  return $arcs
}

switch $revision {
  base { set producer "the final stage of the flow (flow/finish.tcl)" }
  compact { set producer "the final stage of the flow (flow/finish.tcl) in the compact outline (OUTLINE=compact)" }
  compact_spares { set producer "the final stage of the flow (flow/finish.tcl) in the compact outline with spare islands (OUTLINE=compact SPARES=1)" }
  compact_eco1 - compact_eco2 { set producer "the metal-only ECO script (eco/[string range $revision 8 end].tcl with eco/eco_spares.tcl)" }
  default { set producer "the ECO script (eco/$revision.tcl)" }
}

# timing
set timing_rows {}
foreach mode {func shift} {
  foreach corner {slow fast} {
    set path $out/reports/timing_${mode}_$corner.rpt
    set text [read_text $path]
    set row [list $mode $corner]
    foreach check {setup hold} {
      lappend row [figure $text "^$check worst slack (\\S+)" $path]
      lappend row [figure $text "^$check total negative slack (\\S+)" $path]
      lappend row [figure $text "^$check failing endpoints (\\S+)" $path]
    }
    lappend timing_rows $row
  }
}

# congestion
set path $out/reports/congestion.rpt
set text [read_text $path]
set overflow [figure $text {^overflowing gcells (\d+)} $path]
set congestion_rows {}
set in_table 0
foreach line [split $text \n] {
  if {[regexp {GRT-0096} $line]} { set in_table 1 }
  if {$in_table && [regexp {^(M\d+|Total)\s+(\d+)\s+(\d+)\s+(\S+)\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> layer resource demand usage horizontal vertical total]} {
    if {$resource > 0} { lappend congestion_rows [list $layer $resource $demand $usage $total] }
  }
}
if {![llength $congestion_rows]} { error "handoff: no congestion table in $path" }
set wirelength [figure $text {Total wirelength: (\d+) um} $path]

# IR drop
set path $out/reports/ir_drop.rpt
set text [read_text $path]
set ir_rows {}
foreach net {VDD VSS} {
  if {![regexp -line "^$net (\\d+) feed points, worst drop (\\S+) mV, (\\S+) % of (\\S+) V, at (.*)$" $text -> points millivolts percent ir_supply place]} {
    error "handoff: no drop of $net in $path"
  }
  lappend ir_rows [list $net $points $millivolts $percent [string map {\\ {}} $place]]
}
set ir_power [figure $text {^power (.*)$} $path]

# timing models: the same arcs at both corners must differ
set slow_arcs [first_values $out/${design}_slow.lib]
set fast_arcs [first_values $out/${design}_fast.lib]
set model_rows {}
foreach type {rising_edge setup_rising hold_rising} {
  set key [lsearch -inline [dict keys $slow_arcs] "* $type"]
  if {$key eq "" || ![dict exists $fast_arcs $key]} { error "handoff: no $type arc in both timing models" }
  set slow [dict get $slow_arcs $key]
  set fast [dict get $fast_arcs $key]
  if {$slow == $fast} { error "handoff: the $type arc of [lindex $key 0] is $slow ps at both corners" }
  lappend model_rows [list [lindex $key 0] $type $slow $fast]
}

proc table {file header rows} {
  set widths {}
  foreach column [lindex $header 0] { lappend widths [string length $column] }
  foreach row [concat $header $rows] {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  puts $file $rule
  foreach row $header { puts $file [string trimright [join [lmap cell $row width $widths { format %-*s $width $cell }] "  "]] }
  puts $file $rule
  foreach row $rows { puts $file [string trimright [join [lmap cell $row width $widths { format %-*s $width $cell }] "  "]] }
  puts $file "$rule\n"
}

proc paragraph {file text} {
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne "" && [string length "$line $word"] > 95} {
      puts $file $line
      set line $word
    } else {
      set line [string trimleft "$line $word"]
    }
  }
  puts $file "$line\n"
}

proc listing {items} {
  if {[llength $items] < 2} { return [join $items] }
  return "[join [lrange $items 0 end-1] {, }] and [lindex $items end]"
}

set file [open $out/README w]
set title "Einbeck-LZP hand-off views, revision $revision"
puts $file "$title\n[string repeat = [string length $title]]\n"
paragraph $file "This folder holds the views of the $revision revision of Einbeck-LZP for chip integration,
  taken from its final layout in $final. The layout files are copies of what $producer wrote
  there. Every other view and report was written from that database by flow/handoff.mk, with
  one corner loaded in each session."

puts $file "Files\n-----\n"
set files [list \
  $design.odb "routed database" "copy of the final database" \
  $design.def "routed DEF" "copy of the final DEF" \
  $design.v "gate netlist, with fill and taps" "copy of the final netlist" \
  $design.gds "GDS, memory cells left empty" "copy, streamed by flow/stream_gds.py" \
  ${design}_slow.spef "parasitics, slow corner" "copy of the final SPEF" \
  ${design}_fast.spef "parasitics, fast corner" "copy of the final SPEF" \
  ${design}_func.sdc "constraints, functional mode" "copy of constraints/func.sdc" \
  ${design}_shift.sdc "constraints, scan shift mode" "copy of constraints/shift.sdc" \
  $design.lef "abstract with pins and obstructions" "flow/handoff_layout.tcl" \
  ${design}_slow.lib "timing model, slow corner, functional mode" "flow/handoff.tcl" \
  ${design}_fast.lib "timing model, fast corner, functional mode" "flow/handoff.tcl" \
  reports/timing_MODE_CORNER.rpt "setup and hold, with the worst paths" "flow/handoff_timing.tcl" \
  reports/congestion.rpt "global route usage and overflow" "flow/handoff_layout.tcl" \
  reports/ir_drop.rpt "static IR drop of VDD and VSS" "flow/handoff_ir.tcl" \
  logs/ "session logs, the models' SDC, feed points" "flow/handoff.mk" \
]
set rows {}
foreach {name content source} $files {
  set present [expr {[string match *MODE* $name] ? [llength [glob -nocomplain $out/reports/timing_*.rpt]] == 4 : [file exists $out/$name]}]
  if {!$present} { error "handoff: $out/$name is missing" }
  lappend rows [list $name $content $source]
}
table $file {{File Content "Written by"}} $rows

puts $file "Parasitics\n----------\n"
paragraph $file "The two SPEF files hold the same extraction. The platform's extraction rules contain a single
  model, so one set of RC rules serves the slow and the fast corner, and the corners differ in the
  cell libraries alone."

puts $file "Constraints and models\n----------------------\n"
paragraph $file "The SDC files source the sign-off helper (/opt/signoff/sdc.tcl). It picks the reference
  register of each port budget from the clock arrivals at the time the file is read, so every
  session here reads the SDC after the parasitics."
paragraph $file "The timing models were written from the functional SDC without its set_driving_cell line,
  because a driving cell on the clock port would count into every arc. Path exceptions with
  -through or -to are left out of the models, which can make them tighter than the block. The
  table gives the first table value of the same arcs at both corners, in ps."
table $file {{Pin Arc Slow Fast}} $model_rows

set path $out/logs/abstract.txt
set text [read_text $path]
set obstructions [figure $text {^obstructions (.*)$} $path]
set pin_counts [lmap {all layer count} [regexp -all -inline -line {^pins_on_(\S+) (\d+)$} $text] { string cat "$layer ($count)" }]
set straps [lmap {all name layer count} [regexp -all -inline -line {^straps_(\S+)_(\S+) (\d+)$} $text] { string cat "$count $name on $layer" }]
if {[llength $straps] == 0} { error "handoff: no straps lines in $path" }
paragraph $file "The abstract blocks the whole die on [listing $obstructions], the signal layers, where the
  block's wiring and lower grid lie. Its [figure $text {^pins (\d+)$} $path] pins lie on [listing [lsort $pin_counts]].
  M8 and M9 carry supply only and are not blocked: VDD and VSS are pins with every strap that the
  block's grid draws there ([listing $straps]), so the top joins the grid on M9 and keeps its
  own shapes there off the other net's straps. The LEF reader read the file back with the kit's
  technology LEF and found the same pins, obstructions and straps (logs/lef_check.log)."
set path $out/logs/top_check.log
set text [read_text $path]
set grid [regexp -all -inline -line {^handoff top check: origin on the pin tracks, (.*) um$} $text]
if {[llength $grid] != 8} { error "handoff: no origin grid of four orientations in $path" }
paragraph $file "The router reached the pins of two instances of the abstract in a scratch top:
  [figure $text {^handoff top check: (\d+ nets .* violations)$} $path] (logs/top_check.log). An
  instance keeps its pins on the top's tracks when its origin lies on this grid, with the
  platform's tracks in the top: [join [lmap {all note} $grid { set note }] {; }] um."

puts $file "Timing\n------\n"
paragraph $file "Each report times one mode at one corner from the final SPEF, with propagated clocks and the
  mode's derates and uncertainty. Slack and total negative slack are in ps."
table $file {{Mode Corner "Setup WNS" "Setup TNS" "Failing" "Hold WNS" "Hold TNS" "Failing"}} $timing_rows

puts $file "Congestion\n----------\n"
paragraph $file "The router takes a routed database as done, so the congestion comes from a global route of the
  final placement in a scratch session, with the drawn wires taken off there and the layer
  settings of the route stage. The report also gives the drawn wire length by layer."
paragraph $file "The global route leaves $overflow gcells overflowing, with $wirelength um of wire. Resource and
  demand count tracks over all gcells of a layer."
table $file {{Layer Resource Demand Usage Overflow}} $congestion_rows

puts $file "IR drop\n-------\n"
paragraph $file "The analysis is static, at the slow corner and its supply of $ir_supply V, with the rails fed at the points of
  flow/power_sources.toml on M9 and with M8 and M9 given the resistance of the extraction rules.
  Every net that no clock drives switches $activity times a clock period, and each memory draws its
  Liberty power at that activity plus its figure in power.macro_mw of the limits, as in
  sign-off. No workload activity is read, so the figures are an estimate. Power: $ir_power."
table $file {{Net "Feed points" "Worst drop (mV)" "Of supply (%)" "Worst place"}} $ir_rows
close $file
puts "handoff readme: $out/README"
