source [file join [file dirname [info script]] eco_start.tcl]

proc pin_net {inst_name pin} {
  return [[[eco_inst $inst_name] findITerm $pin] getNet]
}

# the true state of a register of the start or of this change, from its QN net
proc state_of {name complement} {
  set state [eco_net ${name}_state]
  eco_cell INVx1_ASAP7_75t_L ${name}_state [list A $complement Y $state]
  return $state
}

# next = load ? value : (reset_n & state), where load already includes reset_n
proc load_or_hold {name load value reset state} {
  set held [eco_net ${name}_held]
  eco_cell AND2x2_ASAP7_75t_L ${name}_held [list A $reset B $state Y $held]
  set keep [eco_net ${name}_keep]
  eco_cell INVx1_ASAP7_75t_L ${name}_keep [list A $load Y $keep]
  set next [eco_net ${name}_next]
  eco_cell AO22x1_ASAP7_75t_L ${name}_next [list A1 $load A2 $value B1 $keep B2 $held Y $next]
  return $next
}

set apb_reset [pin_net u_apb_rst.u_bypass Y]
set core_reset [pin_net u_core_rst.u_bypass Y]

# CTRL bit 1, loaded from pwdata[1] by a CTRL write. The D input of ctrl_written is the write
# itself, gated by the APB reset.
lassign [eco_register {u_apb.ctrl_far3_drop} {u_apb.ctrl_enable$_SDFFE_PP0P_}] apb_next apb_complement
set apb_state [state_of apb_far3 $apb_complement]
set ctrl_write [pin_net {u_apb.ctrl_written$_SDFF_PP0_} D]
# pwdata[1] had no load in the base: like every other input it gets a buffer of its own, whose
# delay also keeps hold at the fast corner (1.5 ps without it)
set write_data [eco_net write_data]
eco_cell BUFx4_ASAP7_75t_L write_data [list A [[[ord::get_db_block] findBTerm {pwdata[1]}] getNet] Y $write_data]
set next [load_or_hold apb_far3 $ctrl_write $write_data $apb_reset $apb_state]
eco_reconnect [[eco_inst u_apb.ctrl_far3_drop] findITerm D] $next

# the held copy of the crossing, loaded when a transfer starts
lassign [eco_register {u_ctrl_cdc.transfer_far3_drop} {u_ctrl_cdc.transfer_enable$_DFFE_PP_}] transfer_next transfer_complement
set transfer_state [state_of transfer_far3 $transfer_complement]
set pending [state_of pending [eco_state_complement {u_ctrl_cdc.pending$_SDFFE_PP1P_}]]
set start [eco_net transfer_start]
eco_cell AND3x1_ASAP7_75t_L transfer_start [list A $pending B [eco_state_complement {u_ctrl_cdc.request$_SDFFE_PP0P_}] C [eco_state_complement {u_ctrl_cdc.u_ack_sync.stage2$_DFF_P_}] Y $start]
set keep [eco_net transfer_keep]
eco_cell INVx1_ASAP7_75t_L transfer_keep [list A $start Y $keep]
set next [eco_net transfer_far3_next]
eco_cell AO22x1_ASAP7_75t_L transfer_far3_next [list A1 $start A2 $apb_state B1 $keep B2 $transfer_state Y $next]
eco_reconnect [[eco_inst u_ctrl_cdc.transfer_far3_drop] findITerm D] $next

# the core copy, loaded with core_enable when the synchronized request is new
lassign [eco_register {u_ctrl_cdc.core_far3_drop} {u_ctrl_cdc.core_enable$_SDFFE_PP0P_}] core_next core_complement
set core_state [state_of core_far3 $core_complement]
set request_seen [state_of request_seen [eco_state_complement {u_ctrl_cdc.u_request_sync.stage2$_DFF_P_}]]
set core_load [eco_net core_far3_load]
eco_cell AND3x1_ASAP7_75t_L core_far3_load [list A $core_reset B $request_seen C [eco_state_complement {u_ctrl_cdc.ack$_SDFF_PP0_}] Y $core_load]
set next [load_or_hold core_far3 $core_load $transfer_state $core_reset $core_state]
eco_reconnect [[eco_inst u_ctrl_cdc.core_far3_drop] findITerm D] $next

# the block's copy, taken with its first accepted position. The D input of block_begin is that
# accept, gated by the core reset.
lassign [eco_register {u_input.far3_block} {u_input.block_begin$_SDFF_PP0_}] block_next block_complement
set block_state [state_of far3_block $block_complement]
set first_accept [pin_net {u_input.block_begin$_SDFF_PP0_} D]
set next [load_or_hold far3_block $first_accept $core_state $core_reset $block_state]
eco_reconnect [[eco_inst u_input.far3_block] findITerm D] $next

# The far length-3 rule on each candidate of the position register. The register loads when
# word_valid is set, and its D inputs then carry the shortened fields, so a candidate keeps its
# valid bit unless the word is loading, the block's copy is set, no bit of its shortened length
# minus 3 is set and some bit of its distance minus 1 from 4,096 up is set.
set loading_complement [eco_state_complement {u_input.word_valid$_SDFF_PP0_}]
for {set candidate 0} {[[ord::get_db_block] findInst "u_input.pos_cand\\\[[expr {24 * $candidate + 23}]\\\]\$_DFFE_PP_"] ne "NULL"} {incr candidate} {
  set base [expr {24 * $candidate}]
  set length {}
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend length [pin_net "u_input.pos_cand\\\[[expr {$base + 15 + $bit}]\\\]\$_DFFE_PP_" D]
  }
  set low [eco_net cand${candidate}_length_low]
  eco_cell OR4x1_ASAP7_75t_L cand${candidate}_length_low [list A [lindex $length 0] B [lindex $length 1] C [lindex $length 2] D [lindex $length 3] Y $low]
  set high [eco_net cand${candidate}_length_high]
  eco_cell OR4x1_ASAP7_75t_L cand${candidate}_length_high [list A [lindex $length 4] B [lindex $length 5] C [lindex $length 6] D [lindex $length 7] Y $high]
  set longer [eco_net cand${candidate}_longer]
  eco_cell OR2x2_ASAP7_75t_L cand${candidate}_longer [list A $low B $high Y $longer]
  set near [eco_net cand${candidate}_near]
  set distance_bits {}
  for {set bit 12} {$bit < 15} {incr bit} {
    lappend distance_bits [eco_state_complement "u_input.word_data\\\[[expr {8 + $base + $bit}]\\\]\$_DFFE_PP_"]
  }
  eco_cell AND3x1_ASAP7_75t_L cand${candidate}_near [list A [lindex $distance_bits 0] B [lindex $distance_bits 1] C [lindex $distance_bits 2] Y $near]
  set kept [eco_net cand${candidate}_kept]
  eco_cell OR4x1_ASAP7_75t_L cand${candidate}_kept [list A $loading_complement B $block_complement C $longer D $near Y $kept]
  set valid_term [[eco_inst "u_input.pos_cand\\\[[expr {$base + 23}]\\\]\$_DFFE_PP_"] findITerm D]
  set valid [eco_net cand${candidate}_valid]
  eco_cell AND2x2_ASAP7_75t_L cand${candidate}_valid [list A [$valid_term getNet] B $kept Y $valid]
  eco_reconnect $valid_term $valid
}

puts "eco: far length-3 rule on $candidate candidates"

# REVISION reads 2: the read of address 0x00c that ECO 1 put on prdata[0] moves to prdata[1],
# which also takes CTRL bit 1 on a read of address 0
set first_term [[eco_inst {u_apb.prdata\[0\]$_SDFF_PP0_}] findITerm D]
set eco1_or [eco_inst eco1_revision_data]
eco_reconnect $first_term [[$eco1_or findITerm A] getNet]
set revision_read [[$eco1_or findITerm B] getNet]
eco_remove $eco1_or

set address_low [pin_net eco1_revision_low_bits Y]
set address_high [pin_net eco1_revision_high_bits Y]
set ctrl_address [eco_net ctrl_address]
eco_cell AND4x1_ASAP7_75t_L ctrl_address [list A $address_low B $address_high C [eco_state_complement {u_apb.paddr_q\[2\]$_DFF_P_}] D [eco_state_complement {u_apb.paddr_q\[3\]$_DFF_P_}] Y $ctrl_address]
set ctrl_read [eco_net ctrl_read]
eco_cell AND4x1_ASAP7_75t_L ctrl_read [list A $ctrl_address B [eco_state_complement {u_apb.pwrite_q$_DFF_P_}] C [pin_net {u_apb.pready_q$_SDFF_PP0_} D] D $apb_state Y $ctrl_read]
set second_term [[eco_inst {u_apb.prdata\[1\]$_SDFF_PP0_}] findITerm D]
set second [eco_net read_data1]
eco_cell OR3x1_ASAP7_75t_L read_data1 [list A [$second_term getNet] B $revision_read C $ctrl_read Y $second]
eco_reconnect $second_term $second

puts "eco: [llength $eco_cells] cells added by the edits"
source [file join [file dirname [info script]] eco_finish.tcl]
