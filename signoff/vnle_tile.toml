include = "signoff/vnle_tile.limits.toml"
design = "designs/vnle_tile.json"

[files]
synth = "build/vnle_tile/1_synth.v"
def = "build/vnle_tile/6_final.def"
gds = "build/vnle_tile/6_final.gds"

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

# port budgets from the top's plan; en first, because the first entry that matches binds
[[timing.port]]
name = "en"
modes = ["func"]
input_ns = [0.0, 0.405]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
against = "mean"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
against = "mean"

# scan is stitched in layout, so the netlists are compared with shift off
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"

# goals of release 2.1, set before its first sign-off run (runs/r30): the design's own cells as in release 2.0, plus
# the spare cells that the grid gives (doc/floorplan.rst, "Spare cells"), 10 clusters of 13, 130 cells of 13.7 um2
# The plan gives the tile 13,500 cells after scan, tree and repair, and 130 spares make 13,630.
[[goal]]
figure = "placed_cells"
max = 13630

# The outline's budget holds the cells after scan swap to 59% of the released core, 1,848.3 um2; the clock tree and
# repair then added 184.6 um2 in release 1.2 (1,817.2 to 2,001.8 um2), so the final cells stay within 2,033 um2, and
# with the spares' 13.7 um2 within 2,047 um2.
[[goal]]
figure = "cell_area_um2"
max = 2047

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# release 3.1: 5% under release 3.0's 8.908 mW on the workload at TT (runs/r38), 8.46 mW, taken down to 8.45
[[goal]]
figure = "power_mw"
max = 8.45
