include = "signoff/sra.limits.toml"
design = "design.json"

[files]
synth = "build/synth/sra.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/sra_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sra_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement, so the RTL ties scan_out low and leaves scan_in unread"
