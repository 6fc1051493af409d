include = "signoff/vnle_tile.limits.toml"
design = "designs/vnle_tile.json"

[files]
synth = "build/vnle_tile/1_synth.v"

[[mode]]
name = "func"
sdc = "constraints/vnle_tile.func.sdc"

[[mode]]
name = "shift"
sdc = "constraints/vnle_tile.shift.sdc"

# the top's memories, which the bench around the tile simulates
[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]
