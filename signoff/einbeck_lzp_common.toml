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
names = ["cand_data[153]", "cand_data[154]", "cand_data[155]", "cand_data[156]", "cand_data[157]", "cand_data[158]", "cand_data[159]"]
reason = "reserved bits of the candidate word"
