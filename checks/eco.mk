# the project's own checks on the changed top, with the checks of the released top run on the change's files
CHECKS_ECO_SIGNOFF = build/signoff/$(ECO_SIGNOFF_NAME)
CHECKS_ECO_CLOCK_REPORTS = $(foreach mode,func shift,$(foreach corner,ss tt ff,\
	$(ECO_BUILD)/reports/6_final/clock_$(mode)_$(corner).rpt))

.PHONY: spares-eco spares-eco-negative flat-timing-eco checks-targets-eco scan-eco xprop-eco handoff-check-eco \
	handoff-compare-eco handoff-compare-eco-negative

# spares: the change's revision value and spares in use, every other spare as released
SPARES_ECO_DEF = $(ECO_BUILD)/6_final.def
SPARES_ECO_REFERENCE = $(TOP_BUILD)/6_final.def
SPARES_ECO_OUT = $(ECO_CHECKS_OUT)/spares
SPARES_ECO_NEGATIVE = $(ECO_CHECKS_OUT)/negative/spares

spares-eco:
	@mkdir -p $(SPARES_ECO_OUT)
	@$(call spares_logged,ECO,$(SPARES_ECO_DEF),,$(SPARES_ECO_OUT)/$(TOP_DESIGN_NAME).txt)

# Bad copies of the changed layout, one fault each ('+' stands for a space), and the good copy, which must pass.
SPARES_ECO_CASES := used-tied unused-connected used-extra-pin revision moved
spares_eco_item = FAIL+$(1)+of+$(TOP_DESIGN_NAME):
SPARES_REASONS_used-tied = $(call spares_eco_item,spares+in+use) on+its+tie+net ,+though+the+change+uses+it
SPARES_REASONS_unused-connected = $(call spares_eco_item,spare+ties) ,+not+spare_c \
	$(call spares_eco_item,spares+against+the+released+layout)
SPARES_REASONS_used-extra-pin = $(call spares_eco_item,spares+in+use) which+the+change+does+not+list+for+it \
	$(call spares_eco_item,spares+against+the+released+layout)
SPARES_REASONS_moved = $(call spares_eco_item,spares+against+the+released+layout) in+$(SPARES_ECO_REFERENCE)

spares-eco-negative:
	@mkdir -p $(SPARES_ECO_NEGATIVE)
	@python3 checks/spares.py plant $(call spares_options,ECO) --def $(SPARES_ECO_DEF) --output $(SPARES_ECO_NEGATIVE) \
		--prefix $(TOP_DESIGN_NAME) --cases good $(SPARES_ECO_CASES)
	@status=0; \
	$(call spares_good,ECO) $(foreach case,$(SPARES_ECO_CASES),$(call spares_expect,ECO,$(case))) \
	if [ $$status = 0 ]; then echo "the spare check fails on each bad copy of the changed top and passes the good one"; \
	fi; \
	exit $$status

# flat timing with the tile, held to the released top's required slacks
flat-timing-eco:
	@$(MAKE) --no-print-directory flat-timing FLAT_TOP_BUILD=$(ECO_BUILD) FLAT_BUILD=$(ECO_FLAT_BUILD)

# targets that sign-off does not measure, with the change's sign-off report and clock reports
checks-targets-eco:
	@mkdir -p $(ECO_CHECKS_OUT)
	@$(MAKE) --no-print-directory checks-targets CHECK_TOP_NETLIST=$(ECO_BUILD)/6_final.v \
		CHECK_TOP_DEF=$(ECO_BUILD)/6_final.def CHECK_TOP_REPORT=$(CHECKS_ECO_SIGNOFF)/report.json \
		CHECK_TOP_CLOCK_REPORTS="$(strip $(CHECKS_ECO_CLOCK_REPORTS))" | tee $(ECO_CHECKS_OUT)/checks-targets.txt; \
		exit $${PIPESTATUS[0]}

# scan chains of the changed netlist, traced as the released one is, and equal to the released chains
# The new flop of the change is a spare flop, which the exclusions keep off the chains, so every chain must keep its
# length, inversion and end flops.
SCAN_ECO_OUT = $(ECO_CHECKS_OUT)/scan-top
SCAN_ECO_RELEASED = $(ECO_CHECKS_OUT)/scan-released

$(SCAN_ECO_OUT)/chains.txt: CHECK_TOP_NETLIST = $(ECO_BUILD)/6_final.v
$(SCAN_ECO_OUT)/chains.txt: TOP_SCAN_EXCLUDE = $(ECO_SCAN_EXCLUDE)
$(SCAN_ECO_RELEASED)/chains.txt: CHECK_TOP_NETLIST = $(TOP_BUILD)/6_final.v
$(SCAN_ECO_OUT)/chains.txt $(SCAN_ECO_RELEASED)/chains.txt: $(CHECKS_CELL_MODELS) FORCE
	@echo "$(TOP_DESIGN_NAME): scan chains of $(CHECK_TOP_NETLIST)"
	@$(call scan_trace,$(@D),top)

scan-eco: CHECK_TOP_NETLIST = $(ECO_BUILD)/6_final.v
scan-eco: $(SCAN_ECO_OUT)/chains.txt $(SCAN_ECO_RELEASED)/chains.txt
	@diff <(grep '^INFO' $(SCAN_ECO_RELEASED)/chains.txt) <(grep '^INFO' $(SCAN_ECO_OUT)/chains.txt) \
		>$(SCAN_ECO_OUT)/released.diff || { cat $(SCAN_ECO_OUT)/released.diff; \
		echo "FAIL scan chains of $(CHECK_TOP_NETLIST) differ from those of $(TOP_BUILD)/6_final.v"; exit 1; }
	@echo "PASS scan chains as released: $$(grep -c '^INFO chain' $(SCAN_ECO_OUT)/chains.txt) chains with the length," \
		"inversion and end flops of those of $(TOP_BUILD)/6_final.v, $$(grep -o '[0-9]* excluded' $(SCAN_ECO_OUT)/chains.txt)"
	@echo "$(TOP_DESIGN_NAME): scan shift on $(CHECK_TOP_NETLIST) with $(CHECK_TILE_NETLIST) in each tile"
	@$(call scan_sim,$(SCAN_ECO_OUT),top,$(SCAN_ECO_OUT)/vnle_scan_chains.sv)

# four-state reset of the patched RTL, with the patched bench where the change has one
XPROP_ECO_RTL = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(CHECK_RTL))
XPROP_ECO_OUT = $(ECO_CHECKS_OUT)/xprop

xprop-eco: $(ECO_SOURCE)/patched
	@mkdir -p $(XPROP_ECO_OUT)
	@bench=$(ECO_SOURCE)/tests/xprop/vnle_xprop_tb.sv; test -f $$bench || bench=tests/xprop/vnle_xprop_tb.sv; \
		echo "$(TOP_DESIGN_NAME): four-state reset simulation of the patched RTL in $(ECO_SOURCE) with $$bench"; \
		printf '%s\n' $(XPROP_ECO_RTL) sim/asap7_cells.v $(CHECKS_SRAM_MODELS) $$bench >$(XPROP_ECO_OUT)/sim.f
	@$(call sim_run,$(XPROP_ECO_OUT)/sim.f,vnle_xprop_tb,1,$(XPROP_ECO_OUT)/sim.log) \
		$(call checks_log_tail,$(XPROP_ECO_OUT)/sim.log)
	@grep -E '^(after|[0-9]+ writes|[0-9]+ STATUS|PASS)' $(XPROP_ECO_OUT)/sim.log

# load test of the change's hand-off set, beside the change's sign-off run
handoff-check-eco:
	@$(MAKE) --no-print-directory handoff-check HANDOFF_SET=$(ECO_HANDOFF) HANDOFF_CHECK=$(ECO_CHECKS_OUT)/handoff-load \
		HANDOFF_TOP_SIGNOFF=$(CHECKS_ECO_SIGNOFF)

# interface of the change's set against the digest of release 1.1, as the released set's is, and then against the
# released set: what the released set lists as changed, and the Liberty values that the change moves, are listed,
# and any other difference fails
HANDOFF_ECO_RELEASED_SET = $(HANDOFF)
HANDOFF_ECO_OUT = $(ECO_CHECKS_OUT)/interface

handoff_eco_compare = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-compare HANDOFF_SET=$(1) \
	HANDOFF_COMPARE_NAME=$(2) HANDOFF_COMPARE_CHAINS=$(strip $(3)) HANDOFF_COMPARE_MODEL=$(strip $(4)) \
	HANDOFF_COMPARE_OUT=$(HANDOFF_ECO_OUT)/$(2) >$(HANDOFF_ECO_OUT)/$(2).log 2>&1

handoff-compare-eco: $(SCAN_ECO_OUT)/chains.txt $(SCAN_ECO_RELEASED)/chains.txt $(ECO_SOURCE)/patched
	@rm -rf $(HANDOFF_ECO_OUT)
	@mkdir -p $(HANDOFF_ECO_OUT)
	@$(call handoff_eco_compare,$(HANDOFF_ECO_RELEASED_SET),$(ECO_BASE_RELEASE),\
		$(SCAN_ECO_RELEASED)/chains.txt,model/vnle_model.py); \
		tail -n 1 $(HANDOFF_ECO_OUT)/$(ECO_BASE_RELEASE).log
	@$(call handoff_eco_compare,$(ECO_HANDOFF),$(ECO_RELEASE),$(SCAN_ECO_OUT)/chains.txt,\
		$(ECO_SOURCE)/model/vnle_model.py); cat $(HANDOFF_ECO_OUT)/$(ECO_RELEASE).log
	@python3 checks/eco_interface.py compare --top $(TOP_DESIGN_NAME) --tile $(TILE_DESIGN_NAME) \
		--names $(ECO_BASE_RELEASE) $(ECO_RELEASE) --released-set $(HANDOFF_ECO_RELEASED_SET) --changed-set $(ECO_HANDOFF) \
		--released-log $(HANDOFF_ECO_OUT)/$(ECO_BASE_RELEASE)/handoff-compare.txt \
		--changed-log $(HANDOFF_ECO_OUT)/$(ECO_RELEASE)/handoff-compare.txt \
		--changes $(HANDOFF_ECO_OUT)/liberty_moved.tsv | tee $(HANDOFF_ECO_OUT)/interface.txt; exit $${PIPESTATUS[0]}

# A bad copy of the change's set with a rectangle more in the top's obstruction, a tile net's capacitance doubled,
# a tile GDS coordinate moved, one table of the top's TT view doubled and the top's func setup uncertainty raised.
# The first three must fail, the last two must be listed.
HANDOFF_ECO_NEGATIVE = $(ECO_CHECKS_OUT)/negative/interface
HANDOFF_ECO_REASONS = FAIL+top+LEF+line FAIL+CHANGED+line+of $(TILE_DESIGN_NAME).spef+of \
	$(TILE_DESIGN_NAME).gds+content+checksum
HANDOFF_ECO_LISTED := CHANGED+Liberty+table+maxima+moved CHANGED+Liberty+lines+of+$(TOP_DESIGN_NAME)_tt.lib \
	CHANGED+top+constraints+$(TOP_DESIGN_NAME).func.sdc

handoff-compare-eco-negative:
	@rm -rf $(HANDOFF_ECO_NEGATIVE)
	@mkdir -p $(HANDOFF_ECO_NEGATIVE)
	@python3 checks/eco_interface.py plant --top $(TOP_DESIGN_NAME) --tile $(TILE_DESIGN_NAME) --set $(ECO_HANDOFF) \
		--output $(HANDOFF_ECO_NEGATIVE)/set
	@$(call checks_expect_failure,handoff-compare-eco ECO_HANDOFF=$(HANDOFF_ECO_NEGATIVE)/set \
		HANDOFF_ECO_OUT=$(HANDOFF_ECO_NEGATIVE)/compare,$(HANDOFF_ECO_NEGATIVE)/compare.log,$(HANDOFF_ECO_REASONS))
	@for line in $(HANDOFF_ECO_LISTED); do grep -q -- "^$${line//+/ }" $(HANDOFF_ECO_NEGATIVE)/compare.log \
		|| { cat $(HANDOFF_ECO_NEGATIVE)/compare.log; echo "handoff-compare-eco did not list: $${line//+/ }"; exit 1; }; done
	@grep '^FAIL\|^CHANGED' $(HANDOFF_ECO_NEGATIVE)/compare.log | grep -v '^CHANGED tile\|^CHANGED scan'
	@echo "handoff-compare-eco fails on the moved obstruction and tile views, and lists the moved Liberty and constraints"

# base layers of the changed GDS against 2.1's: every cell placement equal, changes on the routing layers alone
# The routing layers are M2 to M7 of the platform's layer map; vias are cells of their own.
GDS_BASE_ROUTING := 20/0 30/0 40/0 50/0 60/0 70/0
GDS_BASE_NEGATIVE = $(ECO_CHECKS_OUT)/negative/gds-base
gds_base = $(PYTHON_EXE) checks/gds_base.py --start $(TOP_BUILD)/6_final.gds --routing $(GDS_BASE_ROUTING) --changed

.PHONY: gds-base-eco gds-base-eco-negative

gds-base-eco:
	@$(gds_base) $(ECO_BUILD)/6_final.gds

# a cell moved by one site and an M1 shape added must each fail
gds-base-eco-negative:
	@$(gds_base) $(ECO_BUILD)/6_final.gds --plant $(GDS_BASE_NEGATIVE)
	@for case in moved:'FAIL.*cell INVx1.*places differ' metal1:'FAIL.*layer 19/0.*not a routing layer'; do \
		! $(gds_base) $(GDS_BASE_NEGATIVE)/$${case%%:*}.gds >$(GDS_BASE_NEGATIVE)/$${case%%:*}.log 2>&1 \
			|| { echo "the base-layer check passed $${case%%:*}.gds"; exit 1; }; \
		grep -q "$${case#*:}" $(GDS_BASE_NEGATIVE)/$${case%%:*}.log \
			|| { cat $(GDS_BASE_NEGATIVE)/$${case%%:*}.log; echo "the base-layer check failed $${case%%:*}.gds for another reason"; exit 1; }; \
		grep '^FAIL' $(GDS_BASE_NEGATIVE)/$${case%%:*}.log | head -n 1; done
	@echo "the base-layer check fails on a moved cell and on an added M1 shape"
