source [file join [file dirname [info script]] eco_start.tcl]

# the pin inside every lzp_min_node that reads tie_take_a
lassign [eco_port_reader lzp_min_node tie_take_a] tie_inst tie_pin
puts "eco: tie_take_a enters lzp_min_node at $tie_inst/$tie_pin"
proc tie_term {node} {
  global tie_inst tie_pin
  return [[eco_inst "$node/$tie_inst"] findITerm $tie_pin]
}

# the true bits of an 8-bit length register, through inverters on its QN pins
proc true_bits {name register} {
  set bits {}
  for {set bit 0} {$bit < 8} {incr bit} {
    set complement [eco_state_complement "$register\\\[$bit\\\]\$_DFF_P_"]
    set true [eco_net ${name}_a$bit]
    eco_cell INVx1_ASAP7_75t_L ${name}_inv$bit [list A $complement Y $true]
    lappend bits $true
  }
  return $bits
}

# a >= b, from the true bits of a and the QN pins of register b. a >= b holds when ~b >= ~a,
# that is when ~b + a + 1 carries out.
proc at_least {name a_bits b_register} {
  set carry ""
  for {set bit 0} {$bit < 8} {incr bit} {
    set b_complement [eco_state_complement "$b_register\\\[$bit\\\]\$_DFF_P_"]
    set next [eco_net ${name}_carry[expr {$bit + 1}]]
    if {$bit == 0} {
      eco_cell OR2x2_ASAP7_75t_L ${name}_carry1 [list A $b_complement B [lindex $a_bits 0] Y $next]
    } else {
      eco_cell MAJx2_ASAP7_75t_L ${name}_carry[expr {$bit + 1}] [list A $b_complement B [lindex $a_bits $bit] C $carry Y $next]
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

# The compares for the ties in E2 are formed from the lengths that E1 holds and registered, each
# flop on the clock leaf and in the chain of a length register of E2, a different bit for each
# pair so that no two new flops follow one register. A compare in E2 itself would sit in series
# before its node.
proc registered_at_least {a b a_bits} {
  set name "u_dp.e2_len_at_least\\\[$a\\\]\\\[$b\\\]\$_DFF_P_"
  set compare [at_least pair$a$b $a_bits "u_dp.e1_len_m3\\\[$b\\\]"]
  set bit [expr {$b - $a - 1}]
  lassign [eco_register $name "u_dp.e2_len_m3\\\[$a\\\]\\\[$bit\\\]\$_DFF_P_" pair${a}${b}_at_least $compare] data complement
  set tie [eco_net pair${a}${b}_tie]
  eco_cell INVx1_ASAP7_75t_L pair${a}${b}_tie [list A $complement Y $tie]
  return $tie
}

set true0 [true_bits length0 "u_dp.e1_len_m3\\\[0\\\]"]
set true1 [true_bits length1 "u_dp.e1_len_m3\\\[1\\\]"]
set true2 [true_bits length2 "u_dp.e1_len_m3\\\[2\\\]"]
set true4 [true_bits length4 "u_dp.e1_len_m3\\\[4\\\]"]

# the leaf nodes compare the lengths of their two candidates
drive_tie {u_dp.g_min\[0\].u_min} [registered_at_least 0 1 $true0]
drive_tie {u_dp.g_min\[1\].u_min} [registered_at_least 2 3 $true2]
drive_tie {u_dp.g_min\[2\].u_min} [registered_at_least 4 5 $true4]

# the two candidates that meet at g_min[3] are those that the selects of the leaf nodes before
# it choose, so each pair that can meet there is compared, and the selects choose the result
set pair02 [registered_at_least 0 2 $true0]
set pair03 [registered_at_least 0 3 $true0]
set pair12 [registered_at_least 1 2 $true1]
set pair13 [registered_at_least 1 3 $true1]
lassign [eco_port_driver lzp_min_node take_a] take_inst take_pin
set take0 [[[eco_inst "u_dp.g_min\\\[0\\\].u_min/$take_inst"] findITerm $take_pin] getNet]
set take1 [[[eco_inst "u_dp.g_min\\\[1\\\].u_min/$take_inst"] findITerm $take_pin] getNet]
set not_take0 [eco_net select_not_take0]
eco_cell INVx1_ASAP7_75t_L select_not_take0 [list A $take0 Y $not_take0]
set not_take1 [eco_net select_not_take1]
eco_cell INVx1_ASAP7_75t_L select_not_take1 [list A $take1 Y $not_take1]
set from0 [eco_net select_from0]
eco_cell AO22x1_ASAP7_75t_L select_from0 [list A1 $take1 A2 $pair02 B1 $not_take1 B2 $pair03 Y $from0]
set from1 [eco_net select_from1]
eco_cell AO22x1_ASAP7_75t_L select_from1 [list A1 $take1 A2 $pair12 B1 $not_take1 B2 $pair13 Y $from1]
set selected [eco_net select_pair]
eco_cell AO22x1_ASAP7_75t_L select_pair [list A1 $take0 A2 $from0 B1 $not_take0 B2 $from1 Y $selected]
drive_tie {u_dp.g_min\[3\].u_min} $selected

# the root compares the lengths that E2 loads, in E3
drive_tie u_dp.u_min_root [at_least root [true_bits root u_dp.e3_a_len_m3] u_dp.e3_b_len_m3]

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
