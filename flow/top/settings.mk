# design
TOP_DESIGN_NAME := vnle_top
TOP_PARAMETERS = $(TILE_PARAMETERS)
TOP_VERILOG_FILES = $(filter-out rtl/vnle_tile%,$(sort $(wildcard rtl/vnle_*.v)))
TOP_SDC_FILE := constraints/vnle_top.func.sdc
TOP_SHIFT_SDC_FILE := constraints/vnle_top.shift.sdc

# kit
TOP_PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
TOP_TECH_LEF := $(TOP_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
TOP_SC_LEF := $(addprefix $(TOP_PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
# The top's cell lists are its own, so that a change here leaves every tile stage's inputs as they are. LVT is the
# base threshold (runs/r17); setup repair may take SLVT logic cells on the paths that need it (runs/r22).
top_libs = $(foreach group,AO_LVT_$(1)_nldm_211120.lib.gz INVBUF_LVT_$(1)_nldm_220122.lib.gz \
	OA_LVT_$(1)_nldm_211120.lib.gz SIMPLE_LVT_$(1)_nldm_211120.lib.gz SEQ_LVT_$(1)_nldm_220123.lib \
	AO_SLVT_$(1)_nldm_211120.lib.gz INVBUF_SLVT_$(1)_nldm_220122.lib.gz OA_SLVT_$(1)_nldm_211120.lib.gz \
	SIMPLE_SLVT_$(1)_nldm_211120.lib.gz SEQ_SLVT_$(1)_nldm_220123.lib, \
	$(TOP_PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))
TOP_SLOW_LIB_FILES := $(call top_libs,SS)
TOP_FAST_LIB_FILES := $(call top_libs,FF)
TOP_TYPICAL_LIB_FILES := $(call top_libs,TT)
TOP_SET_RC_TCL := $(TOP_PLATFORM_DIR)/setRC.tcl
# Signal wires are estimated as the released layout routed its nets over 50 um, 69% of their length on M4 to M7
# (doc/floorplan.rst, "Wire estimates"), in place of the platform's single value for every net.
TOP_SIGNAL_WIRE_RES := 0.02465
TOP_SIGNAL_WIRE_CAP := 0.1765
TOP_PNR_OPTIONS := tools/pnr_options.tcl
TOP_DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDFL* DFFASR* DHL* DLL* ICG* *_ASAP7_75t_SL
# SLVT is barred for every step but setup repair, which takes it on the paths that need it.
TOP_SETUP_CELLS := *_ASAP7_75t_SL

# macros
TOP_TILE_VIEWS := build/vnle_tile/views
TOP_SRAM_NAMES := fakeregfile_32x46 fakeregfile_128x64
TOP_MACRO_LEFS = $(TOP_TILE_VIEWS)/vnle_tile.lef $(foreach name,$(TOP_SRAM_NAMES),$(TOP_PLATFORM_DIR)/lef/$(name).lef)
TOP_MACRO_SLOW_LIBS = $(TOP_TILE_VIEWS)/vnle_tile_ss.lib $(foreach name,$(TOP_SRAM_NAMES),$(TOP_PLATFORM_DIR)/lib/NLDM/$(name).lib)
TOP_MACRO_FAST_LIBS = $(TOP_TILE_VIEWS)/vnle_tile_ff.lib $(foreach name,$(TOP_SRAM_NAMES),$(TOP_PLATFORM_DIR)/lib/NLDM/$(name).lib)
TOP_MACRO_TYPICAL_LIBS = $(TOP_TILE_VIEWS)/vnle_tile_tt.lib $(foreach name,$(TOP_SRAM_NAMES),$(TOP_PLATFORM_DIR)/lib/NLDM/$(name).lib)

# synthesis
# The reset synchronizers need the flop with an asynchronous clear, so DFFASR stays usable here.
TOP_SYNTH_DONT_USE_CELLS := $(filter-out DFFASR*,$(TOP_DONT_USE_CELLS)) SDF*

# floorplan
TOP_PLACE_SITE := asap7sc7p5t
TOP_MAKE_TRACKS := $(TOP_PLATFORM_DIR)/openRoad/make_tracks.tcl
# The die, tile pitch and columns are those released in 1.2, which the chip's floorplan holds; doc/floorplan.rst
# ("Columns and die") keeps their derivation from the tile's abstract and the spine.
TOP_DIE_WIDTH := 399.654
TOP_DIE_HEIGHT := 199.8
TOP_TILE_PITCH := 69.552
TOP_COLUMN_WIDTH := 66.528
TOP_SPINE_HEIGHT := 83.16
TOP_CHANNEL_WIDTH := 12
TOP_SRAM_OFFSET := 17.28
TOP_SRAM_EDGE_GAP := 2.16
TOP_SRAM_GAP := 2.16
TOP_MACRO_HALO_X := 3.24
TOP_MACRO_HALO_Y := 1.08
TOP_TAP_CELL_NAME := TAPCELL_ASAP7_75t_L
TOP_TAPCELL_DISTANCE := 25
TOP_ROW_MIN_WIDTH := 14
TOP_PIN_EDGE_BAND := 10.8
TOP_SCAN_FLOP_MAP := DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3
TOP_SCAN_EXCLUDE := u_reset_control.u_core_sync.* u_reset_control.u_slave_sync.* spare_c*
TOP_MIN_ROUTING_LAYER := M2
TOP_MAX_ROUTING_LAYER := M7
TOP_MIN_CLK_ROUTING_LAYER := M4
TOP_SIDE_PIN_LAYER := M4
TOP_TILE_EDGE_PIN_LAYER := M7

# spare cells for metal-only changes, in clusters on a grid that puts each kind within the reach of every row
# position of the spine and both columns (doc/floorplan.rst, "Spare cells"), each kind as name:master:count
TOP_SPARE_REACH := 26
TOP_SPARE_CELLS := inv:INVx1_ASAP7_75t_L:2 nand:NAND2x1_ASAP7_75t_L:1 nor:NOR2x1_ASAP7_75t_L:1 \
	aoi:AOI21x1_ASAP7_75t_L:1 oai:OAI21x1_ASAP7_75t_L:1 ao:AO22x1_ASAP7_75t_L:1 xor:XOR2x1_ASAP7_75t_L:1 \
	buf:BUFx2_ASAP7_75t_L:1 hold:HB1xp67_ASAP7_75t_L:1 flop:SDFHx1_ASAP7_75t_L:2 tiehi:TIEHIx1_ASAP7_75t_L:1
TOP_SPARE_TIE := TIELOx1_ASAP7_75t_L

# revision bits, each a wrapper of two tie cells, as an instance name pattern, and their values, INFO bit 7 first
TOP_REVISION_CELLS := u_revision_bit
TOP_REVISION_VALUE := 0 1 0 1
TOP_CLOCK_PIN_LAYER := M5

# placement
TOP_PLACE_DENSITY := 0.45
TOP_SCAN_CHAINS := 4
TOP_ACLK_CHAIN := 3

# global route
TOP_LAYER_ADJUSTMENT := 0.25
# The repair rounds on the global routes put cells among the full adders of the coefficient engines, five pins
# each on M1, and left one M2 edge over capacity there (runs/r20), so their legalization keeps a free site on
# either side of each adder.
TOP_PADDED_CELLS := FAx1_ASAP7_75t_L
TOP_PADDING_SITES := 1
TOP_M4_LAYER_ADJUSTMENT := 0.20

# clock tree
TOP_CTS_BUF_LIST := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
TOP_CTS_ROOT_BUF := BUFx12f_ASAP7_75t_L
# The platform prices clock wires at 51 ohm/um, while M5 has 19, so the trees are estimated on M5.
TOP_CTS_WIRE_LAYER := M5
TOP_CTS_MAX_SKEW := 20
TOP_CTS_CLUSTER_SIZE := 24
TOP_ACLK_DELAY_CELL := BUFx2_ASAP7_75t_L
TOP_ACLK_DELAY_STEP := 20
TOP_ACLK_DELAY_STAGES := 24
TOP_ACLK_PIN_LAYERS := M6-M7
# the next width that the layers allow above the minimum, with the spacing for a wide wire
TOP_ACLK_PIN_WIDTH := M6 0.16 M7 0.16
TOP_ACLK_PIN_SPACING := M6 0.072 M7 0.072
TOP_SCAN_ENABLE_PORT := scan_en
TOP_PORT_BUFFER := BUFx4_ASAP7_75t_L
# The carrier inputs' registers lead the mean clock arrival by at most this at SS. Sign-off holds every port
# register within 5% of the period of the mean (40 ps). A tree level near the leaves is worth about 30 ps there, so
# one level up brings each leaf that clocks these registers alone to 28 to 34 ps (doc/floorplan.rst, "Carrier-input
# capture (release 3.2)").
TOP_PORT_LEAD := 36
# A leaf that stays more than this short of the lead after the moves up its own branch takes the net of another leaf.
# A level brings most leaves within 8 ps of the lead, and a leaf on a deeper branch stays about 26 ps short.
TOP_PORT_LEAD_SHORT := 15
TOP_PORT_LEAD_INPUTS := cr_valid cr_sym_a* cr_sym_b*
# The tree builder aims its leaves at 4/5 of the 60 ps clock-pin limit, since routing adds to the estimate.
TOP_PORT_LEAD_SLEW := 48
# The routed stages read the same parasitics as sign-off, whose timer read the worst paths of each class within
# 0.3 ps of the flow's on release 3.1's layout (runs/r44), so the margin is the 25 ps goal and 1 ps for that.
TOP_SETUP_MARGIN := 26
# Sign-off read hold 2.2 ps under the flow's last figure on the first full trial (runs/r18), against the 5 ps kept.
TOP_HOLD_MARGIN := 8
# Flat timing counts the clk port budgets from the mean arrival of every register, the tiles' included, which lies
# about 5 ps ahead of the top's own mean at FF, so it reads the hold of the clk inputs that much lower (cr_sym_b[26] at
# +3.9 against +8.8 ps, runs/r52) and keeps 5 ps. The routed repair times those inputs' hold with their minimum
# input delay lowered by this.
TOP_PORT_HOLD_OFFSET := 4
# On the global routes the repair rounds read the carrier inputs' hold worse than extraction does, and padded them
# to the full margin with second delay cells that the extracted wires did not need. They repair hold to 2 ps and
# leave the rest to the round on extracted wires: 146 hold cells from the cr_ ports then, 152 at 4 ps and 147 in
# release 1.2 (runs/r24, r27).
TOP_GROUTE_HOLD_MARGIN := 2
# The clk to aclk crossing's hold uncertainty in the last hold repair: the constraints' 38 ps and 6 ps for the repair's
# estimate of the wires that it adds, which read that crossing about 4 ps above their extraction (runs/r45).
TOP_CROSSING_HOLD_UNCERTAINTY := 44
# Setup too is repaired to a smaller margin on the global routes. They read the coefficient updates about 10 ps
# worse than extraction (+28.3 against +38.2 ps worst), and repair to 25 ps there made 500 of their cells
# fast-threshold. At 12 ps the extracted wires still give 26.9 ps and 129 such cells (runs/r36).
TOP_GROUTE_SETUP_MARGIN := 12
# the tiles' budget for their coefficient inputs, which each setup repair holds (flow/top/coefficient_budget.tcl)
TOP_COEFFICIENT_BUDGET := 360
TOP_COEFFICIENT_PINS := u_tile_*/coef_*
# delay cells for the carrier inputs' hold, each with its FF delay (ps) next to a register, a little under the
# median that trial layouts read on extracted wires (12.1, 16.0, 21.5 and 29.9 ps, doc/floorplan.rst)
TOP_CARRIER_HOLD_CELLS := HB1xp67_ASAP7_75t_L:11 HB2xp67_ASAP7_75t_L:15 HB3xp67_ASAP7_75t_L:20 HB4xp67_ASAP7_75t_L:28
# The kit's delay cells are barred with the other fractional drives, but serve hold repair, which frees them alone.
TOP_HOLD_CELLS := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# routing
TOP_RCX_RULES := $(TOP_PLATFORM_DIR)/rcx_patterns.rules

# fill
# Decap cells carry M1 obstructions, which can break spacing to wires that are already routed.
# Fill takes each threshold's own filler, because the implant layers must match beside SLVT cells.
TOP_FILL_CELLS := FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# static drop at TT, fed along the M9 pins
# The top's cells switch as in the workload run of the final netlists at the clock of designs/vnle_top.json, which
# sign-off's power check also simulates, counted from 41800 ps (52.25 cycles of 800 ps), where the workload first
# drives cr_valid (cycle 52, 40 cycles after its reset ends), to the end of the run. Each tile draws the power
# of its own sign-off run, and each SRAM its Liberty view's power under the workload plus an estimated 2 mW, so the
# drop is an estimate to that extent.
TOP_SUPPLY_VOLTS := 0.7
TOP_IR_CORNER := tt
TOP_IR_SOURCE_STEP := 5.4
TOP_ACTIVITY_SCOPE := vnle_tb.dut
TOP_ACTIVITY_PERIOD_NS := 0.8
TOP_ACTIVITY_FROM_PS := 41800
TOP_IR_MIN_ANNOTATED := 95
TOP_SRAM_EXTRA_POWER_MW := 2
TOP_TILE_SIGNOFF_REPORT := build/signoff/vnle_tile/report.json

# views and layout
TOP_KLAYOUT_TECH := $(TOP_PLATFORM_DIR)/KLayout/asap7.lyt
TOP_TILE_GDS := build/vnle_tile/6_final.gds
TOP_GDS_FILES = $(addprefix $(TOP_PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds) $(TOP_TILE_GDS)
TOP_GDS_PIN_DATATYPE := 251
TOP_GDS_ALLOW_EMPTY := fakeregfile_*

# settings each stage reads, by their flow names
TOP_COMMON_SETTINGS := DESIGN_NAME PLATFORM_DIR TECH_LEF SC_LEF SLOW_LIB_FILES FAST_LIB_FILES SET_RC_TCL SIGNAL_WIRE_RES \
	SIGNAL_WIRE_CAP PNR_OPTIONS DONT_USE_CELLS SDC_FILE MACRO_LEFS \
	MACRO_SLOW_LIBS MACRO_FAST_LIBS SRAM_NAMES
TOP_SYNTH_SETTINGS := $(TOP_COMMON_SETTINGS) PARAMETERS VERILOG_FILES SYNTH_DONT_USE_CELLS
TOP_FLOORPLAN_SETTINGS := $(TOP_COMMON_SETTINGS) PLACE_SITE MAKE_TRACKS DIE_WIDTH DIE_HEIGHT TILE_PITCH COLUMN_WIDTH \
	SPINE_HEIGHT CHANNEL_WIDTH \
	SRAM_OFFSET SRAM_EDGE_GAP SRAM_GAP MACRO_HALO_X MACRO_HALO_Y TAP_CELL_NAME TAPCELL_DISTANCE ROW_MIN_WIDTH \
	PIN_EDGE_BAND SCAN_FLOP_MAP SCAN_EXCLUDE MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER SIDE_PIN_LAYER \
	TILE_EDGE_PIN_LAYER CLOCK_PIN_LAYER SPARE_REACH SPARE_CELLS SPARE_TIE REVISION_CELLS REVISION_VALUE
TOP_PLACE_SETTINGS := $(TOP_COMMON_SETTINGS) TAP_CELL_NAME PLACE_DENSITY SCAN_CHAINS ACLK_CHAIN SCAN_EXCLUDE \
	MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER
TOP_ROUTE_RESOURCE_SETTINGS := LAYER_ADJUSTMENT M4_LAYER_ADJUSTMENT MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER \
	ACLK_PIN_LAYERS ACLK_PIN_WIDTH ACLK_PIN_SPACING
TOP_GROUTE_SETTINGS := $(TOP_COMMON_SETTINGS) $(TOP_ROUTE_RESOURCE_SETTINGS)
TOP_CTS_SETTINGS := $(TOP_COMMON_SETTINGS) $(TOP_ROUTE_RESOURCE_SETTINGS) CTS_BUF_LIST CTS_ROOT_BUF CTS_WIRE_LAYER \
	CTS_MAX_SKEW CTS_CLUSTER_SIZE ACLK_DELAY_CELL ACLK_DELAY_STEP ACLK_DELAY_STAGES PORT_LEAD PORT_LEAD_INPUTS \
	PORT_LEAD_SHORT PORT_LEAD_SLEW PORT_BUFFER SCAN_ENABLE_PORT SETUP_MARGIN SETUP_CELLS HOLD_MARGIN HOLD_CELLS \
	COEFFICIENT_BUDGET COEFFICIENT_PINS
TOP_ROUTE_SETTINGS := $(TOP_COMMON_SETTINGS) $(TOP_ROUTE_RESOURCE_SETTINGS) CTS_WIRE_LAYER SCAN_ENABLE_PORT PORT_LEAD_INPUTS \
	CARRIER_HOLD_CELLS PORT_HOLD_OFFSET \
	SETUP_MARGIN GROUTE_SETUP_MARGIN SETUP_CELLS HOLD_MARGIN GROUTE_HOLD_MARGIN HOLD_CELLS PADDED_CELLS PADDING_SITES RCX_RULES SHIFT_SDC_FILE \
	COEFFICIENT_BUDGET COEFFICIENT_PINS CROSSING_HOLD_UNCERTAINTY
TOP_FINAL_SETTINGS := $(TOP_COMMON_SETTINGS) TAP_CELL_NAME FILL_CELLS RCX_RULES
TOP_ACTIVITY_SETTINGS := ACTIVITY_SCOPE ACTIVITY_PERIOD_NS ACTIVITY_FROM_PS
TOP_IR_SETTINGS := $(TOP_COMMON_SETTINGS) TYPICAL_LIB_FILES MACRO_TYPICAL_LIBS SUPPLY_VOLTS IR_CORNER IR_SOURCE_STEP \
	IR_MIN_ANNOTATED SRAM_EXTRA_POWER_MW
TOP_GDS_SETTINGS := TECH_LEF SC_LEF MACRO_LEFS KLAYOUT_TECH GDS_FILES GDS_PIN_DATATYPE GDS_ALLOW_EMPTY
