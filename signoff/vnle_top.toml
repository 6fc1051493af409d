include = "signoff/vnle_top.limits.toml"
design = "designs/vnle_top.json"

[files]
synth = "build/vnle_top/1_synth.v"

[[mode]]
name = "func"
sdc = "constraints/vnle_top.func.sdc"

[[mode]]
name = "shift"
sdc = "constraints/vnle_top.shift.sdc"

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]
