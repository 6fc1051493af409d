# wire delay per micron at SS on the released layouts, with the area and leakage of the spare clusters
# REACH_DB, REACH_DEF and REACH_SPEF name another layout, its routes and its parasitics, by default the level's
# final ones, and REACH_OUT the report folder, by default build/reach/LEVEL.
REACH_FLAVOUR := _ASAP7_75t_L
REACH_DRIVERS := INVx1 NAND2x1 NOR2x1 AOI21x1 OAI21x1 AO22x1 XOR2x1 XOR2x2 BUFx2
# a level's cluster from its spare settings, each master with its count, and the tie cell
reach_cluster = $(foreach entry,$(1),$(word 2,$(subst :, ,$(entry))):$(word 3,$(subst :, ,$(entry)))) $(2)
REACH_MIN_LENGTH := 2
REACH_MAX_LENGTH := 60
REACH_MIN_NETS := 30

reach_out = $(or $(REACH_OUT),build/reach/$(1))
reach_db = $(or $(REACH_DB),$(1)/6_final.odb)
reach_def = $(or $(REACH_DEF),$(1)/6_final.def)
reach_spef = $(or $(REACH_SPEF),$(1)/6_final.spef)

# one level: name, build folder, setup script, constraints, session environment, cluster, cell LEFs, RC script,
# typical and slow libraries
define reach_level
@echo "$(1): wire delay per micron of $(call reach_db,$(2))"
@mkdir -p $(call reach_out,$(1))
@rm -f $(call reach_out,$(1))/stages.tsv $(call reach_out,$(1))/reach.rpt
@$(5) DESIGN_INPUT=$(call reach_db,$(2)) SPEF_FILE=$(call reach_spef,$(2)) SDC_FILE=$(4) CORNERS=ss LEVEL_SETUP=$(3) \
	REACH_DRIVERS='$(addsuffix $(REACH_FLAVOUR),$(REACH_DRIVERS))' REPORTS_DIR=$(call reach_out,$(1)) \
	$(call pnr_run,flow/reach.tcl,$(call reach_out,$(1))/reach.log) \
	|| { tail -n 30 $(call reach_out,$(1))/reach.log; exit 1; }
@grep '^reach:' $(call reach_out,$(1))/reach.log
@python3 flow/reach.py --level $(1) --stages $(call reach_out,$(1))/stages.tsv --def $(call reach_def,$(2)) \
	--spef $(call reach_spef,$(2)) --rc $(8) --lef $(7) --typical $(9) --slow $(10) --flavour $(REACH_FLAVOUR) \
	--cluster $(6) --length $(REACH_MIN_LENGTH) $(REACH_MAX_LENGTH) --min-nets $(REACH_MIN_NETS) \
	--out $(call reach_out,$(1))/reach.rpt
@cat $(call reach_out,$(1))/reach.rpt
endef

.PHONY: reach-tile reach-top

reach-tile:
	$(call reach_level,$(TILE_DESIGN_NAME),$(TILE_BUILD),flow/tile/setup.tcl,$(TILE_SDC_FILE),\
		$(call tile_env,$(filter-out SDC_FILE,$(TILE_COMMON_SETTINGS))),$(call reach_cluster,$(TILE_SPARE_CELLS),$(TILE_SPARE_TIE)),\
		$(TILE_SC_LEF),$(TILE_SET_RC_TCL),$(TILE_TYPICAL_LIB_FILES),$(TILE_SLOW_LIB_FILES))

reach-top:
	$(call reach_level,$(TOP_DESIGN_NAME),$(TOP_BUILD),flow/top/setup.tcl,$(TOP_SDC_FILE),\
		$(call top_env,$(filter-out SDC_FILE,$(TOP_COMMON_SETTINGS))),$(call reach_cluster,$(TOP_SPARE_CELLS),$(TOP_SPARE_TIE)),\
		$(TOP_SC_LEF),$(TOP_SET_RC_TCL),$(TOP_TYPICAL_LIB_FILES),$(TOP_SLOW_LIB_FILES))
