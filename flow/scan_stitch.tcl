# Scan chains by location after the first global placement: 16 chains of the clk domain
# and one of the pclk domain, from scan_in[i] to scan_out[i]. The core flops are cut into
# 16 horizontal stripes of equal count, and each chain runs east along the upper half of
# its stripe and back west along the lower half, so that it starts and ends near the
# west edge. SDFH has only QN, so the data invert at every stage of a chain.

set core_chains 16
set apb_chain 16

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} { error "scan: no port $name" }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# scan flops by clock domain
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] { get_name $clock }]
  if {$clocks eq "clk"} {
    lappend core_flops [list $inst {*}[inst_centre $inst]]
  } elseif {$clocks eq "pclk"} {
    lappend apb_flops [list $inst {*}[inst_centre $inst]]
  } else {
    error "scan: [$inst getName] is clocked by '$clocks'"
  }
}

# 16 stripes of equal count, ordered from south to north
set core_flops [lsort -integer -index 2 $core_flops]
set total [llength $core_flops]
set chains {}
for {set i 0} {$i < $core_chains} {incr i} {
  set first [expr {$i * $total / $core_chains}]
  set last [expr {($i + 1) * $total / $core_chains - 1}]
  lappend chains [lrange $core_flops $first $last]
}

proc serpentine {flops} {
  set flops [lsort -integer -index 2 $flops]
  set half [expr {[llength $flops] / 2}]
  set lower [lsort -integer -decreasing -index 1 [lrange $flops 0 [expr {$half - 1}]]]
  set upper [lsort -integer -index 1 [lrange $flops $half end]]
  lmap flop [concat $upper $lower] { lindex $flop 0 }
}

# the chain index follows the height of its scan_in pin on the west edge
set indices {}
for {set i 0} {$i < $core_chains} {incr i} {
  set pin [lindex [[$block findBTerm "scan_in\[$i\]"] getBPins] 0]
  lappend indices [list $i [[$pin getBBox] yMin]]
}
set indices [lmap entry [lsort -integer -index 1 $indices] { lindex $entry 0 }]

set ordered {}
foreach index $indices flops $chains {
  dict set ordered $index [serpentine $flops]
}
dict set ordered $apb_chain [serpentine $apb_flops]

# no chain may end on a synchronizer's first stage, whose output must feed only the
# second stage: the last other flop of the chain moves to its end
dict for {index flops} $ordered {
  if {![string match *stage1* [[lindex $flops end] getName]]} continue
  set k [expr {[llength $flops] - 2}]
  while {$k >= 0 && [string match *stage1* [[lindex $flops $k] getName]]} { incr k -1 }
  if {$k < 0} { error "scan: chain $index holds only first stages" }
  dict set ordered $index [concat [lreplace $flops $k $k] [list [lindex $flops $k]]]
}

# stitch: scan_in to the first SI, QN to the next SI, a buffer from the last QN to
# scan_out in place of the constant that the RTL drives there
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set order_file [open $build/global_place/scan_chains.tsv w]
puts $order_file "chain\tposition\tinstance\tclock"
dict for {index flops} $ordered {
  set source [port_net "scan_in\[$index\]"]
  set position 0
  foreach inst $flops {
    [$inst findITerm SI] connect $source
    set source [[$inst findITerm QN] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $source
    }
    puts $order_file "$index\t$position\t[$inst getName]\t[expr {$index == $apb_chain ? "pclk" : "clk"}]"
    incr position
  }

  set output [port_net "scan_out\[$index\]"]
  foreach term [$output getITerms] {
    if {![$term isOutputSignal]} continue
    set tie [$term getInst]
    $term disconnect
    set used 0
    foreach other [$tie getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
    }
    if {!$used} { odb::dbInst_destroy $tie }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $output
  lassign [inst_centre [lindex $flops end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "scan: chain %2d has %d flops" $index [llength $flops]]
}
close $order_file
