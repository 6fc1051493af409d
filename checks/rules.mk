CHECKS_OUT := build/checks
CHECKS_NEGATIVE := build/checks/negative

# layouts under check, the final ones once they exist
CHECK_TILE_NETLIST ?= $(firstword $(wildcard build/vnle_tile/6_final.v) build/vnle_tile/3_place.v)
CHECK_TOP_NETLIST ?= $(firstword $(wildcard build/vnle_top/6_final.v) build/vnle_top/3_place.v)
CHECK_TOP_DEF ?= $(firstword $(wildcard build/vnle_top/6_final.def) build/vnle_top/3_place.def)
CHECK_TILE_REPORT ?= build/signoff/vnle_tile/report.json
CHECK_TOP_REPORT ?= build/signoff/vnle_top/report.json
CHECK_TILE_CLOCK_REPORTS ?= $(wildcard build/vnle_tile/reports/6_final/clock_*.rpt)
CHECK_TOP_CLOCK_REPORTS ?= $(wildcard build/vnle_top/reports/6_final/clock_*.rpt)
CHECK_RTL ?= $(sort $(wildcard rtl/vnle_*.v))

# cell models from the kit's Liberty, every threshold flavour
CHECKS_LIBS = $(filter-out %FAKE.lib,$(foreach flavour,LVT SLVT RVT,\
	$(wildcard $(TILE_PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(flavour)_TT_nldm_*.lib*)))
CHECKS_CELL_MODELS := build/checks/cells/asap7_cells.v
CHECKS_MODELS = $(CHECKS_CELL_MODELS) sim/asap7_cells.v
CHECKS_SRAM_MODELS := sim/fakeregfile_32x46.v sim/fakeregfile_128x64.v
CHECKS_TILE_INSTANCES := $(addprefix u_tile_,a0 a1 a2 a3 b0 b1 b2 b3)

checks_log_tail = || { grep -v '^ *Time:' $(1) | tail -n 20; exit 1; }

.PHONY: scan-tile scan-top scan-tile-shift xprop checks-targets checks-negative

$(CHECKS_CELL_MODELS): checks/cell_models.py sim/asap7_cells.v
	@mkdir -p $(@D)
	@python3 checks/cell_models.py --output $@ --own sim/asap7_cells.v $(CHECKS_LIBS)

# scan shift: folder, level, chain package
scan_trace = mkdir -p $(1) && python3 checks/scan_chains.py --netlists $(SCAN_$(2)_NETLISTS) --models $(SCAN_$(2)_MODELS) \
	--table $(1)/vnle_scan_chains.sv $(SCAN_$(2)_OPTIONS) >$(1)/chains.txt; status=$$?; cat $(1)/chains.txt; exit $$status
scan_sim = mkdir -p $(1) && printf '%s\n' $(3) $(SCAN_$(2)_MODELS) $(SCAN_$(2)_NETLISTS) tests/scan/vnle_scan_check.sv \
	tests/scan/vnle_scan_$(2)_tb.sv >$(1)/sim.f \
	&& { $(call sim_run,$(1)/sim.f,vnle_scan_$(2)_tb,1,$(1)/sim.log) $(call checks_log_tail,$(1)/sim.log); } \
	&& grep '^PASS scan shift' $(1)/sim.log

SCAN_tile_NETLISTS = $(CHECK_TILE_NETLIST)
SCAN_tile_MODELS = $(CHECKS_MODELS)
SCAN_tile_OPTIONS = --top vnle_tile --own-chains $(TILE_SCAN_CHAINS) --exclude $(TILE_SCAN_EXCLUDE)
SCAN_top_NETLISTS = $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST)
SCAN_top_MODELS = $(CHECKS_MODELS) $(CHECKS_SRAM_MODELS)
SCAN_top_OPTIONS = --top vnle_top --own-chains $(TOP_SCAN_CHAINS) --blocks $(CHECKS_TILE_INSTANCES) \
	--exclude $(TOP_SCAN_EXCLUDE) $(foreach tile,$(CHECKS_TILE_INSTANCES),$(addprefix $(tile)/,$(TILE_SCAN_EXCLUDE))) --clock-chain $(TOP_ACLK_CHAIN)=s_axil_aclk

scan-tile: $(CHECKS_CELL_MODELS)
	@echo "vnle_tile: scan shift on $(CHECK_TILE_NETLIST)"
	@$(call scan_trace,$(CHECKS_OUT)/scan-tile,tile)
	@$(call scan_sim,$(CHECKS_OUT)/scan-tile,tile,$(CHECKS_OUT)/scan-tile/vnle_scan_chains.sv)

scan-top: $(CHECKS_CELL_MODELS)
	@echo "vnle_top: scan shift on $(CHECK_TOP_NETLIST) with $(CHECK_TILE_NETLIST) in each tile"
	@$(call scan_trace,$(CHECKS_OUT)/scan-top,top)
	@$(call scan_sim,$(CHECKS_OUT)/scan-top,top,$(CHECKS_OUT)/scan-top/vnle_scan_chains.sv)

# four-state reset simulation of the whole RTL
xprop:
	@echo "vnle_top: four-state reset simulation"
	@mkdir -p $(CHECKS_OUT)/xprop
	@printf '%s\n' $(CHECK_RTL) sim/asap7_cells.v $(CHECKS_SRAM_MODELS) tests/xprop/vnle_xprop_tb.sv \
		>$(CHECKS_OUT)/xprop/sim.f
	@$(call sim_run,$(CHECKS_OUT)/xprop/sim.f,vnle_xprop_tb,1,$(CHECKS_OUT)/xprop/sim.log) \
		$(call checks_log_tail,$(CHECKS_OUT)/xprop/sim.log)
	@grep -E '^(after|[0-9]+ writes|[0-9]+ STATUS|[0-9]+ clock gate enables|PASS)' $(CHECKS_OUT)/xprop/sim.log

# vectors against those of an earlier release
# Each release names its commit and its INFO value at K = 8; the working tree's vectors read CASE_DIFF_NEW_INFO.
# Every run must be equal to the release's, apart from the INFO read data of CASE_DIFF_INFO_RUNS, the runs with a
# slave reset, whose response valids are masked from the fall of s_axil_aresetn (CASE_DIFF_CHANGED), and the runs
# added since (CASE_DIFF_ADDED).
CASE_DIFF_RELEASES := 3.0 3.1 3.2
CASE_DIFF_COMMIT_3.0 := 276a5f6
CASE_DIFF_INFO_3.0 := 0x28
CASE_DIFF_COMMIT_3.1 := 1d10ccf
CASE_DIFF_INFO_3.1 := 0x38
CASE_DIFF_COMMIT_3.2 := 5895cd2
CASE_DIFF_INFO_3.2 := 0x48
CASE_DIFF_NEW ?= tests/cases
CASE_DIFF_NEW_INFO ?= 0x58
CASE_DIFF_INFO_RUNS := phase_off registers
CASE_DIFF_CHANGED := phase_reset random_start_1 random_start_2 reset_axi reset_both
CASE_DIFF_ADDED := reset_response

.PHONY: $(addprefix case-diff-,$(CASE_DIFF_RELEASES))

$(addprefix case-diff-,$(CASE_DIFF_RELEASES)): case-diff-%:
	@rm -rf $(CHECKS_OUT)/$@
	@mkdir -p $(CHECKS_OUT)/$@
	@git rev-parse -q --verify '$(CASE_DIFF_COMMIT_$*)^{commit}' >/dev/null \
		|| { echo "FAIL no commit $(CASE_DIFF_COMMIT_$*) in this checkout, or no git"; exit 1; }
	@set -o pipefail; git archive $(CASE_DIFF_COMMIT_$*) tests/cases | tar -x -C $(CHECKS_OUT)/$@ \
		|| { echo "FAIL cannot extract tests/cases of $(CASE_DIFF_COMMIT_$*)"; exit 1; }
	@echo "vectors of $(CASE_DIFF_NEW) against those of $(CASE_DIFF_COMMIT_$*) (release $*)"
	@python3 checks/case_diff.py --old $(CHECKS_OUT)/$@/tests/cases --new $(CASE_DIFF_NEW) \
		--old-info $(CASE_DIFF_INFO_$*) --new-info $(CASE_DIFF_NEW_INFO) --info-runs $(CASE_DIFF_INFO_RUNS) \
		--changed $(CASE_DIFF_CHANGED) --added $(CASE_DIFF_ADDED) \
		| tee $(CHECKS_OUT)/$@/case-diff.txt; exit $${PIPESTATUS[0]}

# targets that sign-off does not measure
checks-targets:
	@python3 checks/targets.py --tile-netlist $(CHECK_TILE_NETLIST) --top-netlist $(CHECK_TOP_NETLIST) \
		--top-def $(CHECK_TOP_DEF) --tech-lef $(TOP_TECH_LEF) --sc-lef $(TOP_SC_LEF) --tile-sc-lef $(TILE_SC_LEF) \
		--macro-lefs $(TOP_MACRO_LEFS) --tile-report $(CHECK_TILE_REPORT) --top-report $(CHECK_TOP_REPORT) \
		--tile-sdc constraints/vnle_tile.*.sdc --top-sdc constraints/vnle_top.*.sdc \
		--tile-clock-reports $(CHECK_TILE_CLOCK_REPORTS) --top-clock-reports $(CHECK_TOP_CLOCK_REPORTS)

# the shift alone, against the chain package of another netlist
CHECK_SCAN_PACKAGE ?= $(CHECKS_OUT)/scan-tile/vnle_scan_chains.sv

scan-tile-shift: $(CHECKS_CELL_MODELS)
	@$(call scan_sim,$(CHECKS_OUT)/scan-tile-shift,tile,$(CHECK_SCAN_PACKAGE))

# Each check runs on a bad copy of its input and must fail there, for the planted reason ('+' stands for a space).
checks_expect_failure = { ! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1) >$(2) 2>&1 || { cat $(2); echo "$(firstword $(1)) passed a bad input"; exit 1; }; } \
	&& for reason in $(3); do grep -q -- "$${reason//+/ }" $(2) || { cat $(2); echo "$(firstword $(1)) failed, but not on: $${reason//+/ }"; exit 1; }; done \
	&& echo "$(firstword $(1)) fails on $(strip $(2)): $(subst +, ,$(strip $(3)))"

checks-negative: $(CHECKS_CELL_MODELS)
	@mkdir -p $(CHECKS_NEGATIVE)
	@python3 checks/bad_inputs.py floorplan --def-file $(TILE_BUILD)/3_place.def --output $(CHECKS_NEGATIVE)/vnle_tile.clk_south.def
	@! $(call tile_env,CORE_UTILIZATION CORE_SITES CORE_ROWS MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS SCAN_EXCLUDE TECH_LEF SC_LEF) \
		python3 flow/check_floorplan.py --def $(CHECKS_NEGATIVE)/vnle_tile.clk_south.def \
		--floorplan-def $(TILE_BUILD)/2_floorplan.def >$(CHECKS_NEGATIVE)/floorplan.log 2>&1 \
		|| { cat $(CHECKS_NEGATIVE)/floorplan.log; echo "the floorplan check passed a bad input"; exit 1; }
	@grep -q '^FAIL signal pins on the north edge' $(CHECKS_NEGATIVE)/floorplan.log \
		|| { cat $(CHECKS_NEGATIVE)/floorplan.log; echo "the floorplan check failed, but not on the moved pin"; exit 1; }
	@echo "the floorplan check fails on $(CHECKS_NEGATIVE)/vnle_tile.clk_south.def: FAIL signal pins on the north edge"
	@! $(call tile_env,CORE_UTILIZATION CORE_SITES CORE_ROWS MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS SCAN_EXCLUDE TECH_LEF SC_LEF) \
		CORE_SITES=1034 python3 flow/check_floorplan.py --def $(TILE_BUILD)/3_place.def \
		--floorplan-def $(TILE_BUILD)/2_floorplan.def >$(CHECKS_NEGATIVE)/floorplan_core.log 2>&1 \
		|| { cat $(CHECKS_NEGATIVE)/floorplan_core.log; echo "the floorplan check passed a core of another size"; exit 1; }
	@grep -q '^FAIL core as released' $(CHECKS_NEGATIVE)/floorplan_core.log \
		|| { cat $(CHECKS_NEGATIVE)/floorplan_core.log; echo "the floorplan check failed, but not on the core size"; exit 1; }
	@echo "the floorplan check fails on a wanted core of 1,034 sites: FAIL core as released"
	@python3 checks/bad_inputs.py scan-chain --netlist $(CHECK_TILE_NETLIST) --models $(CHECKS_MODELS) --top vnle_tile \
		--output $(CHECKS_NEGATIVE)/vnle_tile.broken_chain.v
	@$(call checks_expect_failure,scan-tile CHECK_TILE_NETLIST=$(CHECKS_NEGATIVE)/vnle_tile.broken_chain.v \
		CHECKS_OUT=$(CHECKS_NEGATIVE)/scan-trace,$(CHECKS_NEGATIVE)/scan-trace.log,flops+on+no+chain)
	@{ $(call scan_trace,$(CHECKS_NEGATIVE)/scan-good,tile); } >/dev/null
	@$(call checks_expect_failure,scan-tile-shift CHECK_TILE_NETLIST=$(CHECKS_NEGATIVE)/vnle_tile.broken_chain.v \
		CHECK_SCAN_PACKAGE=$(CHECKS_NEGATIVE)/scan-good/vnle_scan_chains.sv CHECKS_OUT=$(CHECKS_NEGATIVE)/scan-shift,\
		$(CHECKS_NEGATIVE)/scan-shift.log,FAIL+scan+shift)
	@python3 checks/bad_inputs.py rtl --output $(CHECKS_NEGATIVE)/rtl $(CHECK_RTL)
	@$(call checks_expect_failure,xprop CHECK_RTL="$(addprefix $(CHECKS_NEGATIVE)/rtl/,$(notdir $(CHECK_RTL)))" \
		CHECKS_OUT=$(CHECKS_NEGATIVE),$(CHECKS_NEGATIVE)/xprop.log,dm_valid+unknown cr_phase_valid+unknown)
	@python3 checks/bad_inputs.py rtl --fault phase_off --output $(CHECKS_NEGATIVE)/rtl-phase-off $(CHECK_RTL)
	@$(call checks_expect_failure,xprop CHECK_RTL="$(addprefix $(CHECKS_NEGATIVE)/rtl-phase-off/,$(notdir $(CHECK_RTL)))" \
		CHECKS_OUT=$(CHECKS_NEGATIVE)/phase-off,$(CHECKS_NEGATIVE)/xprop-phase-off.log,CONTROL+at+00+reads+0000000X cr_phase_valid+unknown)
	@python3 checks/bad_inputs.py rtl --fault coefficient_force --output $(CHECKS_NEGATIVE)/rtl-one-forced-edge $(CHECK_RTL)
	@$(call checks_expect_failure,xprop CHECK_RTL="$(addprefix $(CHECKS_NEGATIVE)/rtl-one-forced-edge/,$(notdir $(CHECK_RTL)))" \
		CHECKS_OUT=$(CHECKS_NEGATIVE)/one-forced-edge,$(CHECKS_NEGATIVE)/xprop-one-forced-edge.log,clock+gate+enables+unknown)
	@python3 checks/bad_inputs.py targets --tile-netlist $(CHECK_TILE_NETLIST) --top-def $(CHECK_TOP_DEF) \
		--output $(CHECKS_NEGATIVE)/targets
	@$(call checks_expect_failure,checks-targets CHECK_TILE_NETLIST=$(CHECKS_NEGATIVE)/targets/vnle_tile.v \
		CHECK_TOP_NETLIST=$(CHECKS_NEGATIVE)/targets/missing.v CHECK_TOP_DEF=$(CHECKS_NEGATIVE)/targets/vnle_top.def \
		CHECK_TILE_REPORT=$(CHECKS_NEGATIVE)/targets/vnle_tile.report.json \
		CHECK_TOP_REPORT=$(CHECKS_NEGATIVE)/targets/vnle_top.report.json \
		CHECK_TILE_CLOCK_REPORTS=$(CHECKS_NEGATIVE)/targets/vnle_tile.clocks.rpt,$(CHECKS_NEGATIVE)/targets.log,\
		FAIL+SLVT+share+of+vnle_tile FAIL+SLVT+share+of+vnle_top FAIL+total+cell+count FAIL+top+outline \
		FAIL+tile+rows FAIL+channels+between+tiles FAIL+SRAMs FAIL+pins+on+their+edges FAIL+IR+drop+on+VDD \
		FAIL+IR+drop+on+VSS FAIL+clock-pin+slew+of+vnle_tile FAIL+top+cell+masters+in+its+LEFs:+no+LEF+gives+BUF \
		FAIL+tile+cell+masters+in+its+LEFs:+no+LEF+gives+BUFx2_ASAP7_75t_R)
