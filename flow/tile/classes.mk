# cells, area and power of the final tile by class, from the sign-off's power of each instance
# The clock column comes from a session of its own on the final layout at TT, with the workload activity of the
# final netlist inside the macro. Every input is read as it stands: the activity comes from activity-tile, the power
# of each instance from the tile's sign-off.
CLASSES_TILE_DB ?= $(TILE_BUILD)/6_final.odb
CLASSES_TILE_NETLIST ?= $(TILE_BUILD)/6_final.v
CLASSES_TILE_SYNTH ?= $(TILE_BUILD)/1_synth.v
CLASSES_TILE_SPEF ?= $(TILE_BUILD)/6_final.spef
CLASSES_TILE_ACTIVITY ?= $(TILE_BUILD)/activity/6_final.saif
CLASSES_TILE_SCOPE ?= $(TILE_ACTIVITY_SCOPE)
CLASSES_TILE_SIGNOFF ?= build/signoff/$(TILE_DESIGN_NAME)
CLASSES_TILE_OUT ?= build/classes/$(TILE_DESIGN_NAME)
CLASSES_TILE_SETTINGS = $(TILE_COMMON_SETTINGS) SCAN_FLOP_MAP SPARE_CELLS SETUP_CELLS CLOCK_GATE_OUTPUT

# bounds in percent
# The table sums the sign-off's own instances, so it misses the sign-off figure only by rounding. The session reads
# the flow's extraction, which gives 2.6% more switching power than the sign-off's, and toggle densities over the
# window from reset release, 0.3% above the sign-off's over the whole run: +1.35% in all on 3.0's tile.
CLASSES_TILE_SIGNOFF_BOUND := 1
CLASSES_TILE_SESSION_BOUND := 2

CLASSES_TILE_INPUTS = $(CLASSES_TILE_DB) $(CLASSES_TILE_NETLIST) $(CLASSES_TILE_SYNTH) $(CLASSES_TILE_SPEF) \
	$(CLASSES_TILE_ACTIVITY) $(CLASSES_TILE_SIGNOFF)/power/instances.tsv $(CLASSES_TILE_SIGNOFF)/report.json

.PHONY: classes-tile

classes-tile:
	@echo "$(TILE_DESIGN_NAME): cell classes of $(CLASSES_TILE_DB)"
	@for input in $(CLASSES_TILE_INPUTS); do \
		[ -f $$input ] || { echo "cell classes: missing $$input"; exit 1; }; done
	@mkdir -p $(CLASSES_TILE_OUT)/logs
	@signoff_mw=$$($(call signoff_power_mw,$(CLASSES_TILE_SIGNOFF)/report.json)) \
		|| { echo "cell classes: no power in $(CLASSES_TILE_SIGNOFF)/report.json"; exit 1; }; \
	$(call tile_env,$(CLASSES_TILE_SETTINGS)) CORNERS=tt DESIGN_INPUT=$(CLASSES_TILE_DB) \
		FINAL_NETLIST=$(CLASSES_TILE_NETLIST) SYNTH_NETLIST=$(CLASSES_TILE_SYNTH) SPEF_FILE=$(CLASSES_TILE_SPEF) \
		ACTIVITY_FILE=$(CLASSES_TILE_ACTIVITY) ACTIVITY_SCOPE=$(subst .,/,$(CLASSES_TILE_SCOPE)) \
		SIGNOFF_POWER=$(CLASSES_TILE_SIGNOFF)/power/instances.tsv SIGNOFF_POWER_MW=$$signoff_mw \
		SIGNOFF_BOUND=$(CLASSES_TILE_SIGNOFF_BOUND) SESSION_BOUND=$(CLASSES_TILE_SESSION_BOUND) \
		ANNOTATED_SHARE=$(TILE_MIN_ANNOTATED) REPORTS_DIR=$(CLASSES_TILE_OUT) \
		$(call pnr_run,flow/tile/cell_classes.tcl,$(CLASSES_TILE_OUT)/logs/classes.log) \
		|| { tail -n 30 $(CLASSES_TILE_OUT)/logs/classes.log; exit 1; }
	@grep '^cell classes:' $(CLASSES_TILE_OUT)/logs/classes.log
	@cat $(CLASSES_TILE_OUT)/classes.rpt
