source [file join [file dirname [info script]] eco_start.tcl]

# the pin inside every lzp_min_node that reads tie_take_a
lassign [eco_port_reader lzp_min_node tie_take_a] tie_inst tie_pin
puts "eco: tie_take_a enters lzp_min_node at $tie_inst/$tie_pin"
proc tie_term {node} {
  global tie_inst tie_pin
  return [[eco_inst "$node/$tie_inst"] findITerm $tie_pin]
}

# a >= b for two 8-bit registers, from the complements on their QN pins. a >= b holds when
# ~b >= ~a, that is when ~b + a + 1 carries out, so each bit takes ~b as it is and a through
# an inverter.
proc at_least {name a_register b_register} {
  set carry ""
  for {set bit 0} {$bit < 8} {incr bit} {
    set a_complement [eco_state_complement "$a_register\\\[$bit\\\]\$_DFF_P_"]
    set b_complement [eco_state_complement "$b_register\\\[$bit\\\]\$_DFF_P_"]
    set a_true [eco_net ${name}_a$bit]
    eco_cell INVx1_ASAP7_75t_L ${name}_inv$bit [list A $a_complement Y $a_true]
    set next [eco_net ${name}_carry[expr {$bit + 1}]]
    if {$bit == 0} {
      eco_cell OR2x2_ASAP7_75t_L ${name}_carry1 [list A $b_complement B $a_true Y $next]
    } else {
      eco_cell MAJx2_ASAP7_75t_L ${name}_carry[expr {$bit + 1}] [list A $b_complement B $a_true C $carry Y $next]
    }
    set carry $next
  }
  return $carry
}

# tie-break pins whose tie cells serve nothing else afterwards are removed with them
set old_ties {}
proc drive_tie {node net} {
  global old_ties
  set term [tie_term $node]
  set old [$term getNet]
  foreach other [$old getITerms] {
    if {[$other isOutputSignal] && [string match TIEHI* [[[$other getInst] getMaster] getName]]} {
      lappend old_ties [$other getInst]
    }
  }
  eco_reconnect $term $net
}

# the two leaf nodes and the root take the longer match on equal cost
drive_tie {u_dp.g_min\[0\].u_min} [at_least leaf0 {u_dp.e2_len_m3\[0\]} {u_dp.e2_len_m3\[1\]}]
drive_tie {u_dp.g_min\[1\].u_min} [at_least leaf1 {u_dp.e2_len_m3\[2\]} {u_dp.e2_len_m3\[3\]}]
drive_tie u_dp.u_min_root [at_least root u_dp.e3_a_len_m3 u_dp.e3_b_len_m3]

# a match wins over the literal on equal cost
foreach node {u_dp.u_literal_a u_dp.u_literal_b} side {a b} {
  set low [eco_net literal_${side}_tie]
  eco_cell TIELOx1_ASAP7_75t_L literal_${side}_tie [list L $low]
  drive_tie $node $low
}

foreach inst [lsort -unique $old_ties] {
  if {[llength [[[$inst findITerm H] getNet] getITerms]] == 1} { eco_remove $inst }
}

# REVISION reads 1: prdata[0] also takes a read of address 0x00c. The D input of pready_q
# is the response of the access, gated by the APB reset, and QN of pwrite_q is high for a read.
set address {}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend address [eco_state_complement "u_apb.paddr_q\\\[$bit\\\]\$_DFF_P_"]
}
set low_bits [eco_net revision_low_bits]
eco_cell AND5x1_ASAP7_75t_L revision_low_bits [list A [lindex $address 0] B [lindex $address 1] C [lindex $address 4] D [lindex $address 5] E [lindex $address 6] Y $low_bits]
set high_bits [eco_net revision_high_bits]
eco_cell AND5x1_ASAP7_75t_L revision_high_bits [list A [lindex $address 7] B [lindex $address 8] C [lindex $address 9] D [lindex $address 10] E [lindex $address 11] Y $high_bits]
set set_bits [eco_net revision_set_bits]
eco_cell NOR2x1_ASAP7_75t_L revision_set_bits [list A [lindex $address 2] B [lindex $address 3] Y $set_bits]
set response [[[eco_inst {u_apb.pready_q$_SDFF_PP0_}] findITerm D] getNet]
set reading [eco_state_complement {u_apb.pwrite_q$_DFF_P_}]
set revision_read [eco_net revision_read]
eco_cell AND5x1_ASAP7_75t_L revision_read [list A $low_bits B $high_bits C $set_bits D $reading E $response Y $revision_read]
set data_term [[eco_inst {u_apb.prdata\[0\]$_SDFF_PP0_}] findITerm D]
set data [$data_term getNet]
set data_next [eco_net revision_data]
eco_cell OR2x2_ASAP7_75t_L revision_data [list A $data B $revision_read Y $data_next]
eco_reconnect $data_term $data_next

puts "eco: [llength $eco_cells] cells added by the edits"
source [file join [file dirname [info script]] eco_finish.tcl]
