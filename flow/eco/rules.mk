include flow/eco/settings.mk

ECO_BUILD := build/$(ECO_NAME)
ECO_HASH := $(ECO_BUILD)/hash
ECO_LOGS := $(ECO_BUILD)/logs
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_SOURCE := $(ECO_BUILD)/source
ECO_VERILOG_FILES = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(TOP_VERILOG_FILES))
ECO_RTL = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(sort $(wildcard rtl/vnle_*.v)))
ECO_SOURCE_FILES = $(sort $(wildcard rtl/vnle_*.v)) tb/vnle_tb.sv $(wildcard model/*.py) tests/xprop/vnle_xprop_tb.sv

eco_env = $(foreach name,$(1),$(name)='$(ECO_$(name))')
eco_hash = @flow/stage_hash.sh $@ '$(call top_settings,$(1)) $(call eco_settings,$(2)) $(TOOL_VERSIONS)' $(3)
eco_settings = $(foreach name,$(1),$(name)=$(ECO_$(name)))
eco_log_tail = || { tail -n 30 $(1); exit 1; }

.PHONY: eco-source eco-synth eco-logic eco-edit eco-repair eco-final gds-eco views-eco image-eco equiv-eco eco \
	activity-eco ir-eco

eco: eco-source eco-synth eco-final gds-eco views-eco

# patched copy of the RTL, the testbench and the model
eco-source: $(ECO_SOURCE)/patched

$(ECO_HASH)/source: FORCE
	$(call eco_hash,,PATCHES,$(ECO_SOURCE_FILES) $(ECO_PATCHES))

$(ECO_SOURCE)/patched: $(ECO_HASH)/source
	@echo "$(ECO_NAME): patched sources"
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cp -r rtl tb model $(ECO_SOURCE)/
	@mkdir -p $(ECO_SOURCE)/tests
	@cp -r tests/xprop $(ECO_SOURCE)/tests/
	@for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_SOURCE) -p1 --forward --no-backup-if-mismatch --quiet <$$patch || exit 1; done
	@touch $@

$(ECO_VERILOG_FILES) $(ECO_SOURCE)/tb/vnle_tb.sv: $(ECO_SOURCE)/patched

# synthesis of the patched RTL, the reference that the edited netlist is compared with
eco-synth: $(ECO_BUILD)/1_synth.v

$(ECO_HASH)/1_synth: $(ECO_SOURCE)/patched FORCE
	$(call eco_hash,$(filter-out VERILOG_FILES,$(TOP_SYNTH_SETTINGS)),,$(ECO_VERILOG_FILES) $(TOP_SDC_FILE) \
		$(TOP_TILE_INPUTS) tools/synth.tcl tools/tools.mk)

$(ECO_BUILD)/1_synth.v: $(ECO_HASH)/1_synth
	@echo "$(ECO_NAME): synthesis of the patched RTL"
	@mkdir -p $(ECO_LOGS)
	@printf '%s\n' $(ECO_VERILOG_FILES) >$(ECO_BUILD)/1_synth.f
	@$(call synth_run,$(TOP_DESIGN_NAME),$(ECO_BUILD)/1_synth.f,$(TOP_PARAMETERS),$(TOP_SDC_FILE),$@,\
		$(ECO_REPORTS)/1_synth,$(TOP_SLOW_LIB_FILES) $(TOP_MACRO_SLOW_LIBS),$(TOP_TECH_LEF) $(TOP_SC_LEF),\
		$(TOP_SYNTH_DONT_USE_CELLS),$(ECO_LOGS)/1_synth.log) $(call eco_log_tail,$(ECO_LOGS)/1_synth.log)
	@grep -v '^#' $(ECO_REPORTS)/1_synth/results.txt

# the added logic, synthesized alone, as a list of cells for the edit
eco-logic: $(ECO_BUILD)/status_logic.tcl

$(ECO_HASH)/status_logic: FORCE
	$(call eco_hash,SLOW_LIB_FILES SYNTH_DONT_USE_CELLS,LOGIC_MODULE,flow/eco/status_logic.v flow/eco/status_logic.sdc \
		flow/eco/netlist_cells.py tools/synth.tcl tools/tools.mk)

$(ECO_BUILD)/status_logic.tcl: $(ECO_HASH)/status_logic
	@echo "$(ECO_NAME): synthesis of the added logic"
	@mkdir -p $(ECO_LOGS)
	@echo flow/eco/status_logic.v >$(ECO_BUILD)/status_logic.f
	@$(call synth_run,$(ECO_LOGIC_MODULE),$(ECO_BUILD)/status_logic.f,,flow/eco/status_logic.sdc,$(ECO_BUILD)/status_logic.v,\
		$(ECO_REPORTS)/status_logic,$(TOP_SLOW_LIB_FILES),$(TOP_TECH_LEF) $(TOP_SC_LEF),$(TOP_SYNTH_DONT_USE_CELLS),\
		$(ECO_LOGS)/status_logic.log) $(call eco_log_tail,$(ECO_LOGS)/status_logic.log)
	@python3 flow/eco/netlist_cells.py --netlist $(ECO_BUILD)/status_logic.v --module $(ECO_LOGIC_MODULE) --output $@

# the edit of the released routed top: new cells placed and the changed nets routed
eco-edit: $(ECO_BUILD)/6_1_edit.odb

$(ECO_HASH)/6_1_edit: $(TOP_BUILD)/6_final.odb $(ECO_BUILD)/status_logic.tcl FORCE
	$(call eco_hash,$(TOP_ROUTE_SETTINGS) FILL_CELLS,PATCH_PREFIX STATUS_FLOP_MASTER,$(TOP_BUILD)/6_final.odb \
		$(TOP_BUILD)/6_final.spef $(ECO_BUILD)/status_logic.tcl $(TOP_TILE_INPUTS) tools/tools.mk flow/top/setup.tcl flow/top/resources.tcl \
		flow/top/extract.tcl flow/top/report.tcl flow/eco/edit.tcl flow/eco/status_bindings.tcl)

$(ECO_BUILD)/6_1_edit.odb $(ECO_BUILD)/6_1_edit.def $(ECO_BUILD)/6_1_edit.spef $(ECO_BUILD)/start_fill.txt &: \
		$(ECO_HASH)/6_1_edit
	@echo "$(ECO_NAME): edit of the routed top"
	@mkdir -p $(ECO_LOGS)
	@$(call top_env,$(TOP_ROUTE_SETTINGS) FILL_CELLS) $(call eco_env,PATCH_PREFIX STATUS_FLOP_MASTER) \
		DESIGN_INPUT=$(TOP_BUILD)/6_final.odb START_SPEF=$(TOP_BUILD)/6_final.spef DESIGN_OUTPUT=$(ECO_BUILD)/6_1_edit \
		PATCH_CELLS=$(ECO_BUILD)/status_logic.tcl PATCH_BINDINGS=flow/eco/status_bindings.tcl \
		FILL_LIST=$(ECO_BUILD)/start_fill.txt REPORTS_DIR=$(ECO_REPORTS)/6_1_edit \
		$(call pnr_run,flow/eco/edit.tcl,$(ECO_LOGS)/6_1_edit.log) $(call eco_log_tail,$(ECO_LOGS)/6_1_edit.log)
	@grep '^eco:' $(ECO_LOGS)/6_1_edit.log
	@grep -v '^wrote' $(ECO_REPORTS)/6_1_edit/timing.rpt

# hold repair of the ends that the reroute moved
eco-repair: $(ECO_BUILD)/6_2_repair.odb

$(ECO_HASH)/6_2_repair: $(ECO_BUILD)/6_1_edit.odb FORCE
	$(call eco_hash,$(TOP_ROUTE_SETTINGS),,$< $(ECO_BUILD)/6_1_edit.spef $(TOP_SHIFT_SDC_FILE) $(TOP_TILE_INPUTS) \
		tools/tools.mk flow/top/setup.tcl flow/top/resources.tcl flow/top/extract.tcl flow/top/report.tcl \
		flow/eco/repair.tcl)

$(ECO_BUILD)/6_2_repair.odb $(ECO_BUILD)/6_2_repair.def $(ECO_BUILD)/6_2_repair.spef &: $(ECO_HASH)/6_2_repair
	@echo "$(ECO_NAME): hold repair"
	@$(call top_env,$(TOP_ROUTE_SETTINGS)) DESIGN_INPUT=$(ECO_BUILD)/6_1_edit.odb DESIGN_OUTPUT=$(ECO_BUILD)/6_2_repair \
		REPORTS_DIR=$(ECO_REPORTS)/6_2_repair $(call pnr_run,flow/eco/repair.tcl,$(ECO_LOGS)/6_2_repair.log) \
		$(call eco_log_tail,$(ECO_LOGS)/6_2_repair.log)
	@grep 'RSZ-00[34]\|^worst slack' $(ECO_LOGS)/6_2_repair.log || true
	@grep -v '^wrote' $(ECO_REPORTS)/6_2_repair/timing.rpt

# start fill back in its places, then the released top's final stage: fill, final database and netlist, checks
# and clock reports
eco-final: $(ECO_BUILD)/6_final.odb

$(ECO_HASH)/6_3_fill: $(ECO_BUILD)/6_2_repair.odb FORCE
	$(call eco_hash,$(TOP_COMMON_SETTINGS),,$< $(ECO_BUILD)/start_fill.txt $(TOP_TILE_INPUTS) tools/tools.mk \
		flow/top/setup.tcl flow/eco/fill.tcl)

$(ECO_BUILD)/6_3_fill.odb: $(ECO_HASH)/6_3_fill
	@echo "$(ECO_NAME): start fill"
	@$(call top_env,$(TOP_COMMON_SETTINGS)) DESIGN_INPUT=$(ECO_BUILD)/6_2_repair.odb DESIGN_OUTPUT=$(ECO_BUILD)/6_3_fill \
		FILL_LIST=$(ECO_BUILD)/start_fill.txt $(call pnr_run,flow/eco/fill.tcl,$(ECO_LOGS)/6_3_fill.log) \
		$(call eco_log_tail,$(ECO_LOGS)/6_3_fill.log)
	@grep '^eco fill' $(ECO_LOGS)/6_3_fill.log

$(ECO_HASH)/6_final: $(ECO_BUILD)/6_3_fill.odb FORCE
	$(call eco_hash,$(TOP_FINAL_SETTINGS) $(TOP_CTS_SETTINGS) TYPICAL_LIB_FILES MACRO_TYPICAL_LIBS,,$< \
		$(TOP_SDC_FILE) $(TOP_SHIFT_SDC_FILE) $(TOP_TILE_INPUTS) $(TOP_TILE_VIEWS)/vnle_tile_tt.lib tools/tools.mk \
		$(addprefix flow/top/,setup.tcl finish.tcl extract.tcl report.tcl clocks.tcl) flow/clock_report.tcl)

$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v $(ECO_BUILD)/6_final.spef &: $(ECO_HASH)/6_final
	@echo "$(ECO_NAME): final layout"
	@$(call top_env,$(TOP_FINAL_SETTINGS)) DESIGN_INPUT=$(ECO_BUILD)/6_3_fill.odb DESIGN_OUTPUT=$(ECO_BUILD)/6_final \
		REPORTS_DIR=$(ECO_REPORTS)/6_final $(call pnr_run,flow/top/finish.tcl,$(ECO_LOGS)/6_final.log) \
		$(call eco_log_tail,$(ECO_LOGS)/6_final.log)
	@grep -v '^wrote' $(ECO_REPORTS)/6_final/timing.rpt
	@$(call top_clock_reports,6_final,$(ECO_BUILD)/6_final.spef,$(ECO_BUILD))

# equivalence of the edited netlist with the patched RTL
equiv-eco: $(ECO_BUILD)/equiv/passed

$(ECO_HASH)/equiv: $(ECO_BUILD)/6_final.v $(ECO_BUILD)/1_synth.v FORCE
	$(call eco_hash,PARAMETERS SLOW_LIB_FILES MACRO_SLOW_LIBS,,$(ECO_BUILD)/6_final.v $(ECO_BUILD)/1_synth.v \
		$(ECO_VERILOG_FILES) tools/tools.mk tools/equiv.sh)

$(ECO_BUILD)/equiv/passed: $(ECO_HASH)/equiv
	@echo "$(ECO_NAME): equivalence of the edited netlist with the patched RTL"
	@rm -f $@
	@$(call equiv_run,$(TOP_DESIGN_NAME),$(ECO_BUILD)/1_synth.f,$(TOP_PARAMETERS),$(ECO_BUILD)/6_final.v,\
		$(ECO_REPORTS)/1_synth/stages,$(ECO_BUILD)/equiv,$(TOP_SLOW_LIB_FILES) $(TOP_MACRO_SLOW_LIBS),\
		$(ECO_LOGS)/equiv.log,clk s_axil_aclk) $(call eco_log_tail,$(ECO_LOGS)/equiv.log)
	@tail -n 1 $(ECO_LOGS)/equiv.log
	@touch $@

# GDS with the cells' and the tiles' layouts
gds-eco: $(ECO_BUILD)/6_final.gds

$(ECO_HASH)/gds: $(ECO_BUILD)/6_final.def FORCE
	$(call eco_hash,$(TOP_GDS_SETTINGS),,$< $(TOP_TILE_GDS) flow/gds_merge.py)

$(ECO_BUILD)/6_final.gds: $(ECO_HASH)/gds
	$(call top_gds_recipe,$(ECO_NAME),$(ECO_BUILD))

# abstract and timing views
ECO_VIEWS := $(addprefix $(ECO_BUILD)/views/$(TOP_DESIGN_NAME),.lef _ss.lib _tt.lib _ff.lib)
views-eco: $(ECO_VIEWS)

$(ECO_HASH)/views: $(ECO_BUILD)/6_final.odb FORCE
	$(call eco_hash,$(TOP_COMMON_SETTINGS) TYPICAL_LIB_FILES MACRO_TYPICAL_LIBS,,$< $(ECO_BUILD)/6_final.spef \
		$(TOP_SDC_FILE) $(TOP_TILE_INPUTS) $(TOP_TILE_VIEWS)/vnle_tile_tt.lib tools/tools.mk flow/top/setup.tcl \
		flow/top/views.tcl flow/liberty_outline.tcl)

$(ECO_VIEWS) &: $(ECO_HASH)/views
	$(call top_views_recipe,$(ECO_NAME),$(ECO_BUILD))

# picture of the final layout
image-eco: $(ECO_BUILD)/6_final.png

$(ECO_HASH)/image: $(ECO_BUILD)/6_final.def FORCE
	$(call eco_hash,TECH_LEF SC_LEF MACRO_LEFS,,$< flow/top/image.tcl)

$(ECO_BUILD)/6_final.png: $(ECO_HASH)/image
	$(call top_image_recipe,$(ECO_NAME),$(ECO_BUILD))

# workload activity of the edited netlist, with the tile's netlist in every tile, from the change's workload run
ECO_ACTIVITY := $(ECO_BUILD)/activity/workload.saif
ECO_ACTIVITY_CASE := $(addprefix tests/cases/status/workload/,meta.hex stim.hex expect.hex axi.hex axi_expect.hex)
ECO_ACTIVITY_SOURCES = $(CHECKS_MODELS) $(CHECKS_SRAM_MODELS) $(ECO_BUILD)/6_final.v $(TILE_BUILD)/6_final.v \
	$(ECO_SOURCE)/tb/vnle_tb.sv

activity-eco: $(ECO_ACTIVITY)

$(ECO_HASH)/activity: $(ECO_BUILD)/6_final.v $(ECO_SOURCE)/patched FORCE
	@$(MAKE) --no-print-directory -s $(CHECKS_CELL_MODELS)
	$(call eco_hash,$(TOP_ACTIVITY_SETTINGS),,$(ECO_ACTIVITY_SOURCES) $(ECO_ACTIVITY_CASE) tools/tools.mk)

$(ECO_ACTIVITY): $(ECO_HASH)/activity
	$(call top_activity_recipe,$(ECO_NAME),$(ECO_ACTIVITY_SOURCES))

# static drop of each supply net under the workload, as for the released top
ir-eco: $(ECO_REPORTS)/6_final/ir.log

$(ECO_HASH)/ir: $(ECO_BUILD)/6_final.odb $(ECO_ACTIVITY) FORCE
	$(call eco_hash,$(TOP_IR_SETTINGS),,$< $(ECO_BUILD)/6_final.spef $(ECO_ACTIVITY) $(TOP_TILE_SIGNOFF_REPORT) \
		$(TOP_SDC_FILE) $(TOP_TILE_INPUTS) $(TOP_TILE_VIEWS)/vnle_tile_tt.lib tools/tools.mk flow/top/setup.tcl flow/top/ir.tcl)

$(ECO_REPORTS)/6_final/ir.log: $(ECO_HASH)/ir
	$(call top_ir_recipe,$(ECO_NAME),$(ECO_BUILD),$(ECO_ACTIVITY))
