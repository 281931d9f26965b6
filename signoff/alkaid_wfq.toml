include = ["signoff/alkaid_wfq.limits.toml"]
design = "design.json"

[files]
synth = "build/alkaid_wfq/synth.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Memories, each with our own behavioural model
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# Scan is stitched after placement, so the RTL has its ports but no chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement"
