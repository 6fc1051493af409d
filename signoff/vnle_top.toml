include = "signoff/vnle_top.limits.toml"
design = "designs/vnle_top.json"

# the AXI4-Lite clock is the core clock divided by two, with edges on the core clock's edges
related_clocks = [["aclk", "clk"]]

# CI's early run takes the placed tile's views (-D tile_views=build/vnle_tile/views-placed)
[vars]
tile_views = "build/vnle_tile/views"
# the layout's build folder; runs of a trial layout name its own (-D top_build=FOLDER)
top_build = "build/vnle_top"

[files]
synth = "$top_build/1_synth.v"
def = "$top_build/6_final.def"
gds = "$top_build/6_final.gds"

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

# drivers and loads of every port, as the SDC sets them
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# the hardened tile, from its own layout
[[macro]]
name = "vnle_tile"
lef = "$tile_views/vnle_tile.lef"
gds = "build/vnle_tile/6_final.gds"
lib = { slow = "$tile_views/vnle_tile_ss.lib", typical = "$tile_views/vnle_tile_tt.lib", fast = "$tile_views/vnle_tile_ff.lib" }

# scan is stitched in layout, so the netlists are compared with shift off
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["s_axil_aresetn"]
modes = ["func"]
reason = "asynchronous AXI4-Lite reset, released through its synchronizer"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan inputs carry data only in shift and are held in functional mode"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[3]"]
reason = "every register field lies in bits 19:0, so the upper write data and its byte strobe are ignored, as the register map states"

# goals of release 2.1, which release 3.0 keeps, set before 2.1's first sign-off run (runs/r30): the design's own cells and area as in release
# 2.0, plus the spare cells that the grid gives (doc/floorplan.rst, "Spare cells"), 52 clusters of 14, 728 cells of
# 91.0 um2.
# The plan gives the top's own logic 48,400 cells after repair, and no area: the area bound is those cells at
# release 1.2's mean cell area (5,618.1 um2 over 40,519 cells, 0.1387 um2), 6,710 um2. With the spares, 49,128 cells
# and 6,801 um2.
[[goal]]
figure = "placed_cells"
max = 49128

[[goal]]
figure = "cell_area_um2"
max = 6801

# release 3.1: the top's own cells and SRAMs as in release 3.0, 75.1 mW (runs/r38), eight tiles at their goal of
# 8.45 mW, and the 1.8 mW by which that top share moved between releases 2.1 and 3.0
[[goal]]
figure = "power_mw"
max = 144.5

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# release 3.2: the top's setup margin restored at its cause (the carrier inputs' capture), set before the candidate's
# sign-off. At 800 ps the slow corner keeps 25 ps, which 3.0 held (+35.2 ps, runs/r38) and 3.1 lost to two delay
# cells on every carrier input (+15.9 ps, runs/r43).
[[goal]]
figure = "setup_slack_ns"
min = 0.025
