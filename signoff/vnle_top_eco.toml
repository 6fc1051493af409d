include = "signoff/vnle_top.limits.toml"
name = "vnle_top-eco"
design = "designs/vnle_top_eco.json"

# the AXI4-Lite clock is the core clock divided by two, with edges on the core clock's edges
related_clocks = [["aclk", "clk"]]

# the tile's final views, as at 2.1's top
[vars]
tile_views = "build/vnle_tile/views"

# the patched RTL's own synthesis, and the edited layout
[files]
synth = "build/vnle_top_eco/1_synth.v"
def = "build/vnle_top_eco/6_final.def"
gds = "build/vnle_top_eco/6_final.gds"

# release 2.1's routed top, as make rebuilds it, is the start of the edit
[frozen]
start = "build/vnle_top/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
reason = "The change is made in metal alone. Every cell of 2.1 keeps its place, and the fill, outline, ports and pins stay. The spares that the change takes are connected anew, so the netlist and the clock tree are not kept."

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

# goals of release 2.2, set before the change's first sign-off run: no cell added, removed, resized or moved,
# 2.1's setup slack (+26.8 ps, runs/r31) less 5 ps, and 2.1's hold and power goals
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "setup_slack_ns"
min = 0.0218

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "power_mw"
max = 150.0
