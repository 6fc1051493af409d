# cells, area and power of a top layout by class, with the wire layers of its routes
# CLASSES_SPEF names the parasitics, or none for an estimate from the placement, and CLASSES_DEF the routed DEF,
# or none for a layout that is not routed yet.
CLASSES_DB ?= $(TOP_BUILD)/6_final.odb
CLASSES_NETLIST ?= $(TOP_BUILD)/1_synth.v
CLASSES_SPEF ?= $(TOP_BUILD)/6_final.spef
CLASSES_ACTIVITY ?= $(TOP_ACTIVITY)
CLASSES_DEF ?= $(TOP_BUILD)/6_final.def
CLASSES_OUT ?= build/classes/$(TOP_DESIGN_NAME)
CLASSES_LONG_NET := 50
CLASSES_SETTINGS = $(TOP_COMMON_SETTINGS) TYPICAL_LIB_FILES MACRO_TYPICAL_LIBS SCAN_FLOP_MAP CTS_WIRE_LAYER

.PHONY: classes-top

# power at TT, then setup slack of the resized cells at SS, each corner in a session of its own
classes-top:
	@echo "$(TOP_DESIGN_NAME): cell classes of $(CLASSES_DB)"
	@mkdir -p $(CLASSES_OUT)/logs
	@for corner in tt ss; do \
		$(call top_env,$(CLASSES_SETTINGS)) DESIGN_INPUT=$(CLASSES_DB) SYNTH_NETLIST=$(CLASSES_NETLIST) \
		$(if $(filter-out none,$(CLASSES_SPEF)),SPEF_FILE=$(CLASSES_SPEF)) ACTIVITY_FILE=$(CLASSES_ACTIVITY) \
		ACTIVITY_SCOPE=$(subst .,/,$(TOP_ACTIVITY_SCOPE)) CORNERS=$$corner REPORTS_DIR=$(CLASSES_OUT) \
		$(call pnr_run,flow/top/cell_classes.tcl,$(CLASSES_OUT)/logs/classes_$$corner.log) \
		|| { tail -n 30 $(CLASSES_OUT)/logs/classes_$$corner.log; exit 1; }; \
		grep '^cell classes:' $(CLASSES_OUT)/logs/classes_$$corner.log; done
	@cat $(CLASSES_OUT)/classes.rpt $(CLASSES_OUT)/resized_slack.rpt
	@if [ '$(CLASSES_DEF)' != none ]; then \
		python3 flow/top/wire_layers.py --def $(CLASSES_DEF) --rc $(TOP_SET_RC_TCL) --long $(CLASSES_LONG_NET) \
		>$(CLASSES_OUT)/wire_layers.rpt && cat $(CLASSES_OUT)/wire_layers.rpt; fi
