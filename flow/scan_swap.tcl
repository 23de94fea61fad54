# every functional flop becomes the mux-D scan flop of the same drive and threshold voltage.
# The reset synchronizer flops stay plain and out of the chains. Scan inputs are tied
# low until the chains are stitched after the first global placement.

set plain_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match DFFHQN* [[$inst getMaster] getName]]} continue
  if {[string match *u_core_rst* $name] || [string match *u_apb_rst* $name]} continue
  lappend plain_flops $inst
}

set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst $plain_flops {
  set name [$inst getName]
  set twin [$db findMaster [regsub {^DFFHQN} [[$inst getMaster] getName] SDFH]]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"
