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
