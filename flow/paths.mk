# worst setup paths at SS by class, one session for each level
# PATHS_DB, PATHS_SPEF and PATHS_SDC name another layout, its parasitics and its constraints, by default the
# level's final layout and committed functional constraints, and PATHS_OUT the report folder, by default
# build/paths/LEVEL. The top reads the tile's views from TOP_TILE_VIEWS. An end point fails below PATHS_MARGIN ps.
PATHS_MARGIN ?= 0

paths_out = $(or $(PATHS_OUT),build/paths/$(1))

# one session: level name, build folder, class table, constraints, environment
define paths_session
@echo "$(1): path classes of $(or $(PATHS_DB),$(2)/6_final.odb)"
@mkdir -p $(call paths_out,$(1))
@$(5) DESIGN_INPUT=$(or $(PATHS_DB),$(2)/6_final.odb) SPEF_FILE=$(or $(PATHS_SPEF),$(2)/6_final.spef) \
	SDC_FILE=$(or $(PATHS_SDC),$(4)) CORNERS=ss PATH_CLASSES=$(3) PATHS_MARGIN=$(PATHS_MARGIN) \
	REPORTS_DIR=$(call paths_out,$(1)) $(call pnr_run,flow/path_classes.tcl,$(call paths_out,$(1))/paths.log) \
	|| { tail -n 30 $(call paths_out,$(1))/paths.log; exit 1; }
@cat $(call paths_out,$(1))/classes.rpt
endef

.PHONY: paths-tile paths-top

paths-tile:
	$(call paths_session,$(TILE_DESIGN_NAME),$(TILE_BUILD),flow/tile/path_classes.tcl,$(TILE_SDC_FILE),\
		$(call tile_env,$(filter-out SDC_FILE,$(TILE_COMMON_SETTINGS))))

paths-top:
	$(call paths_session,$(TOP_DESIGN_NAME),$(TOP_BUILD),flow/top/path_classes.tcl,$(TOP_SDC_FILE),\
		$(call top_env,$(filter-out SDC_FILE,$(TOP_COMMON_SETTINGS))))

# fast-threshold cells of the top by the class of their worst setup path, on a layout with its parasitics
# TRACE_DB and TRACE_SPEF name another layout, TRACE_OUT the report folder.
TRACE_PATTERN ?= *_ASAP7_75t_SL
TRACE_OUT ?= build/paths/vt-$(TOP_DESIGN_NAME)

.PHONY: vt-trace-top

vt-trace-top:
	@mkdir -p $(TRACE_OUT)
	@$(call top_env,$(filter-out SDC_FILE,$(TOP_COMMON_SETTINGS))) DESIGN_INPUT=$(or $(TRACE_DB),$(TOP_BUILD)/6_final.odb) \
		SPEF_FILE=$(or $(TRACE_SPEF),$(TOP_BUILD)/6_final.spef) SDC_FILE=$(TOP_SDC_FILE) CORNERS=ss \
		TRACE_PATTERN='$(TRACE_PATTERN)' REPORTS_DIR=$(TRACE_OUT) \
		$(call pnr_run,flow/top/vt_trace.tcl,$(TRACE_OUT)/trace.log) || { tail -n 30 $(TRACE_OUT)/trace.log; exit 1; }
	@cat $(TRACE_OUT)/vt_classes.rpt
