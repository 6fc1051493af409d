# the edit of 2.1's routed top, from its final database as make rebuilds it
ECO_EDIT_SETTINGS := $(TOP_ROUTE_SETTINGS) TAP_CELL_NAME FILL_CELLS
eco_env = SPARES_USED='$(ECO_SPARES_USED)' HOLD_REQUIRED=$(ECO_HOLD_REQUIRED) CLOCK_LEAF=$(ECO_CLOCK_LEAF)
eco_hash = @flow/stage_hash.sh $@ '$(call top_settings,$(1)) SPARES_USED=$(ECO_SPARES_USED) \
	HOLD_REQUIRED=$(ECO_HOLD_REQUIRED) CLOCK_LEAF=$(ECO_CLOCK_LEAF) $(TOOL_VERSIONS)' $(2)

.PHONY: eco-edit eco-final

# spares connected, changed nets routed globally, the clock leaf's sinks timed at FF
eco-edit: $(ECO_BUILD)/6_1_edit.odb

$(ECO_HASH)/6_1_edit: $(TOP_BUILD)/6_final.odb FORCE
	$(call eco_hash,$(ECO_EDIT_SETTINGS),$< $(TOP_BUILD)/6_final.spef $(TOP_SDC_FILE) $(TOP_SHIFT_SDC_FILE) \
		$(TOP_TILE_INPUTS) tools/tools.mk $(TOP_PNR_OPTIONS) flow/top/setup.tcl flow/top/resources.tcl flow/eco/edit.tcl)

$(ECO_BUILD)/6_1_edit.odb: $(ECO_HASH)/6_1_edit
	@echo "$(ECO_NAME): edit of the routed top"
	@mkdir -p $(ECO_LOGS)
	@$(call top_env,$(ECO_EDIT_SETTINGS)) $(eco_env) DESIGN_INPUT=$(TOP_BUILD)/6_final.odb \
		START_SPEF=$(TOP_BUILD)/6_final.spef DESIGN_OUTPUT=$(ECO_BUILD)/6_1_edit REPORTS_DIR=$(ECO_REPORTS)/6_1_edit \
		$(call pnr_run,flow/eco/edit.tcl,$(ECO_LOGS)/6_1_edit.log) $(call top_log_tail,$(ECO_LOGS)/6_1_edit.log)
	@grep '^eco: worst\|^eco: wires\|^eco: clock' $(ECO_LOGS)/6_1_edit.log

# detailed route of the changed nets, final database, netlist, parasitics and clock reports
eco-final: $(ECO_BUILD)/6_final.odb

$(ECO_HASH)/6_final: $(ECO_BUILD)/6_1_edit.odb FORCE
	$(call eco_hash,$(TOP_FINAL_SETTINGS) $(TOP_CTS_SETTINGS) TYPICAL_LIB_FILES MACRO_TYPICAL_LIBS,$< $(TOP_SDC_FILE) \
		$(TOP_SHIFT_SDC_FILE) $(TOP_TILE_INPUTS) $(TOP_TILE_VIEWS)/vnle_tile_tt.lib tools/tools.mk $(TOP_PNR_OPTIONS) \
		flow/top/setup.tcl flow/top/resources.tcl flow/top/extract.tcl flow/top/report.tcl flow/top/clocks.tcl \
		flow/clock_report.tcl flow/eco/route.tcl)

$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v $(ECO_BUILD)/6_final.spef &: $(ECO_HASH)/6_final
	@echo "$(ECO_NAME): detailed route and final layout"
	@$(call top_env,$(TOP_FINAL_SETTINGS) $(TOP_ROUTE_RESOURCE_SETTINGS)) DESIGN_INPUT=$(ECO_BUILD)/6_1_edit.odb \
		DESIGN_OUTPUT=$(ECO_BUILD)/6_final REPORTS_DIR=$(ECO_REPORTS)/6_final \
		$(call pnr_run,flow/eco/route.tcl,$(ECO_LOGS)/6_final.log) $(call top_log_tail,$(ECO_LOGS)/6_final.log)
	@grep -v '^wrote' $(ECO_REPORTS)/6_final/timing.rpt
	@$(call top_clock_reports,6_final,$(ECO_BUILD)/6_final.spef,$(ECO_BUILD))

# timing of the touched nets and of the candidate clock leaves on the assembled macro, before the change and after
# The pins are the drivers of the nets that the edit touches in 2.1's netlist and, after it, of the spares it takes.
ECO_PLAN_THROUGH := _62364_/Y _62365_/Y u_core_registers.write_data_sampled\[1\]$$_DFF_P_/QN load_slew45598/Y \
	_37429_/Y _37477_/Y _37553_/Y _62378_/Y rebuffer53080/Y u_core_registers.read_data\[1\]$$_DFFE_PP_/D \
	u_phase_sum.cr_phase_valid$$_SDFF_PP0_/D u_core_registers.freeze_a$$_SDFFE_PP1P_/D
ECO_PLAN_NEW := spare_c30_flop0/D spare_c30_flop0/QN spare_c30_ao0/Y spare_c30_nor0/Y spare_c30_nand0/Y \
	spare_c30_oai0/Y spare_c30_inv0/Y spare_c30_buf0/Y spare_c25_buf0/Y spare_c22_ao0/Y
ECO_PLAN_LEAVES := clknet_leaf_59_clk clknet_leaf_56_clk clknet_leaf_65_clk clknet_leaf_30_clk clknet_leaf_35_clk \
	clknet_leaf_29_clk clknet_leaf_45_clk
ECO_PLAN_POINT := 244.30 119.61
ECO_PLAN_NETS := clknet_leaf_59_clk _35464_ _35465_ _00882_ net45598 _07328_ _07376_ _07453_ _35478_ _07577_ \
	eco_phase_off_next eco_phase_off_hold eco_phase_off_n eco_phase_off_n_east eco_phase_off_n_west \
	eco_read_offset_zero_n eco_read_part_1_n eco_read_part_1 eco_phase_valid_next
ECO_PLAN_OUT := build/eco-plan

# one session: top build folder, pins, mode, corner, report folder
eco_plan_session = DESIGN_NAME=$(TOP_DESIGN_NAME) MODE=$(strip $(3)) CORNER=$(strip $(4)) \
	SDC_FILE=constraints/$(TOP_DESIGN_NAME).$(strip $(3)).sdc LIB_FILES='$(call flat_libs,$(strip $(4)))' TOP_NETLIST=$(1)/6_final.v TILE_NETLIST=$(TILE_BUILD)/6_final.v \
	TOP_SPEF=$(call flat_spef,$(1),$(strip $(4))) TILE_SPEF=$(call flat_tile_spef,$(strip $(4))) TILE_INSTANCES='$(FLAT_TILE_INSTANCES)' \
	TOP_DEF=$(1)/6_final.def PLAN_THROUGH='$(2)' PLAN_LEAVES='$(ECO_PLAN_LEAVES)' PLAN_POINT='$(ECO_PLAN_POINT)' \
	REPORT_FILE=$(5)/$(strip $(3))_$(strip $(4)).rpt $(call pnr_run,flow/eco/plan.tcl,$(5)/$(strip $(3))_$(strip $(4)).log) \
	|| { tail -n 20 $(5)/$(strip $(3))_$(strip $(4)).log; exit 1; }

.PHONY: eco-plan eco-plan-after

eco-plan:
	@mkdir -p $(ECO_PLAN_OUT)/before
	@$(foreach session,func:ss func:ff shift:ss shift:ff,$(call eco_plan_session,$(TOP_BUILD),$(ECO_PLAN_THROUGH),\
		$(word 1,$(subst :, ,$(session))),$(word 2,$(subst :, ,$(session))),$(ECO_PLAN_OUT)/before) >/dev/null;)
	@grep -h '^plan\|^through\|^leaf' $(ECO_PLAN_OUT)/before/*.rpt

eco-plan-after: $(ECO_BUILD)/6_final.def
	@mkdir -p $(ECO_PLAN_OUT)/after
	@$(foreach session,func:ss func:ff shift:ss shift:ff,$(call eco_plan_session,$(ECO_BUILD),$(ECO_PLAN_THROUGH) \
		$(ECO_PLAN_NEW),$(word 1,$(subst :, ,$(session))),$(word 2,$(subst :, ,$(session))),$(ECO_PLAN_OUT)/after) >/dev/null;)
	@grep -h '^plan\|^through\|^leaf' $(ECO_PLAN_OUT)/after/*.rpt
	@python3 flow/eco/net_lengths.py --start $(TOP_BUILD)/6_final.def --changed $(ECO_BUILD)/6_final.def \
		--rc $(TOP_SET_RC_TCL) --nets $(ECO_PLAN_NETS) | tee $(ECO_PLAN_OUT)/after/lengths.txt

# the edit must refuse a clock leaf behind a clock gate, here the leaf of cr_phase_err_a
ECO_GATED_LEAF := clknet_0__05536_

.PHONY: eco-edit-negative

eco-edit-negative: $(TOP_BUILD)/6_final.odb
	@mkdir -p $(ECO_BUILD)/negative
	@! $(call top_env,$(ECO_EDIT_SETTINGS)) SPARES_USED='$(ECO_SPARES_USED)' HOLD_REQUIRED=$(ECO_HOLD_REQUIRED) \
		CLOCK_LEAF=$(ECO_GATED_LEAF) DESIGN_INPUT=$(TOP_BUILD)/6_final.odb START_SPEF=$(TOP_BUILD)/6_final.spef \
		DESIGN_OUTPUT=$(ECO_BUILD)/negative/6_1_edit REPORTS_DIR=$(ECO_BUILD)/negative/reports \
		$(call pnr_run,flow/eco/edit.tcl,$(ECO_BUILD)/negative/6_1_edit.log) \
		|| { echo "the edit took the gated leaf $(ECO_GATED_LEAF)"; exit 1; }
	@grep 'is behind .*not a buffer of the free-running clock' $(ECO_BUILD)/negative/6_1_edit.log \
		|| { tail -n 5 $(ECO_BUILD)/negative/6_1_edit.log; echo "the edit failed, but not on the gated leaf"; exit 1; }
