# modes, macros, scan, crossings and unread inputs, shared by the base and its ECO revisions

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement"

# clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset pin enters only a two-flop synchronizer in the domain that it resets"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "scan mode takes the resets straight from the pins, bypassing the synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_rst.stage2"]
reason = "the core's synchronized reset enters the APB domain through a two-flop synchronizer, for STATUS bit 0"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl_cdc.request", "u_ctrl_cdc.ack", "u_status_cdc.request", "u_status_cdc.ack"]
reason = "request and acknowledge of the four-phase handshakes that carry CTRL and the status word"

[[crossing]]
scheme = "qualified"
from = ["u_status_cdc.held_idle", "u_status_cdc.held_blocks"]
reason = "held status word, loaded into the APB copy once the synchronized request is seen"

# inputs that the design does not read
[[allow]]
what = "unread_input"
names = ["cand_data[104]", "cand_data[105]", "cand_data[106]", "cand_data[107]", "cand_data[108]", "cand_data[109]", "cand_data[110]", "cand_data[111]", "cand_data[112]", "cand_data[113]", "cand_data[114]", "cand_data[115]", "cand_data[116]", "cand_data[117]", "cand_data[118]", "cand_data[119]", "cand_data[120]", "cand_data[121]", "cand_data[122]", "cand_data[123]", "cand_data[124]", "cand_data[125]", "cand_data[126]", "cand_data[127]", "cand_data[128]", "cand_data[129]", "cand_data[130]", "cand_data[131]", "cand_data[132]", "cand_data[133]", "cand_data[134]", "cand_data[135]", "cand_data[136]", "cand_data[137]", "cand_data[138]", "cand_data[139]", "cand_data[140]", "cand_data[141]", "cand_data[142]", "cand_data[143]", "cand_data[144]", "cand_data[145]", "cand_data[146]", "cand_data[147]", "cand_data[148]", "cand_data[149]", "cand_data[150]", "cand_data[151]"]
reason = "candidates 4 and 5 of the input word, which NUM_CAND = 4 ignores"

[[allow]]
what = "unread_input"
names = ["cand_data[153]", "cand_data[154]", "cand_data[155]", "cand_data[156]", "cand_data[157]", "cand_data[158]", "cand_data[159]"]
reason = "reserved bits of the candidate word"
