# Pins by interface: the candidate stream over the aisle on the north edge, tokens under
# the traceback and code lengths under the builder on the south edge, APB, scan and
# resets on the west edge below the strips, and clk at the southwest corner.

set die [$block getDieArea]
set die_top [in_microns [$die yMax]]
set aisle_left [expr {$core_left + $group_width + 2.0}]
set aisle_right [expr {$core_right - $group_width - 2.0}]
set band_top [expr {$strip_bottom - 2.0}]

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  }
  return $names
}

set candidate_pins [ports_matching {cand_valid cand_data[*] cand_ready}]
set token_pins [ports_matching {tok_valid tok_data[*] tok_ready}]
set length_pins [ports_matching {clen_valid clen_data[*] clen_ready}]
set west_pins [ports_matching {rst_n pclk presetn psel penable pwrite paddr[*] pwdata[*] pstrb[*] pprot[*] pready prdata[*] pslverr scan_en scan_mode scan_in[*] scan_out[*]}]

set_io_pin_constraint -pin_names $candidate_pins -region [format "top:%.2f-%.2f" $aisle_left $aisle_right]
set_io_pin_constraint -pin_names $length_pins -region [format "bottom:%.2f-%.2f" [expr {$work_x - 10.0}] $centre_x]
set_io_pin_constraint -pin_names $token_pins -region [format "bottom:%.2f-%.2f" $centre_x [expr {min($core_right, $right_column + $window_width + $unit_width + 10.0)}]]
set_io_pin_constraint -pin_names $west_pins -region [format "left:%.2f-%.2f" [expr {$core_bottom + 12.0}] $band_top]
set_io_pin_constraint -pin_names clk -region [format "left:%.2f-%.2f" $core_bottom [expr {$core_bottom + 6.0}]]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] { $pin setPlacementStatus FIRM }
}
