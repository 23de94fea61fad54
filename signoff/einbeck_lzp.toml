include = ["signoff/einbeck_lzp.limits.toml", "flow/power_sources.toml"]
design = "design.json"

[files]
synth = "build/einbeck_lzp/synth/einbeck_lzp.v"
def = "build/einbeck_lzp/final/einbeck_lzp.def"
gds = "build/einbeck_lzp/final/einbeck_lzp.gds"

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
