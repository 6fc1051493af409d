# the project's own checks on the change's layout, beside those of the released top
ECO_CHECKS_OUT := build/checks-eco
ECO_FLAT_BUILD := build/flat-eco
ECO_SIGNOFF_NAME := vnle_top-eco
ECO_SIGNOFF_REPORT := build/signoff/$(ECO_SIGNOFF_NAME)/report.json
ECO_MARGIN_PS := 5
ECO_COMPARE_OUT = $(ECO_CHECKS_OUT)

.PHONY: scan-eco xprop-eco flat-timing-eco checks-targets-eco eco-margins eco-margins-negative handoff-compare \
	handoff-compare-negative

scan-eco:
	@$(MAKE) --no-print-directory scan-top CHECK_TOP_NETLIST=$(ECO_BUILD)/6_final.v CHECKS_OUT=$(ECO_CHECKS_OUT)

xprop-eco: $(ECO_SOURCE)/patched
	@$(MAKE) --no-print-directory xprop CHECK_RTL="$(ECO_RTL)" CHECK_XPROP_BENCH=$(ECO_SOURCE)/tests/xprop/vnle_xprop_tb.sv \
		CHECKS_OUT=$(ECO_CHECKS_OUT)

flat-timing-eco:
	@$(MAKE) --no-print-directory flat-timing FLAT_TOP_BUILD=$(ECO_BUILD) FLAT_BUILD=$(ECO_FLAT_BUILD)

checks-targets-eco:
	@$(MAKE) --no-print-directory checks-targets CHECK_TOP_NETLIST=$(ECO_BUILD)/6_final.v CHECK_TOP_DEF=$(ECO_BUILD)/6_final.def \
		CHECK_TOP_REPORT=$(ECO_SIGNOFF_REPORT) CHECK_TOP_CLOCK_REPORTS="$(wildcard $(ECO_REPORTS)/6_final/clock_*.rpt)"

# flat timing of the change within 5 ps of the released top's in every mode and corner
eco-margins: flat-timing flat-timing-eco
	@python3 checks/eco_margins.py --start $(FLAT_BUILD)/summary.rpt --changed $(ECO_FLAT_BUILD)/summary.rpt \
		--margin-ps $(ECO_MARGIN_PS)

# the same comparison must fail on a changed summary whose func hold is 6 ps lower
eco-margins-negative:
	@mkdir -p $(ECO_CHECKS_OUT)/negative
	@awk '$$1 == "func" && $$3 == "hold" { $$4 = sprintf("%.2f", $$4 - $(ECO_MARGIN_PS) - 1) } { print }' \
		$(FLAT_BUILD)/summary.rpt >$(ECO_CHECKS_OUT)/negative/summary.rpt
	@! python3 checks/eco_margins.py --start $(FLAT_BUILD)/summary.rpt --changed $(ECO_CHECKS_OUT)/negative/summary.rpt \
		--margin-ps $(ECO_MARGIN_PS) >$(ECO_CHECKS_OUT)/negative/margins.log \
		|| { cat $(ECO_CHECKS_OUT)/negative/margins.log; echo "eco_margins.py passed a bad summary"; exit 1; }
	@grep '^FAIL func ff hold' $(ECO_CHECKS_OUT)/negative/margins.log \
		|| { cat $(ECO_CHECKS_OUT)/negative/margins.log; echo "eco_margins.py failed, but not on func hold"; exit 1; }

# the interface of the hand-off set against the released top: signal pins and ports equal, and what changed
handoff-compare:
	@mkdir -p $(ECO_COMPARE_OUT)
	@python3 checks/handoff_compare.py --top $(TOP_DESIGN_NAME) --names 1.0 1.1 \
		--old-lef $(TOP_BUILD)/views/$(TOP_DESIGN_NAME).lef --new-lef $(HANDOFF)/$(TOP_DESIGN_NAME).lef \
		--old-netlist $(TOP_BUILD)/6_final.v --new-netlist $(HANDOFF)/$(TOP_DESIGN_NAME).v \
		--old-chains $(CHECKS_OUT)/scan-top/chains.txt --new-chains $(ECO_CHECKS_OUT)/scan-top/chains.txt \
		--old-model model/vnle_model.py --new-model $(ECO_SOURCE)/model/vnle_model.py | tee $(ECO_COMPARE_OUT)/handoff-compare.txt; \
		exit $${PIPESTATUS[0]}

# the comparison must fail on a set whose LEF moves a signal pin and whose netlist renames a port
handoff-compare-negative:
	@python3 checks/bad_inputs.py interface --lef $(HANDOFF)/$(TOP_DESIGN_NAME).lef --netlist $(HANDOFF)/$(TOP_DESIGN_NAME).v \
		--output $(ECO_CHECKS_OUT)/negative/interface
	@$(call checks_expect_failure,handoff-compare HANDOFF=$(ECO_CHECKS_OUT)/negative/interface \
		ECO_COMPARE_OUT=$(ECO_CHECKS_OUT)/negative/compare,$(ECO_CHECKS_OUT)/negative/compare.log,\
		FAIL+LEF+signal+pin+s_axil_rvalid+changed+its+shapes FAIL+netlist+port+s_axil_rready)
