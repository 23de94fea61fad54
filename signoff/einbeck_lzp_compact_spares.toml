include = ["signoff/einbeck_lzp_compact.limits.toml", "flow/power_sources_compact.toml", "signoff/einbeck_lzp_common.toml"]
design = "design.json"

[files]
synth = "build/einbeck_lzp_compact_spares/synth/einbeck_lzp.v"
def = "build/einbeck_lzp_compact_spares/final/einbeck_lzp.def"
gds = "build/einbeck_lzp_compact_spares/final/einbeck_lzp.gds"

# outline of the derivative, 278.046 x 223.290 um (specification, Compact outline), kept with
# the spare islands (specification, Spare cells)
[[goal]]
figure = "die_area_um2"
max = 62085

# the CTRL word that the base carries, and the APB inputs that it leaves unread
[[crossing]]
scheme = "qualified"
from = ["u_ctrl_cdc.transfer_enable"]
reason = "held CTRL word, loaded into the core copy once the synchronized request is seen"

[[allow]]
what = "unread_input"
names = ["pprot", "pstrb[1]", "pstrb[2]", "pstrb[3]", "pwdata[1]", "pwdata[2]", "pwdata[3]", "pwdata[4]", "pwdata[5]", "pwdata[6]", "pwdata[7]", "pwdata[8]", "pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "APB protection and the write data and strobes above CTRL bit 0, the only writable bit before ECO 2"
