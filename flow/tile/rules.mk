include flow/tile/settings.mk

TILE_BUILD := build/vnle_tile
TILE_HASH := $(TILE_BUILD)/hash
TILE_LOGS := $(TILE_BUILD)/logs
TILE_REPORTS := $(TILE_BUILD)/reports

tile_settings = $(foreach name,$(1),$(name)=$(TILE_$(name)))
tile_env = $(foreach name,$(1),$(name)='$(TILE_$(name))')
tile_hash = @flow/stage_hash.sh $@ '$(call tile_settings,$(1)) $(TOOL_VERSIONS)' $(2)
tile_log_tail = || { tail -n 30 $(1); exit 1; }

.PHONY: synth-tile floorplan-tile place-tile views-tile-placed image-tile equiv-tile check-tile early-tile \
	cts-tile route-tile eco-tile final-tile views-tile gds-tile image-tile-final image-tile-spares equiv-tile-final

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
		$(TILE_PNR_OPTIONS) flow/repair.tcl flow/spares.tcl $(addprefix flow/tile/,setup.tcl floorplan.tcl scan_swap.tcl pdn.tcl))

$(TILE_BUILD)/2_floorplan.odb $(TILE_BUILD)/2_floorplan.def &: $(TILE_HASH)/2_floorplan
	@echo "$(TILE_DESIGN_NAME): floorplan"
	@mkdir -p $(TILE_LOGS)
	@$(call tile_env,$(TILE_FLOORPLAN_SETTINGS)) DESIGN_INPUT=$(TILE_BUILD)/1_synth.v DESIGN_OUTPUT=$(TILE_BUILD)/2_floorplan \
		$(call pnr_run,flow/tile/floorplan.tcl,$(TILE_LOGS)/2_floorplan.log) $(call tile_log_tail,$(TILE_LOGS)/2_floorplan.log)

# placement and scan chains
place-tile: $(TILE_BUILD)/3_place.odb

# the released pin positions, from release 3.0's interface digest
.PHONY: released-pins-tile
released-pins-tile:
	@python3 flow/tile/released_pins.py --digest checks/interface/vnle_top-3.0.json --output $(TILE_PIN_FILE)

$(TILE_HASH)/3_place: $(TILE_BUILD)/2_floorplan.odb FORCE
	$(call tile_hash,$(TILE_PLACE_SETTINGS),$< $(TILE_SDC_FILE) tools/tools.mk $(TILE_PIN_FILE) \
		$(TILE_PNR_OPTIONS) flow/repair.tcl $(addprefix flow/tile/,setup.tcl place.tcl scan_stitch.tcl))

$(TILE_BUILD)/3_place.odb $(TILE_BUILD)/3_place.def $(TILE_BUILD)/3_place.v &: $(TILE_HASH)/3_place
	@echo "$(TILE_DESIGN_NAME): placement"
	@mkdir -p $(TILE_LOGS)
	@$(call tile_env,$(TILE_PLACE_SETTINGS)) DESIGN_INPUT=$(TILE_BUILD)/2_floorplan.odb DESIGN_OUTPUT=$(TILE_BUILD)/3_place \
		REPORTS_DIR=$(TILE_REPORTS)/3_place $(call pnr_run,flow/tile/place.tcl,$(TILE_LOGS)/3_place.log) \
		$(call tile_log_tail,$(TILE_LOGS)/3_place.log)
	@grep -v '^wrote' $(TILE_REPORTS)/3_place/timing.rpt

# clock reports at each mode and corner: stage, parasitics file or nothing for estimates
tile_clock_report = $(call tile_env,$(TILE_COMMON_SETTINGS)) SDC_FILE=constraints/$(TILE_DESIGN_NAME).$(2).sdc MODE=$(2) \
	CORNERS=$(3) DESIGN_INPUT=$(TILE_BUILD)/$(1).odb $(if $(4),SPEF_FILE=$(4)) \
	CLOCK_REPORT=$(TILE_REPORTS)/$(1)/clock_$(2)_$(3).rpt \
	$(call pnr_run,flow/tile/clocks.tcl,$(TILE_LOGS)/$(1)_clock_$(2)_$(3).log) \
	$(call tile_log_tail,$(TILE_LOGS)/$(1)_clock_$(2)_$(3).log)
tile_clock_reports = $(foreach mode,$(TILE_MODES),$(foreach corner,ss tt ff,$(call tile_clock_report,$(1),$(mode),$(corner),$(2)) &&)) true

# clock tree, and repair of setup at ss and hold at ff
cts-tile: $(TILE_BUILD)/4_cts.odb

$(TILE_HASH)/4_cts: $(TILE_BUILD)/3_place.odb FORCE
	$(call tile_hash,$(TILE_CTS_SETTINGS) MODES,$< $(foreach mode,$(TILE_MODES),constraints/$(TILE_DESIGN_NAME).$(mode).sdc) \
		tools/tools.mk flow/clock_report.tcl $(TILE_PNR_OPTIONS) flow/repair.tcl $(addprefix flow/tile/,setup.tcl cts.tcl report.tcl parasitics.tcl clocks.tcl))

$(TILE_BUILD)/4_cts.odb $(TILE_BUILD)/4_cts.def &: $(TILE_HASH)/4_cts
	@echo "$(TILE_DESIGN_NAME): clock tree"
	@mkdir -p $(TILE_LOGS)
	@$(call tile_env,$(TILE_CTS_SETTINGS)) DESIGN_INPUT=$(TILE_BUILD)/3_place.odb DESIGN_OUTPUT=$(TILE_BUILD)/4_cts \
		REPORTS_DIR=$(TILE_REPORTS)/4_cts $(call pnr_run,flow/tile/cts.tcl,$(TILE_LOGS)/4_cts.log) \
		$(call tile_log_tail,$(TILE_LOGS)/4_cts.log)
	@$(call tile_clock_reports,4_cts,)
	@grep -v '^wrote' $(TILE_REPORTS)/4_cts/timing.rpt

# global and detailed routing, and extraction
route-tile: $(TILE_BUILD)/5_route.odb

$(TILE_HASH)/5_route: $(TILE_BUILD)/4_cts.odb FORCE
	$(call tile_hash,$(TILE_ROUTE_SETTINGS),$< $(TILE_SDC_FILE) tools/tools.mk \
		$(TILE_PNR_OPTIONS) flow/repair.tcl $(addprefix flow/tile/,setup.tcl route.tcl report.tcl extract.tcl parasitics.tcl))

$(TILE_BUILD)/5_route.odb $(TILE_BUILD)/5_route.def $(TILE_BUILD)/5_route.spef &: $(TILE_HASH)/5_route
	@echo "$(TILE_DESIGN_NAME): routing"
	@mkdir -p $(TILE_LOGS)
	@$(call tile_env,$(TILE_ROUTE_SETTINGS)) DESIGN_INPUT=$(TILE_BUILD)/4_cts.odb DESIGN_OUTPUT=$(TILE_BUILD)/5_route \
		REPORTS_DIR=$(TILE_REPORTS)/5_route $(call pnr_run,flow/tile/route.tcl,$(TILE_LOGS)/5_route.log) \
		$(call tile_log_tail,$(TILE_LOGS)/5_route.log)
	@grep -v '^wrote' $(TILE_REPORTS)/5_route/timing.rpt

# timing repair on the routed tile
eco-tile: $(TILE_BUILD)/6_eco.odb

$(TILE_HASH)/6_eco: $(TILE_BUILD)/5_route.odb FORCE
	$(call tile_hash,$(TILE_ECO_SETTINGS),$< $(TILE_BUILD)/5_route.spef $(TILE_SDC_FILE) tools/tools.mk \
		$(TILE_PNR_OPTIONS) flow/repair.tcl $(addprefix flow/tile/,setup.tcl eco.tcl report.tcl extract.tcl parasitics.tcl))

$(TILE_BUILD)/6_eco.odb $(TILE_BUILD)/6_eco.def &: $(TILE_HASH)/6_eco
	@echo "$(TILE_DESIGN_NAME): timing repair on the routed tile"
	@mkdir -p $(TILE_LOGS)
	@$(call tile_env,$(TILE_ECO_SETTINGS)) DESIGN_INPUT=$(TILE_BUILD)/5_route.odb DESIGN_OUTPUT=$(TILE_BUILD)/6_eco \
		REPORTS_DIR=$(TILE_REPORTS)/6_eco $(call pnr_run,flow/tile/eco.tcl,$(TILE_LOGS)/6_eco.log) \
		$(call tile_log_tail,$(TILE_LOGS)/6_eco.log)
	@grep -v '^wrote' $(TILE_REPORTS)/6_eco/timing.rpt

# fill, final database, netlist and parasitics
final-tile: $(TILE_BUILD)/6_final.odb

$(TILE_HASH)/6_final: $(TILE_BUILD)/6_eco.odb FORCE
	$(call tile_hash,$(TILE_FINAL_SETTINGS) MODES,$< $(foreach mode,$(TILE_MODES),constraints/$(TILE_DESIGN_NAME).$(mode).sdc) \
		tools/tools.mk flow/clock_report.tcl $(TILE_PNR_OPTIONS) flow/repair.tcl $(addprefix flow/tile/,setup.tcl finish.tcl report.tcl extract.tcl parasitics.tcl clocks.tcl))

TILE_FINAL := $(addprefix $(TILE_BUILD)/6_final,.odb .def .v .spef)
$(TILE_FINAL) &: $(TILE_HASH)/6_final
	@echo "$(TILE_DESIGN_NAME): fill and final database"
	@mkdir -p $(TILE_LOGS)
	@$(call tile_env,$(TILE_FINAL_SETTINGS)) DESIGN_INPUT=$(TILE_BUILD)/6_eco.odb DESIGN_OUTPUT=$(TILE_BUILD)/6_final \
		REPORTS_DIR=$(TILE_REPORTS)/6_final $(call pnr_run,flow/tile/finish.tcl,$(TILE_LOGS)/6_final.log) \
		$(call tile_log_tail,$(TILE_LOGS)/6_final.log)
	@$(call tile_clock_reports,6_final,$(TILE_BUILD)/6_final.spef)
	@grep -v '^wrote' $(TILE_REPORTS)/6_final/timing.rpt

# layout of the final tile with the cells' own layouts
gds-tile: $(TILE_BUILD)/6_final.gds

$(TILE_HASH)/gds: $(TILE_BUILD)/6_final.def FORCE
	$(call tile_hash,TECH_LEF SC_LEF KLAYOUT_TECH GDS_FILES GDS_PIN_DATATYPE,$< flow/gds_merge.py)

$(TILE_BUILD)/6_final.gds: $(TILE_HASH)/gds
	@echo "$(TILE_DESIGN_NAME): GDS"
	@mkdir -p $(TILE_LOGS)
	@$(PYTHON_EXE) flow/gds_merge.py --def $(TILE_BUILD)/6_final.def --tech $(TILE_KLAYOUT_TECH) \
		--lef $(TILE_TECH_LEF) $(TILE_SC_LEF) --gds $(TILE_GDS_FILES) --pin-datatype $(TILE_GDS_PIN_DATATYPE) \
		--out $@ >$(TILE_LOGS)/6_final_gds.log 2>&1 $(call tile_log_tail,$(TILE_LOGS)/6_final_gds.log)
	@tail -n 1 $(TILE_LOGS)/6_final_gds.log

# abstract and timing views of a stage, each in a folder of its own: stage, folder, log prefix
# The top reads the final views, and CI's early runs the placed ones, so neither run may overwrite the other's.
TILE_VIEWS := $(addprefix $(TILE_BUILD)/views/$(TILE_DESIGN_NAME),.lef _ss.lib _tt.lib _ff.lib)
TILE_PLACED_VIEWS := $(addprefix $(TILE_BUILD)/views-placed/$(TILE_DESIGN_NAME),.lef _ss.lib _tt.lib _ff.lib)
TILE_SHIFT_VIEWS := $(addprefix $(TILE_BUILD)/views/$(TILE_DESIGN_NAME)_shift,_ss.lib _tt.lib _ff.lib)
TILE_SHIFT_SDC_FILE := constraints/$(TILE_DESIGN_NAME).shift.sdc
TILE_SCAN_ENABLE_CLOCKS := clk
TILE_SCAN_ENABLE_DELAY = $(VIEWS_SCAN_ENABLE) $(VIEWS_SCAN_ENABLE_DELAY)
views-tile: $(TILE_VIEWS) $(TILE_SHIFT_VIEWS)
views-tile-placed: $(TILE_PLACED_VIEWS)

# A stage before the tree has no clock arrivals, and one before routing no extracted wires.
tile_views_spef = $(if $(filter 5_% 6_%,$(1)),$(TILE_BUILD)/$(1).spef)
tile_views_settings = $(filter-out VIEWS_SOURCE,$(TILE_VIEWS_SETTINGS))
tile_views_hash = @flow/stage_hash.sh $@ '$(call tile_settings,$(tile_views_settings) $(3)) VIEWS_SOURCE=$(1) $(TOOL_VERSIONS)' \
	$(TILE_BUILD)/$(1).odb $(or $(2),$(TILE_SDC_FILE)) tools/tools.mk $(TILE_PNR_OPTIONS) flow/repair.tcl $(addprefix flow/tile/,setup.tcl parasitics.tcl views.tcl) \
	flow/liberty_outline.tcl $(call tile_views_spef,$(1))
tile_view_env = $(call tile_env,$(tile_views_settings)) VIEWS_SOURCE=$(1) SDC_FILE=$(2)/$(TILE_DESIGN_NAME)$(if $(3),.$(3)).views.sdc \
	DESIGN_INPUT=$(TILE_BUILD)/$(1).odb DESIGN_OUTPUT=$(2)/$(TILE_DESIGN_NAME)$(if $(3),_$(3)) \
	CLOCK_TREE_BUILT=$(if $(filter 2_% 3_%,$(1)),0,1) $(if $(call tile_views_spef,$(1)),SPEF_FILE=$(call tile_views_spef,$(1)))

define tile_views_run
@echo "$(TILE_DESIGN_NAME): abstract and timing views of $(1) in $(2)"
@mkdir -p $(TILE_LOGS) $(2)
@sed '/set_driving_cell/d' $(TILE_SDC_FILE) >$(2)/$(TILE_DESIGN_NAME).views.sdc
@$(call tile_view_env,$(1),$(2)) VIEW=lef CORNERS=ss $(call pnr_run,flow/tile/views.tcl,$(TILE_LOGS)/$(3)_lef.log) \
	$(call tile_log_tail,$(TILE_LOGS)/$(3)_lef.log)
@$(call tile_view_env,$(1),$(2)) VIEW=ss CORNERS=ss $(call pnr_run,flow/tile/views.tcl,$(TILE_LOGS)/$(3)_ss.log) \
	$(call tile_log_tail,$(TILE_LOGS)/$(3)_ss.log)
@$(call tile_view_env,$(1),$(2)) VIEW=ff CORNERS=ff $(call pnr_run,flow/tile/views.tcl,$(TILE_LOGS)/$(3)_ff.log) \
	$(call tile_log_tail,$(TILE_LOGS)/$(3)_ff.log)
@$(call tile_view_env,$(1),$(2)) VIEW=tt CORNERS=tt $(call pnr_run,flow/tile/views.tcl,$(TILE_LOGS)/$(3)_tt.log) \
	$(call tile_log_tail,$(TILE_LOGS)/$(3)_tt.log)
endef

# shift timing views of a stage: stage, folder, log prefix
define tile_shift_views_run
@echo "$(TILE_DESIGN_NAME): shift timing views of $(1) in $(2)"
@mkdir -p $(TILE_LOGS) $(2)
@$(call views_shift_sdc,$(TILE_SHIFT_SDC_FILE),$(TILE_SCAN_ENABLE_CLOCKS),$(2)/$(TILE_DESIGN_NAME).shift.views.sdc)
@$(call tile_view_env,$(1),$(2),shift) VIEW=ss CORNERS=ss $(call pnr_run,flow/tile/views.tcl,$(TILE_LOGS)/$(3)_ss.log) \
	$(call tile_log_tail,$(TILE_LOGS)/$(3)_ss.log)
@$(call tile_view_env,$(1),$(2),shift) VIEW=ff CORNERS=ff $(call pnr_run,flow/tile/views.tcl,$(TILE_LOGS)/$(3)_ff.log) \
	$(call tile_log_tail,$(TILE_LOGS)/$(3)_ff.log)
@$(call tile_view_env,$(1),$(2),shift) VIEW=tt CORNERS=tt $(call pnr_run,flow/tile/views.tcl,$(TILE_LOGS)/$(3)_tt.log) \
	$(call tile_log_tail,$(TILE_LOGS)/$(3)_tt.log)
endef

# final views, of another stage if TILE_VIEWS_SOURCE names one
$(TILE_HASH)/views: $(TILE_BUILD)/$(TILE_VIEWS_SOURCE).odb FORCE
	$(call tile_views_hash,$(TILE_VIEWS_SOURCE))

$(TILE_VIEWS) &: $(TILE_HASH)/views
	$(call tile_views_run,$(TILE_VIEWS_SOURCE),$(TILE_BUILD)/views,7_views)

# final shift views, which the top's shift views read
$(TILE_HASH)/views_shift: $(TILE_BUILD)/$(TILE_VIEWS_SOURCE).odb FORCE
	$(call tile_views_hash,$(TILE_VIEWS_SOURCE),$(TILE_SHIFT_SDC_FILE),SCAN_ENABLE_CLOCKS SCAN_ENABLE_DELAY)

$(TILE_SHIFT_VIEWS) &: $(TILE_HASH)/views_shift
	$(call tile_shift_views_run,$(TILE_VIEWS_SOURCE),$(TILE_BUILD)/views,7_views_shift)

# placed views
$(TILE_HASH)/views_placed: $(TILE_BUILD)/3_place.odb FORCE
	$(call tile_views_hash,3_place)

$(TILE_PLACED_VIEWS) &: $(TILE_HASH)/views_placed
	$(call tile_views_run,3_place,$(TILE_BUILD)/views-placed,3_place_views)

# pictures of the placed and the final tile
image-tile: $(TILE_BUILD)/3_place.png
image-tile-final: $(TILE_BUILD)/6_final.png
.PRECIOUS: $(TILE_HASH)/image_%

$(TILE_HASH)/image_%: $(TILE_BUILD)/%.def FORCE
	$(call tile_hash,TECH_LEF SC_LEF,$< flow/tile/image.tcl)

$(TILE_BUILD)/%.png: $(TILE_HASH)/image_%
	@echo "$(TILE_DESIGN_NAME): picture of $*"
	@mkdir -p $(TILE_LOGS)
	@QT_QPA_PLATFORM=offscreen $(call tile_env,TECH_LEF SC_LEF) DEF_FILE=$(TILE_BUILD)/$*.def IMAGE_FILE=$@ \
		openroad -no_splash -exit flow/tile/image.tcl >$(TILE_LOGS)/$*_image.log 2>&1 \
		$(call tile_log_tail,$(TILE_LOGS)/$*_image.log)

# the spare clusters of the final tile
image-tile-spares: $(TILE_BUILD)/6_final.spares.png

$(TILE_HASH)/image_spares: $(TILE_BUILD)/6_final.def FORCE
	$(call tile_hash,TECH_LEF SC_LEF,$< flow/tile/image.tcl flow/spare_map.tcl)

$(TILE_BUILD)/6_final.spares.png: $(TILE_HASH)/image_spares
	@echo "$(TILE_DESIGN_NAME): picture of the spare clusters"
	@QT_QPA_PLATFORM=offscreen $(call tile_env,TECH_LEF SC_LEF) DEF_FILE=$(TILE_BUILD)/6_final.def IMAGE_FILE=$@ SPARE_MAP=1 \
		openroad -no_splash -exit flow/tile/image.tcl >$(TILE_LOGS)/6_final_spares_image.log 2>&1 \
		$(call tile_log_tail,$(TILE_LOGS)/6_final_spares_image.log)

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

# equivalence of the final netlist with the RTL
equiv-tile-final: $(TILE_BUILD)/equiv_final/passed

$(TILE_HASH)/equiv_final: $(TILE_BUILD)/6_final.v FORCE
	$(call tile_hash,PARAMETERS SLOW_LIB_FILES,$< $(TILE_BUILD)/1_synth.v $(TILE_VERILOG_FILES) tools/tools.mk tools/equiv.sh)

$(TILE_BUILD)/equiv_final/passed: $(TILE_HASH)/equiv_final
	@echo "$(TILE_DESIGN_NAME): equivalence of the final netlist"
	@rm -f $@
	@$(call equiv_run,$(TILE_DESIGN_NAME),$(TILE_BUILD)/1_synth.f,$(TILE_PARAMETERS),$(TILE_BUILD)/6_final.v,\
		$(TILE_REPORTS)/1_synth/stages,$(TILE_BUILD)/equiv_final,$(TILE_SLOW_LIB_FILES),$(TILE_LOGS)/6_final_equiv.log) \
		$(call tile_log_tail,$(TILE_LOGS)/6_final_equiv.log)
	@tail -n 1 $(TILE_LOGS)/6_final_equiv.log
	@touch $@

# floorplan and scan targets of the placed tile
check-tile: $(TILE_BUILD)/3_place.def $(TILE_BUILD)/2_floorplan.def
	@$(call tile_env,CORE_UTILIZATION CORE_SITES CORE_ROWS MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS SCAN_EXCLUDE TECH_LEF SC_LEF) \
		python3 flow/check_floorplan.py --def $< --floorplan-def $(TILE_BUILD)/2_floorplan.def

# sign-off of constraints and taps
early-tile: $(TILE_BUILD)/3_place.def
	signoff run signoff/vnle_tile.toml --early $<
