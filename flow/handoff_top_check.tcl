# A scratch top that places the abstract twice, facing across a channel (MY on the left, R0 on
# the right), and routes nets from top pins and between the instances into pins on every edge
# that has pins. Each instance origin is shifted onto the pins' tracks first, and the shift that
# each orientation needs is printed, since the top must place the block on that grid.
set design einbeck_lzp
set work $::env(HANDOFF_TOP_WORK)
set platform $::env(PLATFORM_DIR)
file mkdir $work
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(HANDOFF_LEF)

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} { error "handoff: no macro $design in $::env(HANDOFF_LEF)" }
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
set margin [expr {20 * $dbu}]
set channel [expr {20 * $dbu}]
set die_width [expr {2 * $margin + 2 * $width + $channel}]
set die_height [expr {2 * $margin + $height}]

# nets: one top pin to a north and a south pin of each instance, one clock pin to both, and the
# APB read data of each instance into the other's address
set nets {
  north_0 {{u0 cand_data[0]}}
  north_1 {{u1 cand_data[0]}}
  south_0 {{u0 tok_valid}}
  south_1 {{u1 tok_valid}}
  clock {{u0 clk} {u1 clk}}
  cross_0 {{u0 prdata[0]} {u1 paddr[0]}}
  cross_1 {{u1 prdata[0]} {u0 paddr[0]}}
}
set top_pins {north_0 north_1 south_0 south_1 clock}

set def [open $work/top.def w]
puts $def "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN top ;"
puts $def "UNITS DISTANCE MICRONS $dbu ;\nDIEAREA ( 0 0 ) ( $die_width $die_height ) ;"
puts $def "COMPONENTS 2 ;"
puts $def "- u0 $design + PLACED ( $margin $margin ) N ;"
puts $def "- u1 $design + PLACED ( [expr {$margin + $width + $channel}] $margin ) N ;"
puts $def "END COMPONENTS\nPINS [llength $top_pins] ;"
foreach pin $top_pins { puts $def "- $pin + NET $pin + DIRECTION INPUT + USE SIGNAL ;" }
puts $def "END PINS\nNETS [expr {[llength $nets] / 2}] ;"
foreach {net terms} $nets {
  set line "- $net"
  if {$net in $top_pins} { append line " ( PIN $net )" }
  foreach term $terms { append line " ( [lindex $term 0] [lindex $term 1] )" }
  puts $def "$line ;"
}
puts $def "END NETS\nEND DESIGN"
close $def
read_def $work/top.def
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# track grid of a layer across its preferred direction: origin and step
proc track_grid {block tech layer} {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  if {[[$tech findLayer $layer] getDirection] eq "VERTICAL"} {
    return [lrange [$grid getGridPatternX 0] 0 2]
  }
  return [lrange [$grid getGridPatternY 0] 0 2]
}

# offset of every pin centre of an instance from the tracks of its layer, by direction; the
# pins of one direction must share one offset
proc track_offsets {inst block tech} {
  set offsets {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        lassign [track_grid $block $tech [$layer getName]] origin count step
        set box [$iterm getBBox]
        if {[$layer getDirection] eq "VERTICAL"} {
          set axis x
          set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        } else {
          set axis y
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set offset [expr {($centre - $origin) % $step}]
        if {[dict exists $offsets $axis] && [lindex [dict get $offsets $axis] 0] != $offset} {
          error "handoff: pin [$mterm getName] is off the common track offset of its direction"
        }
        dict set offsets $axis [list $offset $step]
      }
    }
  }
  return $offsets
}

# origin of an instance moved up and right onto its pins' tracks
proc align {inst block tech} {
  set offsets [track_offsets $inst $block $tech]
  lassign [$inst getLocation] x y
  foreach axis {x y} {
    if {![dict exists $offsets $axis]} continue
    lassign [dict get $offsets $axis] offset step
    set shift [expr {($step - $offset) % $step}]
    if {$axis eq "x"} { incr x $shift } else { incr y $shift }
  }
  $inst setLocation $x $y
  if {[dict size [track_offsets $inst $block $tech]] > 0} {
    dict for {axis entry} [track_offsets $inst $block $tech] {
      if {[lindex $entry 0] != 0} { error "handoff: [$inst getName] still off its tracks in $axis" }
    }
  }
  return [list $x $y]
}

# the origin grid that each orientation needs
set u0 [$block findInst u0]
set grid_notes {}
foreach orient {R0 MY MX R180} {
  $u0 setOrient $orient
  $u0 setLocation $margin $margin
  lassign [align $u0 $block $tech] x y
  lassign [track_grid $block $tech M5] origin count step_x
  lassign [track_grid $block $tech M4] origin count step_y
  lappend grid_notes "$orient x mod [expr {double($step_x) / $dbu}] = [expr {double($x % $step_x) / $dbu}], y mod [expr {double($step_y) / $dbu}] = [expr {double($y % $step_y) / $dbu}]"
}

# the pair facing across the channel
$u0 setOrient MY
$u0 setLocation $margin $margin
align $u0 $block $tech
set u1 [$block findInst u1]
$u1 setOrient R0
align $u1 $block $tech
foreach inst [list $u0 $u1] { $inst setPlacementStatus FIRM }

# top pins on the tracks over their instance pins, the clock pin under the channel
proc term_centre {block inst_name pin} {
  set box [[[$block findInst $inst_name] findITerm $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
lassign [track_grid $block $tech M5] origin count step
set clock_x [expr {$margin + $width + $channel / 2}]
set clock_x [expr {$clock_x - ($clock_x - $origin) % $step}]
set pin_places [list \
  north_0 [lindex [term_centre $block u0 cand_data\[0\]] 0] $die_height \
  north_1 [lindex [term_centre $block u1 cand_data\[0\]] 0] $die_height \
  south_0 [lindex [term_centre $block u0 tok_valid] 0] 0 \
  south_1 [lindex [term_centre $block u1 tok_valid] 0] 0 \
  clock $clock_x 0]
foreach {pin x y} $pin_places {
  set y [expr {$y == 0 ? 0.1 : double($y) / $dbu - 0.1}]
  place_pin -pin_name $pin -layer M5 -location [list [expr {double($x) / $dbu}] $y] -pin_size {0.024 0.2}
}

set_routing_layers -signal M2-M7
global_route -congestion_report_file $work/congestion.rpt
set drc_report $work/drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
set unrouted {}
foreach {net terms} $nets {
  if {[[$block findNet $net] getWire] eq "NULL"} { lappend unrouted $net }
}
write_def $work/top_routed.def
foreach note $grid_notes { puts "handoff top check: origin on the pin tracks, $note um" }
if {[llength $unrouted] > 0} { error "handoff: top check left [join $unrouted { }] unrouted" }
if {$violations > 0} { error "handoff: top check routed with $violations violations ($drc_report)" }
puts "handoff top check: [expr {[llength $nets] / 2}] nets into pins on the north, south and west edges of an MY and an R0 instance, routed with 0 violations"
