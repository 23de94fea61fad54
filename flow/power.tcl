# Supply grid: M1 and M2 rails under the cells, M5 and M6 straps over the core and the
# macros (whose VDD and VSS run on M4), and an upper grid of M7, M8 and M9, where M8 and
# M9 carry supply only. The chip feeds each rail on its M9 straps.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.5
# M8 and M9 straps every 12.5 um a rail in the base, twice as dense as first built, so that the
# window memories in the south band stay within the drop budget. The compact outline draws the
# same power from 61% of the core, which left 5% of drop at the windows with the base's grid,
# so its M7, M8 and M9 straps are as wide as the layers allow (0.64 um on M7, where a strap of
# 1.088 um broke the width rule), and M8 and M9 are twice as dense. Memory straps of 0.216 um
# left the router violations at the windows' pins, so they stay as in the base.
switch $outline {
  base {
    set m7_strap {0.544 4.856}
    set upper_strap {1.6 4.65 12.5}
    set macro_strap {0.12 0.42}
  }
  compact {
    set m7_strap {0.64 4.76}
    set upper_strap {2.0 1.125 6.25}
    set macro_strap {0.12 0.42}
  }
}
lassign $m7_strap m7_width m7_spacing
lassign $upper_strap upper_width upper_spacing upper_pitch
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $upper_width -spacing $upper_spacing -pitch $upper_pitch -offset 6.0
add_pdn_stripe -grid core -layer M9 -width $upper_width -spacing $upper_spacing -pitch $upper_pitch -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# wider via pitches than the generator's own, which break the cut spacing rules above M6
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Each memory gets M5 straps every 1.08 um a rail of its own, joined to its M4 supply pins and
# to the core's M6 straps. The core's M5 alone crossed an 8.36 um wide register file only once
# or twice a rail, and the worst drop of the design sat on the window memories.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE
lassign $macro_strap macro_width macro_spacing
add_pdn_stripe -grid macros -layer M5 -width $macro_width -spacing $macro_spacing -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
