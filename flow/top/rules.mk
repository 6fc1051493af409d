include flow/top/settings.mk

TOP_BUILD := build/vnle_top
TOP_HASH := $(TOP_BUILD)/hash
TOP_LOGS := $(TOP_BUILD)/logs
TOP_REPORTS := $(TOP_BUILD)/reports

top_settings = $(foreach name,$(1),$(name)=$(TOP_$(name)))
top_env = $(foreach name,$(1),$(name)='$(TOP_$(name))')
top_hash = @flow/stage_hash.sh $@ '$(call top_settings,$(1)) $(TOOL_VERSIONS)' $(2)
top_log_tail = || { tail -n 30 $(1); exit 1; }

# The tile's views are read as they stand: these rules never rebuild the tile, and a missing view stops the hash.
TOP_TILE_INPUTS = $(TOP_TILE_VIEWS)/vnle_tile.lef $(TOP_TILE_VIEWS)/vnle_tile_ss.lib $(TOP_TILE_VIEWS)/vnle_tile_ff.lib

.PHONY: synth-top floorplan-top place-top groute-top image-top congestion-top early-top

# synthesis
synth-top: $(TOP_BUILD)/1_synth.v

$(TOP_HASH)/1_synth: FORCE
	$(call top_hash,$(TOP_SYNTH_SETTINGS),$(TOP_VERILOG_FILES) $(TOP_SDC_FILE) $(TOP_TILE_INPUTS) tools/synth.tcl tools/tools.mk)

# A hardened block takes no parameter, so the tile instances lose theirs in a copy of the top.
$(TOP_BUILD)/1_synth.v: $(TOP_HASH)/1_synth
	@echo "$(TOP_DESIGN_NAME): synthesis"
	@mkdir -p $(TOP_LOGS)
	@perl -0pe 's/vnle_tile\s*#\(\s*\.SECOND_ORDER_TERMS\(\w+\)\s*\)/vnle_tile/g' rtl/vnle_top.v >$(TOP_BUILD)/vnle_top.v
	@printf '%s\n' $(patsubst rtl/vnle_top.v,$(TOP_BUILD)/vnle_top.v,$(TOP_VERILOG_FILES)) >$(TOP_BUILD)/1_synth.f
	@$(call synth_run,$(TOP_DESIGN_NAME),$(TOP_BUILD)/1_synth.f,$(TOP_PARAMETERS),$(TOP_SDC_FILE),$@,\
		$(TOP_REPORTS)/1_synth,$(TOP_SLOW_LIB_FILES) $(TOP_MACRO_SLOW_LIBS),$(TOP_TECH_LEF) $(TOP_SC_LEF),\
		$(TOP_SYNTH_DONT_USE_CELLS),$(TOP_LOGS)/1_synth.log) $(call top_log_tail,$(TOP_LOGS)/1_synth.log)
	@grep -v '^#' $(TOP_REPORTS)/1_synth/results.txt

# floorplan: tiles, SRAMs, keep-outs, scan flops, taps, power grid and pins
floorplan-top: $(TOP_BUILD)/2_floorplan.odb

$(TOP_HASH)/2_floorplan: $(TOP_BUILD)/1_synth.v FORCE
	$(call top_hash,$(TOP_FLOORPLAN_SETTINGS),$< $(TOP_SDC_FILE) $(TOP_TILE_INPUTS) tools/tools.mk \
		$(addprefix flow/top/,setup.tcl floorplan.tcl scan_swap.tcl pdn.tcl))

$(TOP_BUILD)/2_floorplan.odb $(TOP_BUILD)/2_floorplan.def &: $(TOP_HASH)/2_floorplan
	@echo "$(TOP_DESIGN_NAME): floorplan"
	@mkdir -p $(TOP_LOGS)
	@$(call top_env,$(TOP_FLOORPLAN_SETTINGS)) DESIGN_INPUT=$(TOP_BUILD)/1_synth.v DESIGN_OUTPUT=$(TOP_BUILD)/2_floorplan \
		$(call pnr_run,flow/top/floorplan.tcl,$(TOP_LOGS)/2_floorplan.log) $(call top_log_tail,$(TOP_LOGS)/2_floorplan.log)
	@grep '^floorplan:' $(TOP_LOGS)/2_floorplan.log

# placement, scan chains and repair
place-top: $(TOP_BUILD)/3_place.odb

$(TOP_HASH)/3_place: $(TOP_BUILD)/2_floorplan.odb FORCE
	$(call top_hash,$(TOP_PLACE_SETTINGS),$< $(TOP_SDC_FILE) $(TOP_TILE_INPUTS) tools/tools.mk \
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
	$(call top_hash,$(TOP_GROUTE_SETTINGS),$< $(TOP_SDC_FILE) $(TOP_TILE_INPUTS) tools/tools.mk \
		$(addprefix flow/top/,setup.tcl groute.tcl))

$(TOP_BUILD)/4_groute.odb $(TOP_BUILD)/4_groute.def $(TOP_BUILD)/4_groute.segments &: $(TOP_HASH)/4_groute
	@echo "$(TOP_DESIGN_NAME): global route"
	@mkdir -p $(TOP_LOGS)
	@$(call top_env,$(TOP_GROUTE_SETTINGS)) DESIGN_INPUT=$(TOP_BUILD)/3_place.odb DESIGN_OUTPUT=$(TOP_BUILD)/4_groute \
		REPORTS_DIR=$(TOP_REPORTS)/4_groute $(call pnr_run,flow/top/groute.tcl,$(TOP_LOGS)/4_groute.log) \
		$(call top_log_tail,$(TOP_LOGS)/4_groute.log)
	@grep -v '^wrote' $(TOP_REPORTS)/4_groute/timing.rpt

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
