SHELL := /bin/bash
.DEFAULT_GOAL := ci-flow
.DELETE_ON_ERROR:
.PHONY: FORCE ci-flow
FORCE:

SDC_HELPER_DIR := /opt/signoff

include tools/tools.mk
include flow/tile/rules.mk
-include flow/top/rules.mk
-include checks/rules.mk
-include flow/flat.mk

ci-flow: place-tile equiv-tile check-tile

# continuous integration
SIGNOFF ?= signoff
CI_BUILD := build/ci

.PHONY: ci ci-function ci-early

ci: ci-function ci-flow ci-early xprop scan-tile

ci-function:
	$(SIGNOFF) run signoff/vnle_top.toml --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/function-top
	$(SIGNOFF) run signoff/vnle_tile.toml --only lock,design,bench --out $(CI_BUILD)/function-tile

# the tile from its placed layout, the top from its netlist, since CI places only the tile
ci-early: $(TILE_BUILD)/3_place.def
	$(MAKE) --no-print-directory views-tile-placed
	$(MAKE) --no-print-directory synth-top
	$(SIGNOFF) run signoff/vnle_tile.toml --early $(TILE_BUILD)/3_place.def
	$(SIGNOFF) run signoff/vnle_top.toml --early $(TOP_BUILD)/1_synth.v

# hand-off views and sign-off of every level
HANDOFF := build/handoff

.PHONY: handoff signoff

handoff:
	$(MAKE) --no-print-directory final-tile gds-tile views-tile
	$(MAKE) --no-print-directory final-top gds-top views-top
	@mkdir -p $(HANDOFF)
	cp $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef $(HANDOFF)/
	cp $(TOP_BUILD)/views/vnle_top.lef $(TOP_BUILD)/views/vnle_top_*.lib $(HANDOFF)/
	cp constraints/vnle_top.func.sdc constraints/vnle_top.shift.sdc $(HANDOFF)/
	cp $(TILE_BUILD)/6_final.gds $(HANDOFF)/vnle_tile.gds
	cp $(TILE_BUILD)/6_final.v $(HANDOFF)/vnle_tile.v
	cp $(TILE_BUILD)/views/vnle_tile.lef $(TILE_BUILD)/views/vnle_tile_*.lib $(HANDOFF)/
	cp constraints/vnle_tile.func.sdc constraints/vnle_tile.shift.sdc $(HANDOFF)/

# every level from its sources, then the sign-off command and the project's own checks;
# each step runs even after one fails, and the target fails if any did
signoff: handoff
	status=0; \
	$(SIGNOFF) run signoff/vnle_tile.toml || status=1; \
	$(SIGNOFF) run signoff/vnle_top.toml || status=1; \
	for check in check-tile scan-tile scan-top xprop flat-timing checks-targets checks-negative; do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status
