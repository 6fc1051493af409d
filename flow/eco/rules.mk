include flow/eco/settings.mk

include flow/eco/source.mk
include flow/eco/edit.mk

.PHONY: eco eco-synth equiv-eco gds-eco views-eco activity-eco ir-eco image-eco handoff-eco handoff-manifest-eco

# the change from its patches and 2.1's routed top, then its hand-off set
# The set takes 2.1's files from 2.1's set, so that set must be written first.
eco:
	$(MAKE) --no-print-directory eco-source eco-synth
	$(MAKE) --no-print-directory eco-final gds-eco views-eco
	$(MAKE) --no-print-directory handoff-eco

# synthesis of the patched RTL with the top's own settings, the netlist that the edited top is proved against
eco-synth: $(ECO_BUILD)/1_synth.v

$(ECO_HASH)/1_synth: $(ECO_SOURCE)/patched FORCE
	@test -n '$(ECO_VERILOG_FILES)' || { echo "$(ECO_NAME): no patched RTL files"; exit 1; }
	$(call top_hash,$(filter-out VERILOG_FILES,$(TOP_SYNTH_SETTINGS)),$(ECO_VERILOG_FILES) $(TOP_SDC_FILE) \
		$(TOP_TILE_INPUTS) tools/synth.tcl tools/tools.mk)

$(ECO_BUILD)/1_synth.v: $(ECO_HASH)/1_synth
	@echo "$(ECO_NAME): synthesis of the patched RTL"
	@mkdir -p $(ECO_LOGS)
	@printf '%s\n' $(ECO_VERILOG_FILES) >$(ECO_BUILD)/1_synth.f
	@$(call synth_run,$(TOP_DESIGN_NAME),$(ECO_BUILD)/1_synth.f,$(TOP_PARAMETERS),$(TOP_SDC_FILE),$@,\
		$(ECO_REPORTS)/1_synth,$(TOP_SLOW_LIB_FILES) $(TOP_MACRO_SLOW_LIBS),$(TOP_TECH_LEF) $(TOP_SC_LEF),\
		$(TOP_SYNTH_DONT_USE_CELLS),$(ECO_LOGS)/1_synth.log) $(call top_log_tail,$(ECO_LOGS)/1_synth.log)
	@grep -v '^#' $(ECO_REPORTS)/1_synth/results.txt

# equivalence of the edited netlist with the patched RTL, the tiles and SRAMs compared at their pins
equiv-eco: $(ECO_BUILD)/equiv/passed

$(ECO_HASH)/equiv: $(ECO_BUILD)/6_final.v $(ECO_BUILD)/1_synth.v FORCE
	$(call top_hash,PARAMETERS SLOW_LIB_FILES MACRO_SLOW_LIBS,$(ECO_BUILD)/6_final.v $(ECO_BUILD)/1_synth.v \
		$(ECO_VERILOG_FILES) tools/tools.mk tools/equiv.sh flow/eco/settings.mk)

$(ECO_BUILD)/equiv/passed: $(ECO_HASH)/equiv
	@echo "$(ECO_NAME): equivalence of the edited netlist with the patched RTL"
	@rm -f $@
	@$(call equiv_run,$(TOP_DESIGN_NAME),$(ECO_BUILD)/1_synth.f,$(TOP_PARAMETERS),$(ECO_BUILD)/6_final.v,\
		$(ECO_REPORTS)/1_synth/stages,$(ECO_BUILD)/equiv,$(TOP_SLOW_LIB_FILES) $(TOP_MACRO_SLOW_LIBS),\
		$(ECO_LOGS)/equiv.log,clk s_axil_aclk,$(ECO_REGISTER_CELLS)) $(call top_log_tail,$(ECO_LOGS)/equiv.log)
	@tail -n 1 $(ECO_LOGS)/equiv.log
	@touch $@

# GDS with the cells' and the tiles' layouts
gds-eco: $(ECO_BUILD)/6_final.gds

$(ECO_HASH)/gds: $(ECO_BUILD)/6_final.def FORCE
	$(call top_hash,$(TOP_GDS_SETTINGS),$< $(TOP_TILE_GDS) flow/gds_merge.py)

$(ECO_BUILD)/6_final.gds: $(ECO_HASH)/gds
	$(call top_gds_recipe,$(ECO_NAME),$(ECO_BUILD))

# abstract and timing views of the edited top
ECO_VIEWS = $(addprefix $(ECO_BUILD)/views/$(TOP_DESIGN_NAME),.lef _ss.lib _tt.lib _ff.lib)
views-eco: $(ECO_VIEWS)

$(ECO_HASH)/views: $(ECO_BUILD)/6_final.odb FORCE
	$(call top_hash,$(TOP_COMMON_SETTINGS) TYPICAL_LIB_FILES MACRO_TYPICAL_LIBS,$< $(ECO_BUILD)/6_final.spef $(TOP_SDC_FILE) \
		$(TOP_TILE_INPUTS) $(TOP_TILE_VIEWS)/vnle_tile_tt.lib tools/tools.mk $(TOP_PNR_OPTIONS) flow/top/setup.tcl flow/top/views.tcl \
		flow/liberty_outline.tcl)

$(ECO_VIEWS) &: $(ECO_HASH)/views
	$(call top_views_recipe,$(ECO_NAME),$(ECO_BUILD))

# workload activity of the edited netlist, with the tile's netlist in every tile, under the patched testbench and
# the vectors that the patched generator writes
ECO_ACTIVITY = $(ECO_BUILD)/activity/workload.saif
ECO_ACTIVITY_CASE = $(patsubst tests/cases/%,$(ECO_SOURCE)/tests/cases/%,$(TOP_ACTIVITY_CASE))
ECO_ACTIVITY_SOURCES = $(CHECKS_MODELS) $(CHECKS_SRAM_MODELS) $(ECO_BUILD)/6_final.v $(TILE_BUILD)/6_final.v \
	$(ECO_SOURCE)/tb/vnle_tb.sv

activity-eco: $(ECO_ACTIVITY)

$(ECO_HASH)/activity: $(ECO_BUILD)/6_final.v $(ECO_SOURCE)/patched FORCE
	@$(MAKE) --no-print-directory -s $(CHECKS_CELL_MODELS)
	$(call top_hash,$(TOP_ACTIVITY_SETTINGS),$(ECO_ACTIVITY_SOURCES) $(ECO_ACTIVITY_CASE) tools/tools.mk)

$(ECO_ACTIVITY): $(ECO_HASH)/activity
	$(call top_activity_recipe,$(ECO_NAME),$(ECO_ACTIVITY_SOURCES))

# static drop of each supply net under the workload, the tiles at the power of the tile's own sign-off run
ir-eco: $(ECO_REPORTS)/6_final/ir.log

$(ECO_HASH)/ir: $(ECO_BUILD)/6_final.odb $(ECO_ACTIVITY) FORCE
	$(call top_hash,$(TOP_IR_SETTINGS),$< $(ECO_BUILD)/6_final.spef $(ECO_ACTIVITY) $(TOP_TILE_SIGNOFF_REPORT) $(TOP_SDC_FILE) \
		$(TOP_TILE_INPUTS) $(TOP_TILE_VIEWS)/vnle_tile_tt.lib tools/tools.mk $(TOP_PNR_OPTIONS) flow/top/setup.tcl \
		flow/top/activity.tcl flow/top/ir.tcl)

$(ECO_REPORTS)/6_final/ir.log: $(ECO_HASH)/ir
	$(call top_ir_recipe,$(ECO_NAME),$(ECO_BUILD),$(ECO_ACTIVITY))

# picture of the edited layout
image-eco: $(ECO_BUILD)/6_final.png

$(ECO_HASH)/image_6_final: $(ECO_BUILD)/6_final.def FORCE
	$(call top_hash,TECH_LEF SC_LEF MACRO_LEFS,$< flow/top/image.tcl)

$(ECO_BUILD)/6_final.png: $(ECO_HASH)/image_6_final
	@mkdir -p $(ECO_LOGS)
	$(call top_image_recipe,$(ECO_NAME),$(ECO_BUILD))

# hand-off set of the change
# The edited top gives its GDS, netlist, parasitics, Liberty and constraints. Its pins are those of 2.1, so its LEF is
# 2.1's, and the tile's files are 2.1's, both copied from 2.1's set.
ECO_RELEASE := 2.2
ECO_BASE_RELEASE := 2.1
ECO_HANDOFF_WORK = $(ECO_BUILD)/handoff
ECO_HANDOFF_KEPT = $(TOP_DESIGN_NAME).lef \
	$(addprefix $(TILE_DESIGN_NAME),.gds .v .spef .lef _ss.lib _tt.lib _ff.lib $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))
ECO_HANDOFF_BUILT = $(filter-out %:$(TOP_DESIGN_NAME).lef,$(call handoff_copies,$(TOP_DESIGN_NAME),$(ECO_BUILD)))
ECO_HANDOFF_COPIES = $(foreach name,$(ECO_HANDOFF_KEPT),$(HANDOFF)/$(name):$(name)) $(ECO_HANDOFF_BUILT)
ECO_HANDOFF_NEW = $(foreach pair,$(ECO_HANDOFF_BUILT),$(lastword $(subst :, ,$(pair)))) \
	$(foreach mode,$(HANDOFF_MODES),$(TOP_DESIGN_NAME).$(mode).sdc)

# the set from the layouts and views as they stand, never rebuilding a level
# A missing file is only named here, because the load test of the set judges whether it is complete.
handoff-eco:
	@rm -rf $(ECO_HANDOFF) $(ECO_HANDOFF_WORK)
	@mkdir -p $(ECO_HANDOFF) $(ECO_HANDOFF_WORK)
	@for pair in $(ECO_HANDOFF_COPIES); do \
		if [ -f $${pair%%:*} ]; then cp $${pair%%:*} $(ECO_HANDOFF)/$${pair#*:}; else echo "missing: $${pair%%:*}"; fi; done
	@$(call handoff_sdc,$(TOP_DESIGN_NAME),$(call handoff_top_layout,$(ECO_BUILD)),$(ECO_HANDOFF),$(ECO_HANDOFF_WORK))
	@$(MAKE) --no-print-directory handoff-manifest-eco
	@echo "hand-off set of release $(ECO_RELEASE) in $(ECO_HANDOFF)"

# manifest of the set, written again once the levels are signed off
handoff-manifest-eco:
	@python3 flow/handoff/manifest.py --set $(ECO_HANDOFF) \
		--level $(TOP_DESIGN_NAME) $(ECO_BUILD) build/signoff/$(ECO_SIGNOFF_NAME) \
		--level $(TILE_DESIGN_NAME) $(TILE_BUILD) build/signoff/$(TILE_DESIGN_NAME) \
		--release $(ECO_BASE_RELEASE) $(ECO_HANDOFF_KEPT) --release $(ECO_RELEASE) $(ECO_HANDOFF_NEW)
