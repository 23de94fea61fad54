# Metal-only changes on a layout with spare islands (flow/spares.tcl). Sourced by
# eco_start.tcl when ECO_SPARES is 1, it replaces the procedures that add and remove cells:
# the change's script stays as it is, and each of its gates is bound to the nearest free spare
# of its kind, or to a group of spares that makes the same function. No cell is added, removed,
# moved or resized, fill included; only the connections of existing cells change, and the
# wires of every net whose pins change are routed again.
#
# A spare is free while every input is on its island's low tie and its output drives nothing.
# A register of the change takes the nearest free spare flop of its neighbour's clock. The
# spare flops are in the scan chains from the start, so the chains stay as they are.
#
# Reports, in ECO_OUT/reports: bindings.tsv (each gate of the change, the spare that takes it
# and the distance from the place that its pins ask for), islands.tsv (spares of each kind left
# in each island) and masks.txt (written by eco/masks.py from the start's and the result's DEF).

set eco_requests {}
set eco_bindings {}
set eco_bound [dict create]
set eco_kept_cells {}
set eco_released {}

# bindings of the revision before, for the names of its gates and registers
if {[info exists ::env(ECO_BINDINGS_IN)] && $::env(ECO_BINDINGS_IN) ne ""} {
  set file [open $::env(ECO_BINDINGS_IN)]
  foreach line [lrange [split [string trimright [read $file] \n] \n] 1 end] {
    lassign [split $line \t] change gate kind part spare master distance output
    if {$output eq "yes"} { dict set eco_bound $gate $spare }
  }
  close $file
}

# the kind of a cell: its function without drive strength and threshold voltage
proc spare_kind {master_name} {
  regsub {x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $master_name "" kind
  return $kind
}

# groups of spares for kinds that the islands don't hold: each part is a kind, its pins and
# the nets they take, where A to E and Y are the gate's own pins and t, u, v are new nets. A
# kind with two groups takes the one whose spares are nearest to the gate's place.
set spare_equivalents {
  AND3 {{{AND2 A A B B Y t} {AND2 A t B C Y Y}}}
  AND4 {{{NAND2 A A B B Y t} {NAND2 A C B D Y u} {NOR2 A t B u Y Y}}
        {{AND2 A A B B Y t} {AND2 A C B D Y u} {AND2 A t B u Y Y}}}
  AND5 {{{NAND2 A A B B Y t} {NAND2 A C B D Y u} {NOR2 A t B u Y v} {AND2 A v B E Y Y}}
        {{AND2 A A B B Y t} {AND2 A C B D Y u} {AND2 A t B u Y v} {AND2 A v B E Y Y}}}
  OR3 {{{OR2 A A B B Y t} {OR2 A t B C Y Y}}}
  OR4 {{{NOR2 A A B B Y t} {NOR2 A C B D Y u} {NAND2 A t B u Y Y}}
       {{OR2 A A B B Y t} {OR2 A C B D Y u} {OR2 A t B u Y Y}}}
}

# The summed distance from a point to the nearest free spares that a group of parts needs, and
# those spares. Spares that earlier gates' groups counted on are passed over, so that a run of
# like gates spreads over both groups.
proc spare_group_cost {group x y} {
  global spare_reserved
  set need [dict create]
  foreach part $group { dict incr need [lindex $part 0] }
  set cost 0
  set taken {}
  dict for {kind count} $need {
    set found {}
    foreach inst [spare_cells] {
      if {[spare_kind [[$inst getMaster] getName]] ne $kind || ![spare_is_free $inst]} continue
      if {[dict exists $spare_reserved [$inst getName]]} continue
      lassign [spare_centre $inst] sx sy
      lappend found [list [expr {abs($sx - $x) + abs($sy - $y)}] [$inst getName]]
    }
    if {[llength $found] < $count} { return [list 1e18 {}] }
    foreach entry [lrange [lsort -integer -index 0 $found] 0 [expr {$count - 1}]] {
      set cost [expr {$cost + [lindex $entry 0]}]
      lappend taken [lindex $entry 1]
    }
  }
  return [list $cost $taken]
}
set spare_reserved [dict create]

# the cells of the start by kind, and whether each is a spare that is still free
proc spare_is_free {inst} {
  set name [$inst getName]
  if {![regexp {^(spare_[0-9]+)_} $name -> island]} { return 0 }
  if {[string match *tie* $name]} { return 0 }
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set net [$term getNet]
    set pin [[$term getMTerm] getName]
    if {[$term isOutputSignal]} {
      if {[string match SDFH* [[$inst getMaster] getName]]} continue
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} { return 0 }
    } elseif {[string match SDFH* [[$inst getMaster] getName]] && $pin ne "D"} {
      continue
    } elseif {$net eq "NULL" || [$net getName] ne "${island}_tie_lo"} {
      return 0
    }
  }
  return 1
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# every cell of the islands, ties included
proc spare_cells {} {
  global spare_cell_list
  if {![info exists spare_cell_list]} {
    set spare_cell_list {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match spare_* [$inst getName]]} { lappend spare_cell_list $inst }
    }
  }
  return $spare_cell_list
}

# the nearest free spare of a kind (and, for a flop, of a clock) to a point, or an error
proc spare_nearest {kind x y {clock ""}} {
  set best ""
  set best_distance 0
  foreach inst [spare_cells] {
    if {[spare_kind [[$inst getMaster] getName]] ne $kind} continue
    if {![spare_is_free $inst]} continue
    if {$clock ne ""} {
      set clocks [lmap c [get_property [get_pins [$inst getName]/CLK] clocks] { get_name $c }]
      if {$clocks ne $clock} continue
    }
    lassign [spare_centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "eco: no free spare of kind $kind[expr {$clock ne "" ? " on $clock" : ""}] is left" }
  return [list $best $best_distance]
}

# moves a pin of a spare from its tie to a net; the island's tie net is routed again
proc spare_connect {inst pin net} {
  global eco_touched
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} { error "eco: [[$inst getMaster] getName] has no pin $pin" }
  set old [$term getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    if {$old ni $eco_touched} { lappend eco_touched $old }
  }
  $net setDoNotTouch 0
  $term disconnect
  $term connect $net
  foreach tie [list $old $net] {
    if {$tie ne "NULL" && [string match spare_*_tie_* [$tie getName]]} { $tie setDoNotTouch 1 }
  }
  if {$net ni $eco_touched} { lappend eco_touched $net }
}

proc spare_bind {inst change gate kind part distance output connections} {
  global eco_bindings
  $inst setDoNotTouch 0
  foreach {pin net} $connections { spare_connect $inst $pin $net }
  lappend eco_bindings [list $change $gate $kind $part [$inst getName] [[$inst getMaster] getName] \
    [format %.2f [in_microns $distance]] $output]
}

# A gate of the change: recorded here, bound once the whole change is known
proc eco_cell {master_name name connections} {
  global eco_name eco_requests eco_touched
  foreach {pin net} $connections {
    if {$net ni $eco_touched} { lappend eco_touched $net }
  }
  lappend eco_requests [list ${eco_name}_$name [spare_kind $master_name] $connections]
  return ${eco_name}_$name
}

# A register of the change: the nearest free spare flop on the neighbour's clock takes it now,
# since the change reads its output at once. It keeps its place in the scan chain.
proc eco_register {name neighbour {label ""} {data ""}} {
  global eco_bound eco_name
  if {$label eq ""} { set label $name }
  set next_to [eco_inst $neighbour]
  set clock [lmap c [get_property [get_pins [$next_to getName]/CLK] clocks] { get_name $c }]
  lassign [spare_centre $next_to] x y
  lassign [spare_nearest SDFH $x $y $clock] spare distance
  if {$data eq ""} { set data [eco_net ${label}_d] }
  spare_bind $spare $eco_name $name SDFH 0 $distance yes [list D $data]
  dict set eco_bound $name [$spare getName]
  # The spare keeps its name, since the start's cells keep theirs. Its output, the register's
  # complement, takes the register's name with _n, by which the sign-off's settings know it.
  set state [[$spare findITerm QN] getNet]
  set state_name [regsub {\$_[A-Z0-9_]+$} $name {}]_n
  if {[[ord::get_db_block] findNet $state_name] ne "NULL"} { error "eco: a net is named $state_name already" }
  $state rename $state_name
  return [list $data $state]
}

# a cell of the start that drives nothing now stays in place; a spare that a revision before
# had bound goes back to its island's low tie
proc eco_remove {inst} {
  global eco_touched eco_kept_cells eco_bound
  set name [$inst getName]
  if {![regexp {^(spare_[0-9]+)_} $name -> island]} {
    puts "eco: keeping $name in place, it drives nothing now"
    lappend eco_kept_cells $name
    return
  }
  set low [[ord::get_db_block] findNet ${island}_tie_lo]
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set net [$term getNet]
    if {$net eq "NULL"} continue
    if {$net ni $eco_touched} { lappend eco_touched $net }
    if {[$term isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { error "eco: $name still drives [$net getName]" }
      $term disconnect
      set eco_touched [lsearch -all -inline -not -exact $eco_touched $net]
      odb::dbNet_destroy $net
    } else {
      spare_connect $inst [[$term getMTerm] getName] $low
    }
  }
  dict for {gate spare} $eco_bound {
    if {$spare eq $name} {
      dict unset eco_bound $gate
      lappend ::eco_released $gate
    }
  }
  $inst setDoNotTouch 1
  puts "eco: $name returns to the spares of $island"
}

# a cell of the start, or the spare that took a register or gate of this revision or the one
# before
proc eco_inst {name} {
  global eco_bound
  set inst [[ord::get_db_block] findInst $name]
  if {$inst ne "NULL"} { return $inst }
  if {[dict exists $eco_bound $name]} {
    return [[ord::get_db_block] findInst [dict get $eco_bound $name]]
  }
  error "eco: no instance $name in the start"
}

# the place that a gate's pins ask for: the centre of the other pins on its nets, from the cells
# of the start and the places found so far for the other gates
proc spare_target {connections places self} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach {pin net} $connections {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 16} continue
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[string match spare_* [$inst getName]] && [spare_is_free $inst]} continue
      lassign [spare_centre $inst] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    dict for {other place} $places {
      if {$other eq $self} continue
      lassign $place x y nets
      if {$net in $nets} {
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {$count == 0} { return {} }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# Binds every recorded gate: ties join the nearest island's tie net, kinds that the islands
# hold take one spare, and the rest a group of spares from spare_equivalents.
proc spare_bind_all {} {
  global eco_requests spare_equivalents eco_name eco_touched
  set block [ord::get_db_block]
  # split each gate into parts of kinds that the islands hold
  set parts {}
  foreach request $eco_requests {
    lassign $request gate kind connections
    if {$kind in {TIELO TIEHI}} {
      lappend parts [list $gate $kind 0 $connections yes]
    } elseif {[dict exists $spare_equivalents $kind]} {
      set groups [dict get $spare_equivalents $kind]
      set group [lindex $groups 0]
      set place [spare_target $connections {} $gate]
      if {[llength $groups] > 1 && $place ne ""} {
        set best_cost 1e18
        set best_taken {}
        foreach candidate $groups {
          lassign [spare_group_cost $candidate {*}$place] cost taken
          if {$cost < $best_cost} { set best_cost $cost; set group $candidate; set best_taken $taken }
        }
        foreach name $best_taken { dict set ::spare_reserved $name 1 }
      }
      set index 0
      set count [llength $group]
      foreach part $group {
        set part_kind [lindex $part 0]
        set part_pins {}
        foreach {pin source} [lrange $part 1 end] {
          if {$source in {t u v}} {
            set key ${gate}_$source
            if {![info exists part_nets($key)]} { set part_nets($key) [eco_net [string range ${gate}_$source [string length ${eco_name}_] end]] }
            lappend part_pins $pin $part_nets($key)
          } else {
            set position [lsearch -exact $connections $source]
            if {$position < 0 || $position % 2} { error "eco: $gate has no pin $source" }
            lappend part_pins $pin [lindex $connections [expr {$position + 1}]]
          }
        }
        lappend parts [list $gate $part_kind $index $part_pins [expr {$index == $count - 1 ? "yes" : "no"}]]
        incr index
      }
    } else {
      lappend parts [list $gate $kind 0 $connections yes]
    }
  }

  # places for every part from the pins of the start, in four passes
  set places [dict create]
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach part $parts {
      lassign $part gate kind index connections
      set key $gate/$index
      set target [spare_target $connections $places $key]
      if {$target eq ""} continue
      set nets {}
      foreach {pin net} $connections { lappend nets $net }
      dict set places $key [list {*}$target $nets]
    }
  }

  # Parts in series with the start's logic are bound first, so that they take the nearest
  # spares: a part is in series if its output reaches a pin of the start other than a flop's
  # D or scan input, directly or through other parts. The registered parts follow.
  set readers [dict create]
  foreach part $parts {
    lassign $part gate kind index connections
    foreach {pin net} $connections {
      if {$pin ne "Y"} { dict lappend readers $net $gate/$index }
    }
  }
  set series [dict create]
  foreach part $parts {
    lassign $part gate kind index connections
    set output [lindex $connections [expr {[lsearch -exact $connections Y] + 1}]]
    if {$kind in {TIELO TIEHI} || [lsearch -exact $connections Y] < 0} continue
    foreach term [$output getITerms] {
      if {[$term isOutputSignal]} continue
      set master [[[$term getInst] getMaster] getName]
      if {[string match SDFH* $master] && [[$term getMTerm] getName] in {D SI}} continue
      dict set series $gate/$index 1
    }
  }
  for {set pass 0} {$pass < [llength $parts]} {incr pass} {
    set grew 0
    foreach part $parts {
      lassign $part gate kind index connections
      if {[dict exists $series $gate/$index]} continue
      set position [lsearch -exact $connections Y]
      if {$position < 0} continue
      set output [lindex $connections [expr {$position + 1}]]
      if {![dict exists $readers $output]} continue
      foreach reader [dict get $readers $output] {
        if {[dict exists $series $reader]} { dict set series $gate/$index 1; set grew 1; break }
      }
    }
    if {!$grew} break
  }
  set ordered {}
  foreach part $parts {
    lassign $part gate kind index
    if {[dict exists $series $gate/$index]} { lappend ordered $part }
  }
  foreach part $parts {
    lassign $part gate kind index
    if {![dict exists $series $gate/$index]} { lappend ordered $part }
  }
  puts "eco: [dict size $series] of [llength $parts] parts in series with the start's logic are bound first"

  # each part's place is found again just before it is bound, from the spares already taken
  foreach part $ordered {
    lassign $part gate kind index connections output
    set key $gate/$index
    set target [spare_target $connections $places $key]
    if {$target eq ""} { error "eco: $gate reaches no placed pin" }
    lassign $target x y
    if {$kind in {TIELO TIEHI}} {
      spare_tie $gate $kind $x $y $connections
      continue
    }
    lassign [spare_nearest $kind $x $y] spare distance
    spare_bind $spare $eco_name $gate $kind $index $distance $output $connections
    # the part now stands at its spare; the spare's pins count from here on, not its place
    dict unset places $key
    if {$output eq "yes"} { dict set ::eco_bound $gate [$spare getName] }
  }
}

# a constant of the change: its loads join the tie net of the nearest island
proc spare_tie {gate kind x y connections} {
  global eco_bindings eco_touched eco_name
  set block [ord::get_db_block]
  set suffix [expr {$kind eq "TIELO" ? "tie_lo" : "tie_hi"}]
  set best ""
  foreach inst [spare_cells] {
    if {![string match "spare_*_[string tolower $kind]*" [$inst getName]]} continue
    lassign [spare_centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} { set best $inst; set best_distance $distance }
  }
  if {$best eq ""} { error "eco: no island tie for $gate" }
  regexp {^(spare_[0-9]+)_} [$best getName] -> island
  set tie_net [$block findNet ${island}_$suffix]
  lassign $connections pin net
  $tie_net setDoNotTouch 0
  foreach term [$net getITerms] {
    $term disconnect
    $term connect $tie_net
  }
  $tie_net setDoNotTouch 1
  set eco_touched [lsearch -all -inline -not -exact $eco_touched $net]
  odb::dbNet_destroy $net
  if {$tie_net ni $eco_touched} { lappend eco_touched $tie_net }
  lappend eco_bindings [list $eco_name $gate $kind 0 [$best getName] [[$best getMaster] getName] [format %.2f [in_microns $best_distance]] yes]
}

# Binds the change, routes the touched nets again on the start's other wires, and writes the
# result with its reports. Nothing is placed and no fill is inserted or removed.
proc spare_finish {} {
  global eco_out eco_touched eco_bindings start_places eco_kept_cells design platform
  set block [ord::get_db_block]
  spare_bind_all

  set file [open $eco_out/reports/bindings.tsv w]
  puts $file "change\tgate\tkind\tpart\tspare\tcell\tdistance_um\toutput"
  # the bindings of the revision before come first, so that this file holds every binding
  if {[info exists ::env(ECO_BINDINGS_IN)] && $::env(ECO_BINDINGS_IN) ne ""} {
    set old [open $::env(ECO_BINDINGS_IN)]
    foreach line [lrange [split [string trimright [read $old] \n] \n] 1 end] {
      # a gate that this revision took out, whose spare went back to its island, is left out
      if {[lindex [split $line \t] 1] in $::eco_released} continue
      puts $file $line
    }
    close $old
  }
  foreach binding $eco_bindings { puts $file [join $binding \t] }
  close $file

  foreach net $eco_touched {
    if {[catch {$net getName}]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
  foreach corner {slow fast} {
    puts [format "eco: global routes, %s corner, setup %.1f ps, hold %.1f ps" $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  set violations [route_until_clean $eco_out/reports/route_drc.rpt eco]
  if {$violations > 0} { error "eco: the router left $violations violations, see $eco_out/reports/route_drc.rpt" }
  global_connect

  write_db $eco_out/$design.odb
  write_def $eco_out/$design.def
  write_verilog $eco_out/$design.v
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $eco_out/$design.spef
  read_spef $eco_out/$design.spef
  # the spare flops are in the chains from the start, so the chains stay as they are
  file copy -force $::env(ECO_CHAINS_IN) $eco_out/scan_chains.tsv

  # spares left in each island, by kind
  set left [dict create]
  set kinds {}
  foreach inst [spare_cells] {
    if {![regexp {^(spare_[0-9]+)_} [$inst getName] -> island]} continue
    set kind [spare_kind [[$inst getMaster] getName]]
    if {$kind in {TIELO TIEHI}} continue
    if {$kind ni $kinds} { lappend kinds $kind }
    dict incr left "$island $kind" [spare_is_free $inst]
    dict incr left "$island total" 0
  }
  # each island's unit: the one that most of the 50 nearest cells of a unit belong to
  set unit_cells {}
  foreach inst [$block getInsts] {
    if {![regexp {^(u_[a-z_]+)[./]} [$inst getName] -> unit]} continue
    lassign [$inst getLocation] x y
    lappend unit_cells [list $unit $x $y]
  }
  set file [open $eco_out/reports/islands.tsv w]
  puts $file "island\tunit\tclock\tx_um\ty_um\t[join $kinds \t]"
  set islands [lsort -unique [lmap key [dict keys $left] { lindex $key 0 }]]
  foreach island $islands {
    lassign [[$block findInst ${island}_tielox1] getLocation] x y
    set near {}
    foreach entry $unit_cells {
      lassign $entry unit ux uy
      lappend near [list [expr {abs($ux - $x) + abs($uy - $y)}] $unit]
    }
    set votes [dict create]
    foreach entry [lrange [lsort -integer -index 0 $near] 0 49] { dict incr votes [lindex $entry 1] }
    set unit [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
    set flop [$block findInst ${island}_sdfhx1_0]
    set clock used
    if {$flop ne "NULL"} { set clock [lmap c [get_property [get_pins [$flop getName]/CLK] clocks] { get_name $c }] }
    set row [list $island $unit $clock [format %.2f [in_microns $x]] [format %.2f [in_microns $y]]]
    foreach kind $kinds { lappend row [expr {[dict exists $left "$island $kind"] ? [dict get $left "$island $kind"] : 0}] }
    puts $file [join $row \t]
  }
  close $file

  # what the change did to the start: every cell, fill included, in place and of its size
  set added 0
  set moved 0
  set resized 0
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $start_places $name]} {
      incr added
      continue
    }
    lassign [dict get $start_places $name] location master orient
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} { incr moved }
    if {$master ne [[$inst getMaster] getName]} { incr resized }
  }
  set removed 0
  foreach name [dict keys $start_places] {
    if {![dict exists $present $name]} { incr removed }
  }
  set report [open $eco_out/reports/eco.txt w]
  puts $report "cells_added $added"
  puts $report "cells_removed $removed"
  puts $report "cells_moved $moved"
  puts $report "cells_resized $resized"
  puts $report "spare_bindings [llength $eco_bindings]"
  puts $report "start_cells_left_unused [llength $eco_kept_cells]"
  puts $report "router_violations $violations"
  foreach corner {slow fast} {
    puts $report [format "%s_setup_wns_ps %.1f" $corner [worst_slack -max -corner $corner]]
    puts $report [format "%s_hold_wns_ps %.1f" $corner [worst_slack -min -corner $corner]]
  }
  close $report
  puts "eco: [join [split [string trim [exec cat $eco_out/reports/eco.txt]] \n] {, }]"
  if {$added || $removed || $moved || $resized} { error "eco: a metal-only change altered the cells of the start" }
}
