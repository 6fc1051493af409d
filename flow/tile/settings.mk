# design
TILE_DESIGN_NAME := vnle_tile
TILE_PARAMETERS :=
TILE_VERILOG_FILES = rtl/vnle_tile.v $(sort $(wildcard rtl/vnle_tile_*.v)) rtl/vnle_clock_gate.v
TILE_SDC_FILE := constraints/vnle_tile.func.sdc

# kit
TILE_PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
TILE_TECH_LEF := $(TILE_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
# LVT is the base threshold. The setup repair may take SLVT on the paths that need it, so the tile's lists carry
# the SLVT logic cells as well (runs/r22); its flops and clock cells stay LVT.
TILE_SC_LEF := $(addprefix $(TILE_PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
tile_libs = $(foreach group,AO_LVT_$(1)_nldm_211120.lib.gz INVBUF_LVT_$(1)_nldm_220122.lib.gz \
	OA_LVT_$(1)_nldm_211120.lib.gz SIMPLE_LVT_$(1)_nldm_211120.lib.gz SEQ_LVT_$(1)_nldm_220123.lib \
	AO_SLVT_$(1)_nldm_211120.lib.gz INVBUF_SLVT_$(1)_nldm_220122.lib.gz OA_SLVT_$(1)_nldm_211120.lib.gz \
	SIMPLE_SLVT_$(1)_nldm_211120.lib.gz, \
	$(TILE_PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))
TILE_SLOW_LIB_FILES := $(call tile_libs,SS)
TILE_FAST_LIB_FILES := $(call tile_libs,FF)
TILE_TYPICAL_LIB_FILES := $(call tile_libs,TT)
TILE_SET_RC_TCL := $(TILE_PLATFORM_DIR)/setRC.tcl
# DFFHQx4 has no scan twin, and clock gates come only from the wrapper
TILE_DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDFL* DFFASR* DHL* DLL* ICG* *_ASAP7_75t_SL
# SLVT is barred for every step but setup repair, which takes it on the paths that need it.
TILE_SETUP_CELLS := *_ASAP7_75t_SL
TILE_PNR_OPTIONS := tools/pnr_options.tcl

# synthesis
# plain flops only, which the floorplan swaps for scan flops
TILE_SYNTH_DONT_USE_CELLS := $(TILE_DONT_USE_CELLS) SDF*

# floorplan
# The core is the one released in 1.2, 1,033 sites by 208 rows, which the chip's floorplan holds: derived once from
# the tile's synthesized area at 58% (doc/floorplan.rst, "Tile"). The cells after scan swap stay within 57% to 59% of
# it, which the floorplan check holds and every stage reports.
TILE_CORE_SITES := 1033
TILE_CORE_ROWS := 208
TILE_CORE_UTILIZATION := 58
TILE_UTILIZATION_BAND := 57 59
TILE_CORE_MARGIN := 1.08
TILE_PLACE_SITE := asap7sc7p5t
TILE_MAKE_TRACKS := $(TILE_PLATFORM_DIR)/openRoad/make_tracks.tcl
TILE_TAP_CELL_NAME := TAPCELL_ASAP7_75t_L
TILE_TAPCELL_DISTANCE := 25
TILE_SCAN_FLOP_MAP := DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3
TILE_MIN_ROUTING_LAYER := M2
TILE_MAX_ROUTING_LAYER := M6
TILE_MIN_CLK_ROUTING_LAYER := M4

# spare cells for metal-only changes, in clusters on a grid that puts each kind within the reach of every row
# position (doc/floorplan.rst, "Spare cells"), each kind as name:master:count
TILE_SPARE_REACH := 17.5
TILE_SPARE_CELLS := inv:INVx1_ASAP7_75t_L:2 nand:NAND2x1_ASAP7_75t_L:1 nor:NOR2x1_ASAP7_75t_L:1 \
	aoi:AOI21x1_ASAP7_75t_L:1 oai:OAI21x1_ASAP7_75t_L:1 ao:AO22x1_ASAP7_75t_L:1 xor:XOR2x2_ASAP7_75t_L:1 \
	buf:BUFx2_ASAP7_75t_L:1 hold:HB1xp67_ASAP7_75t_L:1 flop:SDFHx1_ASAP7_75t_L:1 tiehi:TIEHIx1_ASAP7_75t_L:1
TILE_SPARE_TIE := TIELOx1_ASAP7_75t_L

# placement
# The tile's placement keeps none of its timing-driven resizes, so its cells are smaller while it is placed. At a
# density of 0.64 its first global route then had one M5 edge over the adjusted capacity (runs/r24); at 0.60 none.
TILE_PLACE_DENSITY := 0.60
TILE_IO_PLACER_H := M4
TILE_IO_PLACER_V := M5
# signal pins where release 3.0's abstract has them, written from its interface digest (make released-pins-tile)
TILE_PIN_FILE := flow/tile/released_pins.tcl
TILE_SCAN_CHAINS := 4
# the tile has no reset synchronizer, and its registered reset is scanned; spare flops stay off the chains
TILE_SCAN_EXCLUDE := spare_c*
TILE_SCAN_ENABLE_PORT := scan_en

# clock tree
TILE_CTS_BUF_LIST := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
TILE_CTS_ROOT_BUF := BUFx12f_ASAP7_75t_L
# The platform prices clock wires at 51 ohm/um, while M5 has 19, so the tree is estimated on M5.
TILE_CTS_WIRE_LAYER := M5
TILE_CTS_MAX_SKEW := 20
# With release 3.0's pins kept, leaves of 24 sinks gave the terms' gate (184 flops) a third level, and the tree
# padded every other gate's branch to it: 134 buffers against 99 at 32 sinks, and 0.13 mW more on the mean of three
# layouts after the tree and on the global routes (runs/r42).
TILE_CTS_CLUSTER_SIZE := 32
TILE_CLOCK_GATE_OUTPUT := GCLK
# Flat timing of the macro reads the tiles' setup as the tile's flow does (runs/r21) and must keep 15 ps, and the
# routed rounds add little, so every tile repair keeps 20 ps in hand.
TILE_SETUP_MARGIN := 20
# Flat timing at the top reads hold inside a tile 4 to 6 ps worse than the tile alone.
TILE_HOLD_MARGIN := 8
# The kit's delay cells are barred with the other fractional drives, but serve hold repair, which frees them alone.
# Release 1.2's tile padded hold with 961 buffers, 533 of them BUFx4 (runs/r22).
TILE_HOLD_CELLS := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# routing
TILE_LAYER_ADJUSTMENT := 0.25
TILE_RCX_RULES := $(TILE_PLATFORM_DIR)/rcx_patterns.rules

# fill
# Decap cells carry M1 obstructions, which can break spacing to wires that are already routed.
# Fill takes each threshold's own filler, because the implant layers must match beside SLVT cells.
TILE_FILL_CELLS := FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# views and layout
TILE_VIEWS_SOURCE := 6_final
TILE_KLAYOUT_TECH := $(TILE_PLATFORM_DIR)/KLayout/asap7.lyt
TILE_GDS_FILES := $(addprefix $(TILE_PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)
TILE_GDS_PIN_DATATYPE := 251

# modes, each with its own constraints
TILE_MODES := func shift

# settings each stage reads, by their flow names
TILE_COMMON_SETTINGS := DESIGN_NAME TECH_LEF SC_LEF SLOW_LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES SET_RC_TCL \
	DONT_USE_CELLS PNR_OPTIONS SDC_FILE UTILIZATION_BAND
TILE_SYNTH_SETTINGS := $(TILE_COMMON_SETTINGS) PARAMETERS VERILOG_FILES SYNTH_DONT_USE_CELLS
TILE_FLOORPLAN_SETTINGS := $(TILE_COMMON_SETTINGS) CORE_SITES CORE_ROWS CORE_MARGIN PLACE_SITE MAKE_TRACKS \
	TAP_CELL_NAME TAPCELL_DISTANCE SCAN_FLOP_MAP IO_PLACER_V MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER \
	SPARE_REACH SPARE_CELLS SPARE_TIE
TILE_PLACE_SETTINGS := $(TILE_COMMON_SETTINGS) TAP_CELL_NAME PLACE_DENSITY IO_PLACER_H IO_PLACER_V PIN_FILE SCAN_CHAINS \
	SCAN_EXCLUDE MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER
TILE_CTS_SETTINGS := $(TILE_COMMON_SETTINGS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER \
	CTS_BUF_LIST CTS_ROOT_BUF CTS_WIRE_LAYER CTS_MAX_SKEW CTS_CLUSTER_SIZE CLOCK_GATE_OUTPUT SCAN_ENABLE_PORT \
	SETUP_MARGIN SETUP_CELLS HOLD_MARGIN HOLD_CELLS
TILE_ROUTE_SETTINGS := $(TILE_COMMON_SETTINGS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER \
	CTS_WIRE_LAYER LAYER_ADJUSTMENT RCX_RULES SCAN_ENABLE_PORT SETUP_MARGIN SETUP_CELLS HOLD_MARGIN HOLD_CELLS
TILE_ECO_SETTINGS := $(TILE_COMMON_SETTINGS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER \
	RCX_RULES SCAN_ENABLE_PORT SETUP_MARGIN SETUP_CELLS HOLD_MARGIN HOLD_CELLS
TILE_FINAL_SETTINGS := $(TILE_COMMON_SETTINGS) TAP_CELL_NAME FILL_CELLS RCX_RULES
TILE_VIEWS_SETTINGS := $(TILE_COMMON_SETTINGS) VIEWS_SOURCE
