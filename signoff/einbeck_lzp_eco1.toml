include = ["signoff/einbeck_lzp.limits.toml", "flow/power_sources.toml", "signoff/einbeck_lzp_common.toml"]
design = "build/einbeck_lzp_eco1/design.json"

[files]
synth = "build/einbeck_lzp_eco1/synth/einbeck_lzp.v"
def = "build/einbeck_lzp_eco1/final/einbeck_lzp.def"
gds = "build/einbeck_lzp_eco1/final/einbeck_lzp.gds"

# ECO 1 changes the base's routed database, whose ports, clock tree, pins and outline stay
[frozen]
start = "build/einbeck_lzp/final/einbeck_lzp.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline", "placement"]
except = ["u_dp.*_099__*", "u_dp.e2_len_at_least*"]
reason = "ECO 1 adds logic beside the DP engine's minimum and the APB read data and moves no cell of the base. Its seven length-compare flops join the clock leaves and scan chains of the E2 length registers beside them. The tie cells that held the nodes' tie-break inputs high (named after the input's AND gate, _099_) drive nothing afterwards and are removed."

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 600

[[goal]]
figure = "die_area_um2"
max = 100355

# the CTRL word that the revision carries, and the APB inputs that it leaves unread
[[crossing]]
scheme = "qualified"
from = ["u_ctrl_cdc.transfer_enable"]
reason = "held CTRL word, loaded into the core copy once the synchronized request is seen"

[[allow]]
what = "unread_input"
names = ["pprot", "pstrb[1]", "pstrb[2]", "pstrb[3]", "pwdata[1]", "pwdata[2]", "pwdata[3]", "pwdata[4]", "pwdata[5]", "pwdata[6]", "pwdata[7]", "pwdata[8]", "pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "APB protection and the write data and strobes above CTRL bit 0, the only writable bit before ECO 2"
