include flow/tile/settings.mk

TILE_BUILD := build/vnle_tile
TILE_HASH := $(TILE_BUILD)/hash
TILE_LOGS := $(TILE_BUILD)/logs
TILE_REPORTS := $(TILE_BUILD)/reports

tile_settings = $(foreach name,$(1),$(name)=$(TILE_$(name)))
tile_env = $(foreach name,$(1),$(name)='$(TILE_$(name))')
tile_hash = @flow/stage_hash.sh $@ '$(call tile_settings,$(1)) $(TOOL_VERSIONS)' $(2)
tile_log_tail = || { tail -n 30 $(1); exit 1; }

.PHONY: synth-tile floorplan-tile place-tile views-tile-placed image-tile equiv-tile check-tile early-tile

# synthesis
synth-tile: $(TILE_BUILD)/1_synth.v

$(TILE_HASH)/1_synth: FORCE
	$(call tile_hash,$(TILE_SYNTH_SETTINGS),$(TILE_VERILOG_FILES) $(TILE_SDC_FILE) tools/synth.tcl tools/tools.mk)

$(TILE_BUILD)/1_synth.v: $(TILE_HASH)/1_synth
	@echo "$(TILE_DESIGN_NAME): synthesis"
	@mkdir -p $(TILE_LOGS)
	@printf '%s\n' $(TILE_VERILOG_FILES) >$(TILE_BUILD)/1_synth.f
	@$(call synth_run,$(TILE_DESIGN_NAME),$(TILE_BUILD)/1_synth.f,$(TILE_PARAMETERS),$(TILE_SDC_FILE),$@,\
		$(TILE_REPORTS)/1_synth,$(TILE_SLOW_LIB_FILES),$(TILE_TECH_LEF) $(TILE_SC_LEF),$(TILE_SYNTH_DONT_USE_CELLS),\
		$(TILE_LOGS)/1_synth.log) $(call tile_log_tail,$(TILE_LOGS)/1_synth.log)

# floorplan, scan flops, taps and power grid
floorplan-tile: $(TILE_BUILD)/2_floorplan.odb

$(TILE_HASH)/2_floorplan: $(TILE_BUILD)/1_synth.v FORCE
	$(call tile_hash,$(TILE_FLOORPLAN_SETTINGS),$< $(TILE_SDC_FILE) tools/tools.mk \
		$(addprefix flow/tile/,setup.tcl floorplan.tcl scan_swap.tcl pdn.tcl))

$(TILE_BUILD)/2_floorplan.odb $(TILE_BUILD)/2_floorplan.def &: $(TILE_HASH)/2_floorplan
	@echo "$(TILE_DESIGN_NAME): floorplan"
	@mkdir -p $(TILE_LOGS)
	@$(call tile_env,$(TILE_FLOORPLAN_SETTINGS)) DESIGN_INPUT=$(TILE_BUILD)/1_synth.v DESIGN_OUTPUT=$(TILE_BUILD)/2_floorplan \
		$(call pnr_run,flow/tile/floorplan.tcl,$(TILE_LOGS)/2_floorplan.log) $(call tile_log_tail,$(TILE_LOGS)/2_floorplan.log)

# placement and scan chains
place-tile: $(TILE_BUILD)/3_place.odb

$(TILE_HASH)/3_place: $(TILE_BUILD)/2_floorplan.odb FORCE
	$(call tile_hash,$(TILE_PLACE_SETTINGS),$< $(TILE_SDC_FILE) tools/tools.mk \
		$(addprefix flow/tile/,setup.tcl place.tcl scan_stitch.tcl))

$(TILE_BUILD)/3_place.odb $(TILE_BUILD)/3_place.def $(TILE_BUILD)/3_place.v &: $(TILE_HASH)/3_place
	@echo "$(TILE_DESIGN_NAME): placement"
	@mkdir -p $(TILE_LOGS)
	@$(call tile_env,$(TILE_PLACE_SETTINGS)) DESIGN_INPUT=$(TILE_BUILD)/2_floorplan.odb DESIGN_OUTPUT=$(TILE_BUILD)/3_place \
		REPORTS_DIR=$(TILE_REPORTS)/3_place $(call pnr_run,flow/tile/place.tcl,$(TILE_LOGS)/3_place.log) \
		$(call tile_log_tail,$(TILE_LOGS)/3_place.log)
	@grep -v '^wrote' $(TILE_REPORTS)/3_place/timing.rpt

# abstract and timing views of the placed tile
TILE_VIEWS := $(addprefix $(TILE_BUILD)/views/$(TILE_DESIGN_NAME),.lef _ss.lib _ff.lib)
views-tile-placed: $(TILE_VIEWS)

$(TILE_HASH)/views: $(TILE_BUILD)/3_place.odb FORCE
	$(call tile_hash,$(TILE_VIEWS_SETTINGS),$< $(TILE_SDC_FILE) tools/tools.mk $(addprefix flow/tile/,setup.tcl views.tcl))

tile_view_env = $(call tile_env,$(TILE_VIEWS_SETTINGS)) SDC_FILE=$(TILE_BUILD)/views/$(TILE_DESIGN_NAME).views.sdc \
	DESIGN_INPUT=$(TILE_BUILD)/3_place.odb DESIGN_OUTPUT=$(TILE_BUILD)/views/$(TILE_DESIGN_NAME)

$(TILE_VIEWS) &: $(TILE_HASH)/views
	@echo "$(TILE_DESIGN_NAME): abstract and timing views"
	@mkdir -p $(TILE_LOGS) $(TILE_BUILD)/views
	@sed '/set_driving_cell/d' $(TILE_SDC_FILE) >$(TILE_BUILD)/views/$(TILE_DESIGN_NAME).views.sdc
	@$(tile_view_env) VIEW=lef CORNERS=ss $(call pnr_run,flow/tile/views.tcl,$(TILE_LOGS)/4_views_lef.log) \
		$(call tile_log_tail,$(TILE_LOGS)/4_views_lef.log)
	@$(tile_view_env) VIEW=ss CORNERS=ss $(call pnr_run,flow/tile/views.tcl,$(TILE_LOGS)/4_views_ss.log) \
		$(call tile_log_tail,$(TILE_LOGS)/4_views_ss.log)
	@$(tile_view_env) VIEW=ff CORNERS=ff $(call pnr_run,flow/tile/views.tcl,$(TILE_LOGS)/4_views_ff.log) \
		$(call tile_log_tail,$(TILE_LOGS)/4_views_ff.log)

# picture of the placed tile
image-tile: $(TILE_BUILD)/3_place.png

$(TILE_HASH)/image: $(TILE_BUILD)/3_place.def FORCE
	$(call tile_hash,TECH_LEF SC_LEF,$< flow/tile/image.tcl)

$(TILE_BUILD)/3_place.png: $(TILE_HASH)/image
	@echo "$(TILE_DESIGN_NAME): picture"
	@QT_QPA_PLATFORM=offscreen $(call tile_env,TECH_LEF SC_LEF) DEF_FILE=$(TILE_BUILD)/3_place.def IMAGE_FILE=$@ \
		openroad -no_splash -exit flow/tile/image.tcl >$(TILE_LOGS)/3_place_image.log 2>&1 \
		$(call tile_log_tail,$(TILE_LOGS)/3_place_image.log)

# equivalence of the placed netlist with the RTL
equiv-tile: $(TILE_BUILD)/equiv/passed

$(TILE_HASH)/equiv: $(TILE_BUILD)/3_place.v FORCE
	$(call tile_hash,PARAMETERS SLOW_LIB_FILES,$< $(TILE_BUILD)/1_synth.v $(TILE_VERILOG_FILES) tools/tools.mk tools/equiv.sh)

$(TILE_BUILD)/equiv/passed: $(TILE_HASH)/equiv
	@echo "$(TILE_DESIGN_NAME): equivalence of the placed netlist"
	@rm -f $@
	@$(call equiv_run,$(TILE_DESIGN_NAME),$(TILE_BUILD)/1_synth.f,$(TILE_PARAMETERS),$(TILE_BUILD)/3_place.v,\
		$(TILE_REPORTS)/1_synth/stages,$(TILE_BUILD)/equiv,$(TILE_SLOW_LIB_FILES),$(TILE_LOGS)/5_equiv.log) \
		$(call tile_log_tail,$(TILE_LOGS)/5_equiv.log)
	@tail -n 1 $(TILE_LOGS)/5_equiv.log
	@touch $@

# floorplan and scan targets of the placed tile
check-tile: $(TILE_BUILD)/3_place.def $(TILE_BUILD)/2_floorplan.def
	@$(call tile_env,CORE_UTILIZATION MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS SCAN_EXCLUDE TECH_LEF SC_LEF) \
		python3 flow/check_floorplan.py --def $< --floorplan-def $(TILE_BUILD)/2_floorplan.def

# sign-off of constraints and taps
early-tile: $(TILE_BUILD)/3_place.def
	signoff run signoff/vnle_tile.toml --early $<
