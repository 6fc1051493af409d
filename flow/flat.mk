FLAT_BUILD := build/flat
FLAT_TOP_BUILD = $(TOP_BUILD)
FLAT_MODES := func shift
FLAT_CORNERS := ss ff
FLAT_TILE_INSTANCES := $(foreach carrier,a b,$(foreach position,0 1 2 3,u_tile_$(carrier)$(position)))
FLAT_PATH_COUNT := 10
FLAT_EN_BUDGET := 405
# the coefficient inputs' budget of the tile's constraints (specification, "Tile port budgets")
FLAT_COEF_BUDGET := 360
# the least setup and hold slack of the assembled macro in ps, as releases 1.2 and 2.0 keep them
FLAT_SETUP_REQUIRED := 15
FLAT_HOLD_REQUIRED := 5
FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)/$(mode)_$(corner).rpt))

# Each level's SPEF of a corner is taken where the flow writes one, else its single SPEF.
flat_spef = $(or $(wildcard $(1)/6_final_$(2).spef),$(1)/6_final.spef)
flat_tile_spef = $(or $(FLAT_TILE_SPEF),$(call flat_spef,$(TILE_BUILD),$(1)))

# The SRAMs are read from their own Liberty, never from the tile's or the top's timing views, and the cells from
# both levels' lists, since the tile takes SLVT where the top does not.
flat_cells = $(sort $(if $(filter ff,$(1)),$(TOP_FAST_LIB_FILES) $(TILE_FAST_LIB_FILES),$(TOP_SLOW_LIB_FILES) $(TILE_SLOW_LIB_FILES)))
flat_libs = $(call flat_cells,$(1)) $(filter-out $(TOP_TILE_VIEWS)/%,$(if $(filter ff,$(1)),$(TOP_MACRO_FAST_LIBS),$(TOP_MACRO_SLOW_LIBS)))

# The layouts are read as they stand. These rules never rebuild a level, and a missing input stops the hash.
flat_inputs = $(FLAT_TOP_BUILD)/6_final.v $(TILE_BUILD)/6_final.v $(call flat_spef,$(FLAT_TOP_BUILD),$(1)) \
	$(call flat_tile_spef,$(1)) $(call flat_libs,$(1)) flow/flat_timing.tcl flow/flat.mk tools/tools.mk
flat_hash = @flow/stage_hash.sh $@ 'TILE_INSTANCES=$(FLAT_TILE_INSTANCES) PATH_COUNT=$(FLAT_PATH_COUNT) \
	EN_BUDGET=$(FLAT_EN_BUDGET) COEF_BUDGET=$(FLAT_COEF_BUDGET) SETUP_REQUIRED=$(FLAT_SETUP_REQUIRED) HOLD_REQUIRED=$(FLAT_HOLD_REQUIRED) $(TOOL_VERSIONS)' \
	constraints/$(TOP_DESIGN_NAME).$(1).sdc $(call flat_inputs,$(2))

# one session for each mode and corner: mode, corner
# A session that ends with a verdict leaves its report, failed or not, and flat-timing judges them all.
flat_session = @echo "$(TOP_DESIGN_NAME): flat timing, mode $(1), corner $(2)"; \
	mkdir -p $(FLAT_BUILD)/logs; \
	DESIGN_NAME=$(TOP_DESIGN_NAME) TILE_DESIGN_NAME=$(TILE_DESIGN_NAME) MODE=$(1) CORNER=$(2) \
	SDC_FILE=constraints/$(TOP_DESIGN_NAME).$(1).sdc LIB_FILES='$(call flat_libs,$(2))' \
	TOP_NETLIST=$(FLAT_TOP_BUILD)/6_final.v TILE_NETLIST=$(TILE_BUILD)/6_final.v \
	TOP_SPEF=$(call flat_spef,$(FLAT_TOP_BUILD),$(2)) TILE_SPEF=$(call flat_tile_spef,$(2)) \
	TILE_INSTANCES='$(FLAT_TILE_INSTANCES)' PATH_COUNT=$(FLAT_PATH_COUNT) EN_BUDGET=$(FLAT_EN_BUDGET) COEF_BUDGET=$(FLAT_COEF_BUDGET) \
	SETUP_REQUIRED=$(FLAT_SETUP_REQUIRED) HOLD_REQUIRED=$(FLAT_HOLD_REQUIRED) REPORT_FILE=$@ \
	$(call pnr_run,flow/flat_timing.tcl,$(FLAT_BUILD)/logs/$(1)_$(2).log); \
	test -f $@ || { tail -n 30 $(FLAT_BUILD)/logs/$(1)_$(2).log; exit 1; }; \
	grep '^failed\|^result' $@

.PHONY: flat-timing
.PRECIOUS: $(FLAT_BUILD)/hash/%_ss $(FLAT_BUILD)/hash/%_ff

flat-timing: $(FLAT_REPORTS)
	@{ echo "flat timing of $(TOP_DESIGN_NAME), worst slack in ps by region"; \
	printf '%-6s %-6s %-6s %8s %9s %12s %12s %13s %11s %11s %9s %s\n' mode corner check wns tns top_to_tile tile_to_top \
		inside_tiles inside_top from_ports to_ports result; \
	cat $(FLAT_REPORTS) | awk '/^summary / { printf "%-6s %-6s %-6s %8s %9s %12s %12s %13s %11s %11s %9s %s\n", \
		$$2, $$3, $$4, $$6, $$8, $$10, $$12, $$14, $$16, $$18, $$20, $$22 }'; } >$(FLAT_BUILD)/summary.rpt
	@cat $(FLAT_BUILD)/summary.rpt
	@test $$(grep -c '^result: PASS$$' $(FLAT_REPORTS) | awk -F: '{ total += $$NF } END { print total }') \
		-eq $(words $(FLAT_REPORTS)) || { grep -H '^failed' $(FLAT_REPORTS); exit 1; }

$(FLAT_BUILD)/hash/%_ss: FORCE
	$(call flat_hash,$*,ss)

$(FLAT_BUILD)/hash/%_ff: FORCE
	$(call flat_hash,$*,ff)

$(FLAT_BUILD)/%_ss.rpt: $(FLAT_BUILD)/hash/%_ss
	$(call flat_session,$*,ss)

$(FLAT_BUILD)/%_ff.rpt: $(FLAT_BUILD)/hash/%_ff
	$(call flat_session,$*,ff)

# The script must fail on a tile net without parasitics, on an en budget and a coefficient budget that the layout
# misses and on a setup slack under what is required.
FLAT_NEGATIVE := $(FLAT_BUILD)/negative

# one bad session of func at ss: folder, make settings, text that its report must hold
flat_negative = $(MAKE) --no-print-directory FLAT_BUILD=$(FLAT_NEGATIVE)/$(1) $(2) $(FLAT_NEGATIVE)/$(1)/func_ss.rpt \
		>$(FLAT_NEGATIVE)/$(1).log 2>&1; \
	grep -q '$(3)' $(FLAT_NEGATIVE)/$(1)/func_ss.rpt 2>/dev/null && grep -q '^result: FAIL' $(FLAT_NEGATIVE)/$(1)/func_ss.rpt \
		|| { cat $(FLAT_NEGATIVE)/$(1).log; echo "flat timing did not fail on $(1)"; exit 1; }; \
	echo "flat timing fails on $(1): $(3)"

.PHONY: flat-timing-negative

flat-timing-negative:
	@rm -rf $(FLAT_NEGATIVE)
	@mkdir -p $(FLAT_NEGATIVE)
	@awk '/^\*D_NET/ { count++; skip = count == 100 } !skip { print } /^\*END/ { skip = 0 }' \
		$(call flat_spef,$(TILE_BUILD),ss) >$(FLAT_NEGATIVE)/vnle_tile.net_removed.spef
	@$(call flat_negative,spef,FLAT_TILE_SPEF=$(FLAT_NEGATIVE)/vnle_tile.net_removed.spef,loaded drivers without parasitics)
	@$(call flat_negative,budget,FLAT_EN_BUDGET=100,over its 100 ps)
	@$(call flat_negative,coefficients,FLAT_COEF_BUDGET=100,over their 100 ps budget)
	@$(call flat_negative,required,FLAT_SETUP_REQUIRED=900,under the 900 ps required)
