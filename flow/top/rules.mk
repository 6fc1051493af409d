include flow/top/settings.mk

TOP_BUILD := build/vnle_top
TOP_HASH := $(TOP_BUILD)/hash
TOP_LOGS := $(TOP_BUILD)/logs
TOP_REPORTS := $(TOP_BUILD)/reports

top_settings = $(foreach name,$(1),$(name)=$(TOP_$(name)))
top_env = $(foreach name,$(1),$(name)='$(TOP_$(name))')
top_hash = @flow/stage_hash.sh $@ '$(call top_settings,$(1)) $(TOOL_VERSIONS)' $(2)
top_log_tail = || { tail -n 30 $(1); exit 1; }

# clock reports of a stage at each mode and corner, each in a session of its own: stage, parasitics file or
# nothing, build folder (the top's if none)
top_clock_reports = for mode in func shift; do for corner in ss tt ff; do \
		$(call top_env,$(TOP_CTS_SETTINGS) TYPICAL_LIB_FILES MACRO_TYPICAL_LIBS) SDC_FILE=constraints/$(TOP_DESIGN_NAME).$$mode.sdc \
		DESIGN_INPUT=$(or $(3),$(TOP_BUILD))/$(1).odb CORNERS=$$corner MODE=$$mode \
		CLOCK_REPORT=$(or $(3),$(TOP_BUILD))/reports/$(1)/clock_$${mode}_$$corner.rpt $(if $(2),SPEF_FILE=$(2)) \
		$(call pnr_run,flow/top/clocks.tcl,$(or $(3),$(TOP_BUILD))/logs/$(1)_clock_$${mode}_$$corner.log) \
		|| { tail -n 30 $(or $(3),$(TOP_BUILD))/logs/$(1)_clock_$${mode}_$$corner.log; exit 1; }; \
		grep '^[a-z]*, mode\|^  worst slew' $(or $(3),$(TOP_BUILD))/reports/$(1)/clock_$${mode}_$$corner.rpt; done; done

# parasitics of a routed stage by the open extractor, then its timing on them: stage, settings of the timing session
define top_routed_timing
@$(call top_env,TECH_LEF SC_LEF MACRO_LEFS SET_RC_TCL RCX_RULES) DEF_FILE=$(TOP_BUILD)/$(1).def \
	SPEF_FILE=$(TOP_BUILD)/$(1).spef openroad -threads $(TOOL_THREADS) -no_splash -exit flow/top/extract.tcl \
	>$(TOP_LOGS)/$(1)_extract.log 2>&1 $(call top_log_tail,$(TOP_LOGS)/$(1)_extract.log)
@$(call top_env,$(2)) DESIGN_INPUT=$(TOP_BUILD)/$(1).odb SPEF_FILE=$(TOP_BUILD)/$(1).spef REPORTS_DIR=$(TOP_REPORTS)/$(1) \
	$(call pnr_run,flow/top/timing.tcl,$(TOP_LOGS)/$(1)_timing.log) $(call top_log_tail,$(TOP_LOGS)/$(1)_timing.log)
endef

# recipes of the final layout's products
# workload activity: level name, simulation sources
define top_activity_recipe
@echo "$(1): workload activity"
@mkdir -p $(@D)
@printf '%s\n' $(2) >$(@D)/sim.f
@$(call sim_activity_run,$(@D)/sim.f,vnle_tb,1,+test=workload +period_ns=$(TOP_ACTIVITY_PERIOD_NS),$@,$(TOP_ACTIVITY_SCOPE),$(TOP_ACTIVITY_FROM_PS),\
	$(@D)/sim.log) $(call top_log_tail,$(@D)/sim.log)
@grep '^FIGURE\|^run \|^BENCH' $(@D)/sim.log
@grep -q '^BENCH PASS' $(@D)/sim.log
endef

# static drop: level name, build folder, activity file
define top_ir_recipe
@echo "$(1): static drop"
@mkdir -p $(2)/logs $(2)/reports/6_final
@tile_power=$$($(call signoff_power_mw,$(TOP_TILE_SIGNOFF_REPORT))) \
	|| { echo "no tile power in $(TOP_TILE_SIGNOFF_REPORT)"; exit 1; }; \
	$(call top_env,$(TOP_IR_SETTINGS)) TILE_POWER_MW=$$tile_power DESIGN_INPUT=$(2)/6_final.odb \
	SPEF_FILE=$(2)/6_final.spef ACTIVITY_FILE=$(3) ACTIVITY_SCOPE=$(subst .,/,$(TOP_ACTIVITY_SCOPE)) \
	CORNERS=$(TOP_IR_CORNER) REPORTS_DIR=$(2)/reports/6_final $(call pnr_run,flow/top/ir.tcl,$(2)/logs/6_final_ir.log) \
	$(call top_log_tail,$(2)/logs/6_final_ir.log)
@{ grep '^workload' $(2)/logs/6_final_ir.log; grep -A10 'PSM-0015' $(2)/logs/6_final_ir.log | grep '^[A-Z][a-z]'; } >$@
@cat $@
endef

# GDS with the cells' and the tiles' layouts: level name, build folder
define top_gds_recipe
@echo "$(1): GDS"
@mkdir -p $(2)/logs
@$(PYTHON_EXE) flow/gds_merge.py --def $(2)/6_final.def --tech $(TOP_KLAYOUT_TECH) \
	--lef $(TOP_TECH_LEF) $(TOP_SC_LEF) $(TOP_MACRO_LEFS) --gds $(TOP_GDS_FILES) \
	--pin-datatype $(TOP_GDS_PIN_DATATYPE) --allow-empty '$(TOP_GDS_ALLOW_EMPTY)' \
	--out $@ >$(2)/logs/6_final_gds.log 2>&1 $(call top_log_tail,$(2)/logs/6_final_gds.log)
@tail -n 1 $(2)/logs/6_final_gds.log
endef

# abstract and timing views, each corner in a session of its own: level name, build folder
# The timing views come from the constraints without the driving cell, which would be counted into every arc.
define top_views_recipe
@echo "$(1): views"
@mkdir -p $(2)/logs $(2)/views
@grep -v '^set_driving_cell' $(TOP_SDC_FILE) >$(2)/views/$(TOP_DESIGN_NAME).views.sdc
@for view in lef ss tt ff; do \
	$(call top_env,$(TOP_COMMON_SETTINGS) TYPICAL_LIB_FILES MACRO_TYPICAL_LIBS) SDC_FILE=$(2)/views/$(TOP_DESIGN_NAME).views.sdc \
	DESIGN_INPUT=$(2)/6_final.odb DESIGN_OUTPUT=$(2)/views/$(TOP_DESIGN_NAME) \
	SPEF_FILE=$(2)/6_final.spef VIEW=$$view CORNERS=$$([ $$view = lef ] && echo ss || echo $$view) \
	$(call pnr_run,flow/top/views.tcl,$(2)/logs/views_$$view.log) \
	|| { tail -n 30 $(2)/logs/views_$$view.log; exit 1; }; done
endef

# shift timing views, each corner in a session of its own: level name, build folder
# The tiles are read by their own shift views, so that the arcs of scan_en and of the chains run through them.
top_shift_macro_libs = $(patsubst $(TOP_TILE_VIEWS)/vnle_tile_%,$(TOP_TILE_VIEWS)/vnle_tile_shift_%,$(TOP_MACRO_$(1)_LIBS))

define top_shift_views_recipe
@echo "$(1): shift timing views"
@mkdir -p $(2)/logs $(2)/views
@$(call views_shift_sdc,$(TOP_SHIFT_SDC_FILE),$(TOP_SCAN_ENABLE_CLOCKS),$(2)/views/$(TOP_DESIGN_NAME).shift.views.sdc)
@for corner in ss tt ff; do \
	$(call top_env,$(filter-out MACRO_%,$(TOP_COMMON_SETTINGS)) MACRO_LEFS TYPICAL_LIB_FILES) \
	MACRO_SLOW_LIBS='$(call top_shift_macro_libs,SLOW)' MACRO_FAST_LIBS='$(call top_shift_macro_libs,FAST)' \
	MACRO_TYPICAL_LIBS='$(call top_shift_macro_libs,TYPICAL)' SDC_FILE=$(2)/views/$(TOP_DESIGN_NAME).shift.views.sdc \
	DESIGN_INPUT=$(2)/6_final.odb DESIGN_OUTPUT=$(2)/views/$(TOP_DESIGN_NAME)_shift \
	SPEF_FILE=$(2)/6_final.spef VIEW=$$corner CORNERS=$$corner \
	$(call pnr_run,flow/top/views.tcl,$(2)/logs/views_shift_$$corner.log) \
	|| { tail -n 30 $(2)/logs/views_shift_$$corner.log; exit 1; }; done
endef

# picture of the final layout: level name, build folder
define top_image_recipe
@echo "$(1): picture of the final layout"
@QT_QPA_PLATFORM=offscreen $(call top_env,TECH_LEF SC_LEF MACRO_LEFS) DEF_FILE=$(2)/6_final.def IMAGE_FILE=$@ \
	IMAGE_RESOLUTION=0.2 openroad -no_splash -exit flow/top/image.tcl >$(2)/logs/6_final_image.log 2>&1 \
	$(call top_log_tail,$(2)/logs/6_final_image.log)
endef

# The tile's views are read as they stand. These rules never rebuild the tile, and a missing view stops the hash.
TOP_TILE_INPUTS = $(TOP_TILE_VIEWS)/vnle_tile.lef $(TOP_TILE_VIEWS)/vnle_tile_ss.lib $(TOP_TILE_VIEWS)/vnle_tile_ff.lib

.PHONY: synth-top floorplan-top place-top groute-top image-top congestion-top early-top cts-top route-top eco-top \
	final-top equiv-top-final activity-top ir-top gds-top views-top image-top-final image-top-spares

# synthesis
synth-top: $(TOP_BUILD)/1_synth.v

$(TOP_HASH)/1_synth: FORCE
	$(call top_hash,$(TOP_SYNTH_SETTINGS),$(TOP_VERILOG_FILES) $(TOP_SDC_FILE) $(TOP_TILE_INPUTS) tools/synth.tcl tools/tools.mk)

$(TOP_BUILD)/1_synth.v: $(TOP_HASH)/1_synth
	@echo "$(TOP_DESIGN_NAME): synthesis"
	@mkdir -p $(TOP_LOGS)
	@printf '%s\n' $(TOP_VERILOG_FILES) >$(TOP_BUILD)/1_synth.f
	@$(call synth_run,$(TOP_DESIGN_NAME),$(TOP_BUILD)/1_synth.f,$(TOP_PARAMETERS),$(TOP_SDC_FILE),$@,\
		$(TOP_REPORTS)/1_synth,$(TOP_SLOW_LIB_FILES) $(TOP_MACRO_SLOW_LIBS),$(TOP_TECH_LEF) $(TOP_SC_LEF),\
		$(TOP_SYNTH_DONT_USE_CELLS),$(TOP_LOGS)/1_synth.log) $(call top_log_tail,$(TOP_LOGS)/1_synth.log)
	@grep -v '^#' $(TOP_REPORTS)/1_synth/results.txt

# floorplan: tiles, SRAMs, keep-outs, scan flops, taps, power grid and pins
floorplan-top: $(TOP_BUILD)/2_floorplan.odb

$(TOP_HASH)/2_floorplan: $(TOP_BUILD)/1_synth.v FORCE
	$(call top_hash,$(TOP_FLOORPLAN_SETTINGS),$< $(TOP_SDC_FILE) $(TOP_TILE_INPUTS) tools/tools.mk $(TOP_PNR_OPTIONS) \
		flow/spares.tcl $(addprefix flow/top/,setup.tcl floorplan.tcl scan_swap.tcl pdn.tcl))

$(TOP_BUILD)/2_floorplan.odb $(TOP_BUILD)/2_floorplan.def &: $(TOP_HASH)/2_floorplan
	@echo "$(TOP_DESIGN_NAME): floorplan"
	@mkdir -p $(TOP_LOGS)
	@$(call top_env,$(TOP_FLOORPLAN_SETTINGS)) DESIGN_INPUT=$(TOP_BUILD)/1_synth.v DESIGN_OUTPUT=$(TOP_BUILD)/2_floorplan \
		$(call pnr_run,flow/top/floorplan.tcl,$(TOP_LOGS)/2_floorplan.log) $(call top_log_tail,$(TOP_LOGS)/2_floorplan.log)
	@grep '^floorplan:' $(TOP_LOGS)/2_floorplan.log

# placement, scan chains and repair
place-top: $(TOP_BUILD)/3_place.odb

$(TOP_HASH)/3_place: $(TOP_BUILD)/2_floorplan.odb FORCE
	$(call top_hash,$(TOP_PLACE_SETTINGS),$< $(TOP_SDC_FILE) $(TOP_TILE_INPUTS) tools/tools.mk $(TOP_PNR_OPTIONS) \
		$(addprefix flow/top/,setup.tcl place.tcl scan_stitch.tcl))

$(TOP_BUILD)/3_place.odb $(TOP_BUILD)/3_place.def $(TOP_BUILD)/3_place.v &: $(TOP_HASH)/3_place
	@echo "$(TOP_DESIGN_NAME): placement"
	@mkdir -p $(TOP_LOGS)
	@$(call top_env,$(TOP_PLACE_SETTINGS)) DESIGN_INPUT=$(TOP_BUILD)/2_floorplan.odb DESIGN_OUTPUT=$(TOP_BUILD)/3_place \
		REPORTS_DIR=$(TOP_REPORTS)/3_place $(call pnr_run,flow/top/place.tcl,$(TOP_LOGS)/3_place.log) \
		$(call top_log_tail,$(TOP_LOGS)/3_place.log)
	@grep -v '^wrote' $(TOP_REPORTS)/3_place/timing.rpt

# global route
groute-top: $(TOP_BUILD)/4_groute.odb

$(TOP_HASH)/4_groute: $(TOP_BUILD)/3_place.odb FORCE
	$(call top_hash,$(TOP_GROUTE_SETTINGS),$< $(TOP_SDC_FILE) $(TOP_TILE_INPUTS) tools/tools.mk $(TOP_PNR_OPTIONS) \
		$(addprefix flow/top/,setup.tcl resources.tcl groute.tcl))

$(TOP_BUILD)/4_groute.odb $(TOP_BUILD)/4_groute.def $(TOP_BUILD)/4_groute.segments &: $(TOP_HASH)/4_groute
	@echo "$(TOP_DESIGN_NAME): global route"
	@mkdir -p $(TOP_LOGS)
	@$(call top_env,$(TOP_GROUTE_SETTINGS)) DESIGN_INPUT=$(TOP_BUILD)/3_place.odb DESIGN_OUTPUT=$(TOP_BUILD)/4_groute \
		REPORTS_DIR=$(TOP_REPORTS)/4_groute $(call pnr_run,flow/top/groute.tcl,$(TOP_LOGS)/4_groute.log) \
		$(call top_log_tail,$(TOP_LOGS)/4_groute.log)
	@grep -v '^wrote' $(TOP_REPORTS)/4_groute/timing.rpt

# clock trees, port budgets from the trees, setup and hold repair
cts-top: $(TOP_BUILD)/4_cts.odb

$(TOP_HASH)/4_cts: $(TOP_BUILD)/3_place.odb FORCE
	$(call top_hash,$(TOP_CTS_SETTINGS) TYPICAL_LIB_FILES MACRO_TYPICAL_LIBS,$< $(TOP_SDC_FILE) $(TOP_SHIFT_SDC_FILE) \
		$(TOP_TILE_INPUTS) $(TOP_TILE_VIEWS)/vnle_tile_tt.lib tools/tools.mk $(TOP_PNR_OPTIONS) \
		flow/repair.tcl $(addprefix flow/top/,setup.tcl resources.tcl coefficient_budget.tcl carrier_nets.tcl cts.tcl port_lead.tcl clock_nets.tcl report.tcl clocks.tcl) flow/clock_report.tcl)

$(TOP_BUILD)/4_cts.odb $(TOP_BUILD)/4_cts.def &: $(TOP_HASH)/4_cts
	@echo "$(TOP_DESIGN_NAME): clock trees"
	@mkdir -p $(TOP_LOGS)
	@$(call top_env,$(TOP_CTS_SETTINGS)) DESIGN_INPUT=$(TOP_BUILD)/3_place.odb DESIGN_OUTPUT=$(TOP_BUILD)/4_cts \
		REPORTS_DIR=$(TOP_REPORTS)/4_cts $(call pnr_run,flow/top/cts.tcl,$(TOP_LOGS)/4_cts.log) \
		$(call top_log_tail,$(TOP_LOGS)/4_cts.log)
	@grep -v '^wrote' $(TOP_REPORTS)/4_cts/timing.rpt
	@$(call top_clock_reports,4_cts,)

# global and detailed route, with repair on the global routes
route-top: $(TOP_BUILD)/5_route.odb

$(TOP_HASH)/5_route: $(TOP_BUILD)/4_cts.odb FORCE
	$(call top_hash,$(TOP_ROUTE_SETTINGS),$< $(TOP_SDC_FILE) $(TOP_TILE_INPUTS) tools/tools.mk $(TOP_PNR_OPTIONS) \
		flow/repair.tcl $(addprefix flow/top/,setup.tcl resources.tcl coefficient_budget.tcl route.tcl extract.tcl timing.tcl parasitics.tcl report.tcl))

$(TOP_BUILD)/5_route.odb $(TOP_BUILD)/5_route.def $(TOP_BUILD)/5_route.spef &: $(TOP_HASH)/5_route
	@echo "$(TOP_DESIGN_NAME): routing"
	@mkdir -p $(TOP_LOGS)
	@$(call top_env,$(TOP_ROUTE_SETTINGS)) DESIGN_INPUT=$(TOP_BUILD)/4_cts.odb DESIGN_OUTPUT=$(TOP_BUILD)/5_route \
		REPORTS_DIR=$(TOP_REPORTS)/5_route $(call pnr_run,flow/top/route.tcl,$(TOP_LOGS)/5_route.log) \
		$(call top_log_tail,$(TOP_LOGS)/5_route.log)
	$(call top_routed_timing,5_route,$(TOP_ROUTE_SETTINGS))
	@grep -v '^wrote' $(TOP_REPORTS)/5_route/timing.rpt

# last repairs on the routed top, with only the changed nets routed again
eco-top: $(TOP_BUILD)/6_eco.odb

$(TOP_HASH)/6_eco: $(TOP_BUILD)/5_route.odb FORCE
	$(call top_hash,$(TOP_ROUTE_SETTINGS),$< $(TOP_BUILD)/5_route.spef $(TOP_SDC_FILE) $(TOP_SHIFT_SDC_FILE) \
		$(TOP_TILE_INPUTS) tools/tools.mk $(TOP_PNR_OPTIONS) \
		flow/repair.tcl $(addprefix flow/top/,setup.tcl resources.tcl coefficient_budget.tcl carrier_nets.tcl eco.tcl extract.tcl timing.tcl parasitics.tcl report.tcl))

$(TOP_BUILD)/6_eco.odb $(TOP_BUILD)/6_eco.def $(TOP_BUILD)/6_eco.spef &: $(TOP_HASH)/6_eco
	@echo "$(TOP_DESIGN_NAME): routed repair"
	@mkdir -p $(TOP_LOGS)
	@$(call top_env,$(TOP_ROUTE_SETTINGS)) DESIGN_INPUT=$(TOP_BUILD)/5_route.odb DESIGN_OUTPUT=$(TOP_BUILD)/6_eco \
		REPORTS_DIR=$(TOP_REPORTS)/6_eco $(call pnr_run,flow/top/eco.tcl,$(TOP_LOGS)/6_eco.log) \
		$(call top_log_tail,$(TOP_LOGS)/6_eco.log)
	$(call top_routed_timing,6_eco,$(TOP_ROUTE_SETTINGS))
	@grep -v '^wrote' $(TOP_REPORTS)/6_eco/timing.rpt

# fill, final database and netlist, checks and clock reports
final-top: $(TOP_BUILD)/6_final.odb

$(TOP_HASH)/6_final: $(TOP_BUILD)/6_eco.odb FORCE
	$(call top_hash,$(TOP_FINAL_SETTINGS) $(TOP_CTS_SETTINGS) TYPICAL_LIB_FILES MACRO_TYPICAL_LIBS,$< $(TOP_SDC_FILE) \
		$(TOP_SHIFT_SDC_FILE) $(TOP_TILE_INPUTS) $(TOP_TILE_VIEWS)/vnle_tile_tt.lib tools/tools.mk $(TOP_PNR_OPTIONS) \
		$(addprefix flow/top/,setup.tcl finish.tcl extract.tcl timing.tcl parasitics.tcl report.tcl clocks.tcl) flow/clock_report.tcl)

$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef &: $(TOP_HASH)/6_final
	@echo "$(TOP_DESIGN_NAME): final layout"
	@mkdir -p $(TOP_LOGS)
	@$(call top_env,$(TOP_FINAL_SETTINGS)) DESIGN_INPUT=$(TOP_BUILD)/6_eco.odb DESIGN_OUTPUT=$(TOP_BUILD)/6_final \
		REPORTS_DIR=$(TOP_REPORTS)/6_final $(call pnr_run,flow/top/finish.tcl,$(TOP_LOGS)/6_final.log) \
		$(call top_log_tail,$(TOP_LOGS)/6_final.log)
	$(call top_routed_timing,6_final,$(TOP_FINAL_SETTINGS))
	@grep -v '^wrote' $(TOP_REPORTS)/6_final/timing.rpt
	@$(call top_clock_reports,6_final,$(TOP_BUILD)/6_final.spef)

# equivalence of the final netlist with the RTL, the tiles and SRAMs compared at their pins
equiv-top-final: $(TOP_BUILD)/equiv/passed

$(TOP_HASH)/equiv: $(TOP_BUILD)/6_final.v $(TOP_BUILD)/1_synth.v FORCE
	$(call top_hash,PARAMETERS SLOW_LIB_FILES MACRO_SLOW_LIBS,$(TOP_BUILD)/6_final.v $(TOP_BUILD)/1_synth.v \
		$(TOP_VERILOG_FILES) tools/tools.mk tools/equiv.sh)

$(TOP_BUILD)/equiv/passed: $(TOP_HASH)/equiv
	@echo "$(TOP_DESIGN_NAME): equivalence of the final netlist"
	@rm -f $@
	@$(call equiv_run,$(TOP_DESIGN_NAME),$(TOP_BUILD)/1_synth.f,$(TOP_PARAMETERS),$(TOP_BUILD)/6_final.v,\
		$(TOP_REPORTS)/1_synth/stages,$(TOP_BUILD)/equiv,$(TOP_SLOW_LIB_FILES) $(TOP_MACRO_SLOW_LIBS),\
		$(TOP_LOGS)/equiv.log,clk s_axil_aclk) $(call top_log_tail,$(TOP_LOGS)/equiv.log)
	@tail -n 1 $(TOP_LOGS)/equiv.log
	@touch $@

# workload activity of the final netlists, with the tile's netlist in every tile
TOP_ACTIVITY := $(TOP_BUILD)/activity/workload.saif
TOP_ACTIVITY_CASE := $(addprefix tests/cases/workload/,meta.hex stim.hex expect.hex axi.hex axi_expect.hex)
TOP_ACTIVITY_SOURCES = $(CHECKS_MODELS) $(CHECKS_SRAM_MODELS) $(TOP_BUILD)/6_final.v $(TILE_BUILD)/6_final.v tb/vnle_tb.sv

activity-top: $(TOP_ACTIVITY)

# The cell models' rule is read after this file, so the hash step asks for the models itself.
$(TOP_HASH)/activity: $(TOP_BUILD)/6_final.v FORCE
	@$(MAKE) --no-print-directory -s $(CHECKS_CELL_MODELS)
	$(call top_hash,$(TOP_ACTIVITY_SETTINGS),$(TOP_ACTIVITY_SOURCES) $(TOP_ACTIVITY_CASE) tools/tools.mk)

$(TOP_ACTIVITY): $(TOP_HASH)/activity
	$(call top_activity_recipe,$(TOP_DESIGN_NAME),$(TOP_ACTIVITY_SOURCES))

# static drop of each supply net under the workload
# The tiles draw the power of the tile's own sign-off run, which must exist.
ir-top: $(TOP_REPORTS)/6_final/ir.log

$(TOP_HASH)/ir: $(TOP_BUILD)/6_final.odb $(TOP_ACTIVITY) FORCE
	$(call top_hash,$(TOP_IR_SETTINGS),$< $(TOP_BUILD)/6_final.spef $(TOP_ACTIVITY) $(TOP_TILE_SIGNOFF_REPORT) $(TOP_SDC_FILE) \
		$(TOP_TILE_INPUTS) $(TOP_TILE_VIEWS)/vnle_tile_tt.lib tools/tools.mk $(TOP_PNR_OPTIONS) flow/top/setup.tcl flow/top/activity.tcl flow/top/ir.tcl)

$(TOP_REPORTS)/6_final/ir.log: $(TOP_HASH)/ir
	$(call top_ir_recipe,$(TOP_DESIGN_NAME),$(TOP_BUILD),$(TOP_ACTIVITY))

# GDS with the cells' and the tiles' layouts
gds-top: $(TOP_BUILD)/6_final.gds

$(TOP_HASH)/gds: $(TOP_BUILD)/6_final.def FORCE
	$(call top_hash,$(TOP_GDS_SETTINGS),$< $(TOP_TILE_GDS) flow/gds_merge.py)

$(TOP_BUILD)/6_final.gds: $(TOP_HASH)/gds
	$(call top_gds_recipe,$(TOP_DESIGN_NAME),$(TOP_BUILD))

# abstract and timing views of the final top
TOP_VIEWS := $(addprefix $(TOP_BUILD)/views/$(TOP_DESIGN_NAME),.lef _ss.lib _tt.lib _ff.lib)
views-top: $(TOP_VIEWS)

$(TOP_HASH)/views: $(TOP_BUILD)/6_final.odb FORCE
	$(call top_hash,$(TOP_COMMON_SETTINGS) TYPICAL_LIB_FILES MACRO_TYPICAL_LIBS,$< $(TOP_BUILD)/6_final.spef $(TOP_SDC_FILE) \
		$(TOP_TILE_INPUTS) $(TOP_TILE_VIEWS)/vnle_tile_tt.lib tools/tools.mk $(TOP_PNR_OPTIONS) flow/top/setup.tcl flow/top/views.tcl flow/top/parasitics.tcl \
		flow/liberty_outline.tcl)

$(TOP_VIEWS) &: $(TOP_HASH)/views
	$(call top_views_recipe,$(TOP_DESIGN_NAME),$(TOP_BUILD))

# shift timing views of the final top, with scan_en timed on both clocks, since chain 3 holds the aclk flops
TOP_SHIFT_VIEWS := $(addprefix $(TOP_BUILD)/views/$(TOP_DESIGN_NAME)_shift,_ss.lib _tt.lib _ff.lib)
TOP_SCAN_ENABLE_CLOCKS := clk aclk
TOP_SCAN_ENABLE_DELAY = $(VIEWS_SCAN_ENABLE) $(VIEWS_SCAN_ENABLE_DELAY)
views-top: $(TOP_SHIFT_VIEWS)

$(TOP_HASH)/views_shift: $(TOP_BUILD)/6_final.odb FORCE
	$(call top_hash,$(TOP_COMMON_SETTINGS) TYPICAL_LIB_FILES MACRO_TYPICAL_LIBS SCAN_ENABLE_CLOCKS SCAN_ENABLE_DELAY,$< \
		$(TOP_BUILD)/6_final.spef $(TOP_SHIFT_SDC_FILE) $(TOP_TILE_VIEWS)/vnle_tile.lef \
		$(foreach corner,ss tt ff,$(TOP_TILE_VIEWS)/vnle_tile_shift_$(corner).lib) tools/tools.mk $(TOP_PNR_OPTIONS) \
		flow/top/setup.tcl flow/top/views.tcl flow/top/parasitics.tcl flow/liberty_outline.tcl)

$(TOP_SHIFT_VIEWS) &: $(TOP_HASH)/views_shift
	$(call top_shift_views_recipe,$(TOP_DESIGN_NAME),$(TOP_BUILD))

# picture of the final layout
image-top-final: $(TOP_BUILD)/6_final.png

$(TOP_HASH)/image_6_final: $(TOP_BUILD)/6_final.def FORCE
	$(call top_hash,TECH_LEF SC_LEF MACRO_LEFS,$< flow/top/image.tcl)

$(TOP_BUILD)/6_final.png: $(TOP_HASH)/image_6_final
	$(call top_image_recipe,$(TOP_DESIGN_NAME),$(TOP_BUILD))

# the spare clusters and revision cells of the final layout
image-top-spares: $(TOP_BUILD)/6_final.spares.png

$(TOP_HASH)/image_spares: $(TOP_BUILD)/6_final.def FORCE
	$(call top_hash,TECH_LEF SC_LEF MACRO_LEFS,$< flow/top/image.tcl flow/spare_map.tcl)

$(TOP_BUILD)/6_final.spares.png: $(TOP_HASH)/image_spares
	@echo "$(TOP_DESIGN_NAME): picture of the spare clusters"
	@QT_QPA_PLATFORM=offscreen $(call top_env,TECH_LEF SC_LEF MACRO_LEFS) DEF_FILE=$(TOP_BUILD)/6_final.def IMAGE_FILE=$@ SPARE_MAP=1 \
		IMAGE_RESOLUTION=0.2 openroad -no_splash -exit flow/top/image.tcl >$(TOP_LOGS)/6_final_spares_image.log 2>&1 \
		$(call top_log_tail,$(TOP_LOGS)/6_final_spares_image.log)

# pictures of the placement and of the global-route congestion, with the spine section count
image-top: $(TOP_BUILD)/3_place.png
congestion-top: $(TOP_BUILD)/4_groute_congestion.png

$(TOP_BUILD)/3_place.png: $(TOP_BUILD)/3_place.def flow/top/image.tcl
	@echo "$(TOP_DESIGN_NAME): picture"
	@QT_QPA_PLATFORM=offscreen $(call top_env,TECH_LEF SC_LEF MACRO_LEFS) DEF_FILE=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=0.2 \
		openroad -no_splash -exit flow/top/image.tcl >$(TOP_LOGS)/3_place_image.log 2>&1 \
		$(call top_log_tail,$(TOP_LOGS)/3_place_image.log)

$(TOP_BUILD)/4_groute_congestion.png: $(TOP_BUILD)/4_groute.segments $(TOP_BUILD)/4_groute.def flow/top/route_map.py
	@echo "$(TOP_DESIGN_NAME): congestion map and spine section count"
	@python3 flow/top/route_map.py --segments $< --def $(TOP_BUILD)/4_groute.def --tech-lef $(TOP_TECH_LEF) \
		--macro-lefs $(TOP_MACRO_LEFS) --congestion-report $(TOP_REPORTS)/4_groute/congestion.rpt \
		--adjustment $(TOP_LAYER_ADJUSTMENT) --image $@ --report $(TOP_REPORTS)/4_groute/spine.rpt

# sign-off of constraints and taps
early-top: $(TOP_BUILD)/3_place.def
	signoff run signoff/vnle_top.toml --early $<

# lead of the carrier inputs' registers at each corner and their hold cells, one corner a session, on the final layout
# The table fails where an input has more than PORT_TABLE_MAX_CELLS hold cells. The negative case plants a second
# cell on one input of a copy of the reports.
PORT_TABLE_BUILD ?= $(TOP_BUILD)
PORT_TABLE_OUT ?= build/port-table
PORT_TABLE_MAX_CELLS := 1

.PHONY: port-table-top port-table-negative

port-table-top:
	@mkdir -p $(PORT_TABLE_OUT)
	@for corner in ss tt ff; do \
		$(call top_env,$(TOP_COMMON_SETTINGS) TYPICAL_LIB_FILES MACRO_TYPICAL_LIBS PORT_LEAD_INPUTS) CORNERS=$$corner \
		DESIGN_INPUT=$(PORT_TABLE_BUILD)/6_final.odb SPEF_FILE=$(PORT_TABLE_BUILD)/6_final.spef \
		PORT_ARRIVAL_REPORT=$(PORT_TABLE_OUT)/port_$$corner.rpt \
		$(call pnr_run,flow/top/port_arrival.tcl,$(PORT_TABLE_OUT)/port_$$corner.log) \
		|| { tail -n 30 $(PORT_TABLE_OUT)/port_$$corner.log; exit 1; }; done
	@python3 flow/top/port_table.py --reports $(PORT_TABLE_OUT)/port --margin $(TOP_HOLD_MARGIN) \
		--max-cells $(PORT_TABLE_MAX_CELLS) >$(PORT_TABLE_OUT)/table.txt; status=$$?; cat $(PORT_TABLE_OUT)/table.txt; \
		exit $$status

port-table-negative:
	@rm -rf $(PORT_TABLE_OUT)/negative
	@mkdir -p $(PORT_TABLE_OUT)/negative
	@for corner in ss tt ff; do test -f $(PORT_TABLE_OUT)/port_$$corner.rpt \
		|| { echo "FAIL no $(PORT_TABLE_OUT)/port_$$corner.rpt: run make port-table-top first"; exit 1; }; \
		awk -F'\t' -v OFS='\t' '$$1 == "hold" && !planted { $$3 = 2; $$4 = "HB1xp67+HB1xp67"; planted = 1 } 1' \
		$(PORT_TABLE_OUT)/port_$$corner.rpt >$(PORT_TABLE_OUT)/negative/port_$$corner.rpt; done
	@! python3 flow/top/port_table.py --reports $(PORT_TABLE_OUT)/negative/port --margin $(TOP_HOLD_MARGIN) \
		--max-cells $(PORT_TABLE_MAX_CELLS) >$(PORT_TABLE_OUT)/negative/table.txt \
		|| { echo "FAIL port-table passed a copy with a second hold cell on one input"; exit 1; }
	@grep '^FAIL' $(PORT_TABLE_OUT)/negative/table.txt
