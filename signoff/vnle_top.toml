include = "signoff/vnle_top.limits.toml"
design = "designs/vnle_top.json"

# the AXI4-Lite clock is the core clock divided by two, with edges on the core clock's edges
related_clocks = [["aclk", "clk"]]

# CI's early run takes the placed tile's views (-D tile_views=build/vnle_tile/views-placed)
[vars]
tile_views = "build/vnle_tile/views"

[files]
synth = "build/vnle_top/1_synth.v"
def = "build/vnle_top/6_final.def"
gds = "build/vnle_top/6_final.gds"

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

# power and area recovery of release 1.2, against release 1.1's 52,744 cells, 7,000.0 um2 and 138.5 mW
# The bounds come from the class estimate of runs/r17; setup and hold keep at least 15 ps and 5 ps.
[[goal]]
figure = "placed_cells"
max = 44800

[[goal]]
figure = "cell_area_um2"
max = 6300

[[goal]]
figure = "power_mw"
max = 136.0

[[goal]]
figure = "setup_slack_ns"
min = 0.015

[[goal]]
figure = "hold_slack_ns"
min = 0.005
