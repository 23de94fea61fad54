# Reads the hand-off abstract back with the kit's technology LEF alone, as the top reads it, and
# compares what the reader built with the summary that flow/handoff_layout.tcl wrote: the pin
# count, the blocked layers and the supply straps by layer.
set design einbeck_lzp
set lef $::env(HANDOFF_LEF)
set summary_path $::env(HANDOFF_ABSTRACT)
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef -library $lef

set file [open $summary_path]
set summary [read $file]
close $file
if {![regexp -line {^obstructions (.*)$} $summary -> expected_blocked]} { error "handoff: no obstructions line in $summary_path" }
if {![regexp -line {^pins (\d+)$} $summary -> expected_pins]} { error "handoff: no pins line in $summary_path" }
set expected_straps [regexp -all -inline -line {^straps_(\S+)_(\S+) (\d+)$} $summary]
if {[llength $expected_straps] == 0} { error "handoff: no straps lines in $summary_path" }

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} { error "handoff: $lef defines no macro $design" }
set pins [llength [$master getMTerms]]
if {$pins != $expected_pins} { error "handoff: $lef reads back with $pins pins, the block has $expected_pins" }
set blocked {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer ni $blocked} { lappend blocked $layer }
}
if {[lsort $blocked] ne [lsort $expected_blocked]} { error "handoff: $lef reads back blocked on $blocked, not $expected_blocked" }
foreach {all name layer count} $expected_straps {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} { error "handoff: $lef reads back without pin $name" }
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq $layer} { incr shapes }
    }
  }
  if {$shapes != $count} { error "handoff: $lef reads back with $shapes $name shapes on $layer, the grid has $count" }
}
puts "handoff lef read back: $pins pins, blocked on [join [lsort $blocked] { }], [expr {[llength $expected_straps] / 4}] supply layers by net as drawn"
