include = "signoff/desync.limits.toml"
design = "design.json"

[files]
synth = "build/desync/synth/desync.v"
def = "build/desync/final/desync.def"
gds = "build/desync/final/desync.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/desync_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/desync_shift.sdc"]
