include = ["signoff/einbeck_lzp_compact.limits.toml", "flow/power_sources_compact.toml", "signoff/einbeck_lzp_common.toml"]
design = "build/einbeck_lzp_eco2/design.json"

# the patched sources and their synthesis are the base's ECO 2 revision's, built by its rules
[files]
synth = "build/einbeck_lzp_eco2/synth/einbeck_lzp.v"
def = "build/einbeck_lzp_compact_eco2/final/einbeck_lzp.def"
gds = "build/einbeck_lzp_compact_eco2/final/einbeck_lzp.gds"

# a metal-only change of the layout before it (specification, Spare cells)
[frozen]
start = "build/einbeck_lzp_compact_eco1/final/einbeck_lzp.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "ECO 2 binds its gates and its four flops to spare cells left after ECO 1, and returns to its island the spare that put REVISION bit 0 on prdata[0] (eco/eco_spares.tcl). It adds, removes, moves and resizes no cell, fill included, and changes only connections and the wires of the nets whose pins change. The spare flops are on the clock tree and in the scan chains from the start."

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# outline of the derivative, 278.046 x 223.290 um (specification, Compact outline)
[[goal]]
figure = "die_area_um2"
max = 62085

# the CTRL word that the revision carries, and the APB inputs that it leaves unread
[[crossing]]
scheme = "qualified"
from = ["u_ctrl_cdc.transfer_enable", "u_ctrl_cdc.transfer_far3_drop_n"]
reason = "held CTRL word, ENABLE and FAR3_DROP (the spare flop whose output is transfer_far3_drop_n), loaded into the core copy once the synchronized request is seen"

[[allow]]
what = "unread_input"
names = ["pprot", "pstrb[1]", "pstrb[2]", "pstrb[3]", "pwdata[2]", "pwdata[3]", "pwdata[4]", "pwdata[5]", "pwdata[6]", "pwdata[7]", "pwdata[8]", "pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "APB protection and the write data and strobes above CTRL bit 1, the highest writable bit of the ECO 2 revision"
