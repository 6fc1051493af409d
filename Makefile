SHELL := /bin/bash
.DEFAULT_GOAL := ci-flow
.DELETE_ON_ERROR:
.PHONY: FORCE ci-flow
FORCE:

SDC_HELPER_DIR := /opt/signoff

include tools/tools.mk
include flow/tile/rules.mk
-include flow/top/rules.mk
-include flow/top/classes.mk
include flow/tile/power.mk
include flow/tile/classes.mk
-include flow/paths.mk
-include flow/correlate.mk
-include checks/rules.mk
-include flow/flat.mk
include flow/reach.mk
include checks/spares.mk
include checks/handoff.mk
include checks/compare.mk
include checks/compare_input.mk

ci-flow: place-tile equiv-tile check-tile spares-tile-placed

# continuous integration
SIGNOFF ?= signoff
CI_BUILD := build/ci

.PHONY: ci ci-function ci-early

ci: ci-function ci-flow ci-early xprop scan-tile compare-tile compare-tile-negative prove-tile-30 \
	compare-input-reference compare-input-stage compare-input-stage-negative prove-input-stage prove-input-stage-negative \
	compare-tile-odd compare-tile-odd-negative prove-tile-range prove-tile-odd-negative

# the function checks by sign-off, without the gate-level runs, for which CI builds no netlist
ci-function:
	$(SIGNOFF) run signoff/vnle_top.toml --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/function-top
	$(SIGNOFF) run signoff/vnle_tile.toml --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/function-tile

# the tile from its placed layout, the top from its netlist, since CI places only the tile
# The top is synthesized and judged with the placed tile's views, which stand beside the final ones.
ci-early: $(TILE_BUILD)/3_place.def
	$(MAKE) --no-print-directory views-tile-placed
	$(MAKE) --no-print-directory synth-top TOP_TILE_VIEWS=$(TILE_BUILD)/views-placed
	$(SIGNOFF) run signoff/vnle_tile.toml --early $(TILE_BUILD)/3_place.def
	$(SIGNOFF) run signoff/vnle_top.toml --early $(TOP_BUILD)/1_synth.v -D tile_views=$(TILE_BUILD)/views-placed

# constraints of the shift timing views: shift constraints, clocks of the flops that scan_en reaches, output
# The views time scan_en as an input in place of its case analysis, with the budget of the other shift inputs on each
# of those clocks, and without the driving cell. Every delay is added, because the views read the constraints twice
# and a second read without -add_delay would drop the delays of the other clocks.
VIEWS_SCAN_ENABLE := scan_en
VIEWS_SCAN_ENABLE_DELAY := 2000
views_scan_enable_delay = 'set_input_delay {*}[at_mean_arrival $(1)] $(2) -add_delay [get_ports $(VIEWS_SCAN_ENABLE)]'
views_shift_sdc = grep -q '^set_case_analysis .*$(VIEWS_SCAN_ENABLE)' $(1) \
	|| { echo "$(1) sets no case analysis on $(VIEWS_SCAN_ENABLE)"; exit 1; }; \
	{ sed -e '/^set_driving_cell/d' \
	-e 's/^set_case_analysis .*$(VIEWS_SCAN_ENABLE).*/\# $(VIEWS_SCAN_ENABLE) is timed as an input at the end/' $(1); \
	printf '%s\n' '' '\# $(VIEWS_SCAN_ENABLE), timed as an input' $(foreach clock,$(2),\
	$(call views_scan_enable_delay,$(clock),-max $(VIEWS_SCAN_ENABLE_DELAY)) \
	$(call views_scan_enable_delay,$(clock),-min 0)); } >$(3)

# hand-off views and sign-off of every level
HANDOFF := build/handoff
HANDOFF_TOP_BUILD = $(TOP_BUILD)
HANDOFF_TOP_SIGNOFF = build/signoff/$(TOP_DESIGN_NAME)
HANDOFF_WORK := build/handoff-check/write
HANDOFF_MODES := func shift

.PHONY: handoff handoff-set handoff-manifest signoff signoff-clean images

handoff:
	$(MAKE) --no-print-directory final-tile gds-tile views-tile
	$(MAKE) --no-print-directory final-top gds-top views-top
	$(MAKE) --no-print-directory handoff-set

# files copied as built, each as source:name
# A missing file is only named here, because handoff-check judges whether the set is complete.
handoff_copies = $(2)/6_final.gds:$(1).gds $(2)/6_final.v:$(1).v $(2)/6_final.spef:$(1).spef $(2)/views/$(1).lef:$(1).lef \
	$(foreach corner,ss tt ff,$(2)/views/$(1)_$(corner).lib:$(1)_$(corner).lib) \
	$(foreach corner,ss tt ff,$(2)/views/$(1)_shift_$(corner).lib:$(1)_shift_$(corner).lib)
HANDOFF_COPIES = $(filter-out %:$(TOP_DESIGN_NAME).lef,$(call handoff_copies,$(TOP_DESIGN_NAME),$(HANDOFF_TOP_BUILD))) \
	$(call handoff_copies,$(TILE_DESIGN_NAME),$(TILE_BUILD))

# supply pins of the top's LEF
# The abstract also gives the rail and strap ends at the side outlines as supply ports, which an integrator's router
# can take for pins, so the set keeps the ports on one layer and turns the ends into obstruction.
HANDOFF_TOP_LEF = $(HANDOFF_TOP_BUILD)/views/$(TOP_DESIGN_NAME).lef
HANDOFF_SUPPLY_LAYER := M9

# final layout of each level at the slow corner, as its last timing session reads it, the top's from a build folder
handoff_top_layout = LIB_FILES='$(TOP_SLOW_LIB_FILES) $(TOP_MACRO_SLOW_LIBS)' LEF_FILES='$(TOP_TECH_LEF) $(TOP_SC_LEF) \
	$(TOP_MACRO_LEFS)' DESIGN_INPUT=$(1)/6_final.odb SPEF_FILE=$(1)/6_final.spef
HANDOFF_TOP_LAYOUT = $(call handoff_top_layout,$(HANDOFF_TOP_BUILD))
HANDOFF_TILE_LAYOUT = LIB_FILES='$(TILE_SLOW_LIB_FILES)' LEF_FILES='$(TILE_TECH_LEF) $(TILE_SC_LEF)' \
	DESIGN_INPUT=$(TILE_BUILD)/6_final.odb SPEF_FILE=$(TILE_BUILD)/6_final.spef

# constraints of a level and mode from its final layout, then the layout timed again on what was written: level, layout,
# set folder, work folder
handoff_sdc = for mode in $(HANDOFF_MODES); do \
	echo "$(1): hand-off constraints of $$mode"; \
	$(2) SDC_FILE=constraints/$(1).$$mode.sdc PORT_SLACK_FILE=$(4)/$(1).$$mode.committed.slack \
		OUTPUT_SDC=$(3)/$(1).$$mode.sdc $(call pnr_run,flow/handoff/write_sdc.tcl,$(4)/$(1).$$mode.write.log) \
		|| { tail -n 30 $(4)/$(1).$$mode.write.log; exit 1; }; \
	$(2) SDC_FILE=$(3)/$(1).$$mode.sdc PORT_SLACK_FILE=$(4)/$(1).$$mode.handoff.slack \
		REFERENCE_SLACK_FILE=$(4)/$(1).$$mode.committed.slack \
		$(call pnr_run,flow/handoff/write_sdc.tcl,$(4)/$(1).$$mode.compare.log) \
		|| { rm -f $(3)/$(1).$$mode.sdc; tail -n 30 $(4)/$(1).$$mode.compare.log; exit 1; }; \
	tail -n 1 $(4)/$(1).$$mode.compare.log; done

# the set from the layouts and views as they stand, never rebuilding a level
handoff-set:
	@rm -rf $(HANDOFF) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	@for pair in $(HANDOFF_COPIES); do \
		if [ -f $${pair%%:*} ]; then cp $${pair%%:*} $(HANDOFF)/$${pair#*:}; else echo "missing: $${pair%%:*}"; fi; done
	@if [ -f $(HANDOFF_TOP_LEF) ]; then python3 flow/handoff/lef_supply.py --layer $(HANDOFF_SUPPLY_LAYER) \
		$(HANDOFF_TOP_LEF) $(HANDOFF)/$(TOP_DESIGN_NAME).lef; else echo "missing: $(HANDOFF_TOP_LEF)"; fi
	@$(call handoff_sdc,$(TOP_DESIGN_NAME),$(HANDOFF_TOP_LAYOUT),$(HANDOFF),$(HANDOFF_WORK))
	@$(call handoff_sdc,$(TILE_DESIGN_NAME),$(HANDOFF_TILE_LAYOUT),$(HANDOFF),$(HANDOFF_WORK))
	@$(MAKE) --no-print-directory handoff-manifest
	@echo "hand-off set in $(HANDOFF)"

# manifest of the set, written again once the levels are signed off
handoff-manifest:
	@python3 flow/handoff/manifest.py --set $(HANDOFF) --level $(TOP_DESIGN_NAME) $(HANDOFF_TOP_BUILD) $(HANDOFF_TOP_SIGNOFF) \
		--level $(TILE_DESIGN_NAME) $(TILE_BUILD) build/signoff/$(TILE_DESIGN_NAME)

# every level from its sources, the sign-off command and the project's own checks
# Each step after the build runs even after one fails, and the target fails if any did.
SIGNOFF_CHECKS := check-tile scan-tile scan-top handoff-compare-3.2 handoff-compare-3.2-negative xprop case-diff-3.0 case-diff-3.1 case-diff-3.2 \
	flat-timing flat-timing-negative checks-targets checks-negative spares spares-negative ir-top equiv-top-final \
	handoff-check handoff-negative handoff-compare handoff-compare-negative power-tile classes-tile compare-reference \
	compare-tile compare-tile-negative prove-tile-30 compare-input-reference compare-input-stage compare-input-stage-negative \
	prove-input-stage prove-input-stage-negative compare-tile-odd compare-tile-odd-negative prove-tile-range \
	prove-tile-odd-negative port-table-top port-table-negative

signoff: handoff
	status=0; \
	$(SIGNOFF) run signoff/vnle_tile.toml || status=1; \
	$(SIGNOFF) run signoff/vnle_top.toml || status=1; \
	$(MAKE) --no-print-directory handoff-manifest || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# sign-off of a commit from a fresh clone beside this checkout, with its own empty build folder
# The clone sits next to the checkout so that the sign-off command finds the locked limits where it finds them here.
CLEAN_COMMIT ?= HEAD
CLEAN_CLONE ?= $(abspath $(CURDIR)/..)/vnle-clean

signoff-clean:
	rm -rf $(CLEAN_CLONE)
	git clone -q --no-checkout $(CURDIR) $(CLEAN_CLONE)
	git -C $(CLEAN_CLONE) checkout -q $$(git rev-parse $(CLEAN_COMMIT))
	@echo "clean sign-off of $$(git -C $(CLEAN_CLONE) rev-parse --short HEAD) in $(CLEAN_CLONE)"
	$(MAKE) -C $(CLEAN_CLONE) signoff

# the layout pictures of the documents, made small from the final layouts' pictures
images: image-tile-final image-top-final image-tile-spares image-top-spares
	convert $(TOP_BUILD)/6_final.png -resize 800x -colors 64 -strip doc/images/vnle_top.png
	convert $(TILE_BUILD)/6_final.png -resize 400x -colors 64 -strip doc/images/vnle_tile.png
	convert $(TOP_BUILD)/6_final.spares.png -resize 800x -colors 16 -strip doc/images/vnle_top_spares.png
	convert $(TILE_BUILD)/6_final.spares.png -resize 400x -colors 16 -strip doc/images/vnle_tile_spares.png
