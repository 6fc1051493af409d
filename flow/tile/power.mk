# workload run and activity window
TILE_ACTIVITY_SCOPE := vnle_tb.dut.u_tile_a0
TILE_ACTIVITY_PERIOD_NS := 0.8
# counted from the tile's reset release, as sign-off counts it
TILE_ACTIVITY_FROM_PS := 11200
TILE_BENCH_TOP := vnle_tb
# The tile's netlist stands in for its RTL, but the top also takes the modules it shares with the tile.
TILE_BENCH_FILES := $(filter-out rtl/$(TILE_DESIGN_NAME)%,$(TILE_VERILOG_FILES)) $(shell python3 -c \
	'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' designs/$(TILE_DESIGN_NAME).json)
TILE_ACTIVITY_CASE = $(sort $(wildcard tests/cases/workload/*))
TILE_ACTIVITY_SETTINGS := ACTIVITY_SCOPE ACTIVITY_PERIOD_NS ACTIVITY_FROM_PS BENCH_TOP BENCH_FILES

# A pin that the activity misses takes what the timer propagates to it. With a tenth of the final tile's cell pins
# left out the total rose by 1.5%, so at 99% annotated that error stays near a tenth of the 2% tolerance.
TILE_MIN_ANNOTATED := 99
# The flow's extraction holds about 11% more wire capacitance than sign-off's on the same layout, which puts the
# final figure about 1% above sign-off's before any difference of activity.
TILE_POWER_SIGNOFF_REPORT := build/signoff/$(TILE_DESIGN_NAME)/report.json
# power figure of a level's sign-off report, in mW
signoff_power_mw = python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(1)
TILE_POWER_TOLERANCE := 2
TILE_POWER_SETTINGS := $(TILE_COMMON_SETTINGS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER CTS_WIRE_LAYER \
	ACTIVITY_SCOPE MIN_ANNOTATED

.PHONY: activity-tile power-tile power-tile-cts power-tile-groute power-tile-final
.NOTINTERMEDIATE: $(TILE_HASH)/netlist_% $(TILE_HASH)/activity_% $(TILE_HASH)/power_% $(TILE_BUILD)/activity/%.v \
	$(TILE_BUILD)/activity/%.saif $(TILE_REPORTS)/power/%.rpt

# the database of the global routes, written by the routing stage before detailed routing
$(TILE_BUILD)/5_1_groute.odb: $(TILE_BUILD)/5_route.odb
	@test -f $@ || { echo "$@: missing, the routing stage writes it"; exit 1; }

# netlist of a stage for the simulator
$(TILE_HASH)/netlist_%: $(TILE_BUILD)/%.odb FORCE
	$(call tile_hash,$(TILE_COMMON_SETTINGS),$< tools/tools.mk $(TILE_PNR_OPTIONS) flow/repair.tcl flow/tile/setup.tcl \
		flow/classes.tcl flow/tile/stage_netlist.tcl)

$(TILE_BUILD)/activity/%.v: $(TILE_HASH)/netlist_%
	@echo "$(TILE_DESIGN_NAME): netlist of $* for simulation"
	@mkdir -p $(@D) $(TILE_LOGS)
	@rm -f $@
	@$(call tile_env,$(TILE_COMMON_SETTINGS)) CORNERS=tt CLOCK_TREE_BUILT=0 DESIGN_INPUT=$(TILE_BUILD)/$*.odb \
		NETLIST_OUTPUT=$@ $(call pnr_run,flow/tile/stage_netlist.tcl,$(TILE_LOGS)/$*_netlist.log) \
		$(call tile_log_tail,$(TILE_LOGS)/$*_netlist.log)
	@test -s $@ || { echo "$@: no netlist written"; exit 1; }

# workload activity of a stage's netlist in every tile of the RTL top
activity-tile: $(TILE_BUILD)/activity/6_final.saif

# The cell models' rule is read after this file, so the hash step asks for the models itself.
$(TILE_HASH)/activity_%: $(TILE_BUILD)/activity/%.v FORCE
	@$(MAKE) --no-print-directory -s $(CHECKS_CELL_MODELS)
	$(call tile_hash,$(TILE_ACTIVITY_SETTINGS),$< $(CHECKS_MODELS) $(CHECKS_SRAM_MODELS) $(TILE_BENCH_FILES) \
		$(TILE_ACTIVITY_CASE) tools/tools.mk)

$(TILE_BUILD)/activity/%.saif: $(TILE_HASH)/activity_%
	@echo "$(TILE_DESIGN_NAME): workload activity of $*"
	@rm -f $@
	@printf '%s\n' $(CHECKS_MODELS) $(CHECKS_SRAM_MODELS) $(@D)/$*.v $(TILE_BENCH_FILES) >$(@D)/$*.f
	@$(call sim_activity_run,$(@D)/$*.f,$(TILE_BENCH_TOP),1,+test=workload +period_ns=$(TILE_ACTIVITY_PERIOD_NS),$@,\
		$(TILE_ACTIVITY_SCOPE),$(TILE_ACTIVITY_FROM_PS),$(@D)/$*.log) $(call tile_log_tail,$(@D)/$*.log)
	@grep '^run \|^BENCH' $(@D)/$*.log
	@grep -q '^BENCH PASS' $(@D)/$*.log
	@test -s $@ || { echo "$@: no activity written"; exit 1; }

# power at TT of a stage with its own parasitics
tile_power_parasitics = $(if $(filter 6_%,$(1)),extracted,$(if $(filter 5_1_%,$(1)),global_routing,placement))
tile_power_spef = $(if $(filter extracted,$(call tile_power_parasitics,$(1))),$(TILE_BUILD)/$(1).spef)

power-tile: power-tile-cts power-tile-groute power-tile-final
power-tile-cts: $(TILE_REPORTS)/power/4_cts.rpt
power-tile-groute: $(TILE_REPORTS)/power/5_1_groute.rpt

# final power against the tile's last sign-off
power-tile-final: $(TILE_REPORTS)/power/6_final.rpt
	@test -f $(TILE_POWER_SIGNOFF_REPORT) || { echo "power: no sign-off report $(TILE_POWER_SIGNOFF_REPORT)"; exit 1; }
	@signoff_mw=$$($(call signoff_power_mw,$(TILE_POWER_SIGNOFF_REPORT))) \
		|| { echo "power: no tile power in $(TILE_POWER_SIGNOFF_REPORT)"; exit 1; }; \
	flow_mw=$$(sed -n 's/^power, 6_final: total \([0-9.]*\) mW.*/\1/p' $<); \
	[ -n "$$flow_mw" ] || { echo "power: no summary line in $<"; exit 1; }; \
	awk -v flow=$$flow_mw -v signoff=$$signoff_mw -v tolerance=$(TILE_POWER_TOLERANCE) 'BEGIN { \
		offset = 100 * (flow - signoff) / signoff; \
		within = offset <= tolerance && offset >= -tolerance; \
		printf "power, 6_final against sign-off: %.4f mW, sign-off %.4f mW, offset %+.2f%%, %s %g%%\n", \
			flow, signoff, offset, within ? "within" : "beyond", tolerance; \
		exit !within }'

$(TILE_HASH)/power_%: $(TILE_BUILD)/%.odb $(TILE_BUILD)/activity/%.saif FORCE
	$(call tile_hash,$(TILE_POWER_SETTINGS),$< $(TILE_BUILD)/activity/$*.saif $(call tile_power_spef,$*) $(TILE_SDC_FILE) \
		tools/tools.mk $(TILE_PNR_OPTIONS) flow/repair.tcl flow/top/activity.tcl flow/tile/setup.tcl flow/tile/power.tcl)

$(TILE_REPORTS)/power/%.rpt: $(TILE_HASH)/power_%
	@echo "$(TILE_DESIGN_NAME): workload power of $*"
	@mkdir -p $(@D) $(TILE_LOGS)
	@rm -f $@
	@$(call tile_env,$(TILE_POWER_SETTINGS)) CORNERS=tt CLOCK_TREE_BUILT=$(if $(filter 2_% 3_%,$*),0,1) STAGE=$* \
		DESIGN_INPUT=$(TILE_BUILD)/$*.odb PARASITICS=$(call tile_power_parasitics,$*) \
		$(if $(call tile_power_spef,$*),SPEF_FILE=$(call tile_power_spef,$*)) ACTIVITY_FILE=$(TILE_BUILD)/activity/$*.saif \
		ACTIVITY_SCOPE=$(subst .,/,$(TILE_ACTIVITY_SCOPE)) POWER_REPORT=$@ \
		$(call pnr_run,flow/tile/power.tcl,$(TILE_LOGS)/$*_power.log) $(call tile_log_tail,$(TILE_LOGS)/$*_power.log)
	@grep '^power, ' $@
