SPARES_OUT := build/checks/spares
SPARES_NEGATIVE := build/checks/negative/spares

# layouts under check, and the stages that each is held to, earliest first
SPARES_TILE_DEF ?= $(TILE_BUILD)/6_final.def
SPARES_TOP_DEF ?= $(TOP_BUILD)/6_final.def
SPARES_TILE_PLACED_DEF ?= $(TILE_BUILD)/3_place.def
SPARES_TILE_STAGE_NAMES := 2_floorplan 3_place 4_cts 5_route 6_eco 6_final
SPARES_TOP_STAGE_NAMES := 2_floorplan 3_place 4_cts 5_route 6_eco 6_final
spares_stages = $(wildcard $(foreach stage,$(2),$(dir $(1))$(stage).def))
SPARES_TILE_STAGES ?= $(call spares_stages,$(SPARES_TILE_DEF),$(SPARES_TILE_STAGE_NAMES))
SPARES_TOP_STAGES ?= $(call spares_stages,$(SPARES_TOP_DEF),$(SPARES_TOP_STAGE_NAMES))
SPARES_TILE_PLACED_STAGES ?= $(call spares_stages,$(SPARES_TILE_PLACED_DEF),$(SPARES_TILE_STAGE_NAMES))

# ports whose nets start the clock tree, beside the nets that the layout marks as clock
SPARES_TILE_CLOCKS := clk
SPARES_TOP_CLOCKS := clk s_axil_aclk

# settings of a level (TILE or TOP), and the check of one layout: level, layout, stage layouts
spares_setting = $($(1)_$(2))
spares_options = --level $(call spares_setting,$(1),DESIGN_NAME) --lef $(call spares_setting,$(1),TECH_LEF) \
	$(call spares_setting,$(1),SC_LEF) --cells '$(call spares_setting,$(1),SPARE_CELLS)' \
	--tie '$(call spares_setting,$(1),SPARE_TIE)' --reach '$(call spares_setting,$(1),SPARE_REACH)' \
	--clock-ports $(SPARES_$(1)_CLOCKS) \
	$(if $(filter TOP,$(1)),--revision-cells '$(TOP_REVISION_CELLS)' --revision-value '$(TOP_REVISION_VALUE)')
spares_check = python3 checks/spares.py check $(call spares_options,$(1)) --def $(2) --stages $(3)
spares_logged = $(call spares_check,$(1),$(2),$(3)) | tee $(4); test $${PIPESTATUS[0]} = 0

.PHONY: spares spares-tile spares-top spares-tile-placed spares-negative

# Both levels run even where the first fails.
spares:
	@mkdir -p $(SPARES_OUT)
	@status=0; \
	$(call spares_logged,TILE,$(SPARES_TILE_DEF),$(SPARES_TILE_STAGES),$(SPARES_OUT)/$(TILE_DESIGN_NAME).txt) || status=1; \
	$(call spares_logged,TOP,$(SPARES_TOP_DEF),$(SPARES_TOP_STAGES),$(SPARES_OUT)/$(TOP_DESIGN_NAME).txt) || status=1; \
	exit $$status

spares-tile:
	@mkdir -p $(SPARES_OUT)
	@$(call spares_logged,TILE,$(SPARES_TILE_DEF),$(SPARES_TILE_STAGES),$(SPARES_OUT)/$(TILE_DESIGN_NAME).txt)

spares-top:
	@mkdir -p $(SPARES_OUT)
	@$(call spares_logged,TOP,$(SPARES_TOP_DEF),$(SPARES_TOP_STAGES),$(SPARES_OUT)/$(TOP_DESIGN_NAME).txt)

# the placed tile, as continuous integration builds it
spares-tile-placed: $(SPARES_TILE_PLACED_DEF)
	@mkdir -p $(SPARES_OUT)
	@$(call spares_logged,TILE,$(SPARES_TILE_PLACED_DEF),$(SPARES_TILE_PLACED_STAGES),\
		$(SPARES_OUT)/$(TILE_DESIGN_NAME).placed.txt)

# Bad copies of the good layouts, one fault each, and the text that the check must print on each ('+' stands for a
# space). A stage case holds the good copy to an earlier stage that carries the fault. The missing case is never
# written.
SPARES_TILE_CASES := tie-input tie-foreign tie-driver output fixed chain clock kind-missing master reach unknown-kind \
	no-spares truncated missing stage-moved stage-gone
SPARES_TOP_CASES := revision
SPARES_STAGE_CASES := stage-moved stage-gone
spares_item = FAIL+spare+$(1)+of+$(TILE_DESIGN_NAME):
SPARES_REASONS_tie-input = $(call spares_item,ties) on+net ,+not+spare_c
SPARES_REASONS_tie-foreign = $(call spares_item,ties) which+is+no+spare+of+cluster
SPARES_REASONS_tie-driver = $(call spares_item,ties) _lo+driven+by
SPARES_REASONS_output = $(call spares_item,outputs) drives+net
SPARES_REASONS_fixed = $(call spares_item,placement) is+PLACED,+not+FIXED
SPARES_REASONS_chain = $(call spares_item,flops+off+the+chains) on+a+chain
SPARES_REASONS_clock = FAIL+spares+off+the+clock+tree+of+$(TILE_DESIGN_NAME): on+clock+net
SPARES_REASONS_kind-missing = $(call spares_item,kinds) has+no
SPARES_REASONS_master = $(call spares_item,masters) ,+not
SPARES_REASONS_reach = $(call spares_item,reach) um+from+the+site+at
SPARES_REASONS_unknown-kind = $(call spares_item,names) is+of+no+kind+in+the+list
SPARES_REASONS_no-spares = FAIL+spares+of+$(TILE_DESIGN_NAME):+none+in
SPARES_REASONS_truncated = FAIL+layout+of+$(TILE_DESIGN_NAME):+cannot+read no+END
SPARES_REASONS_missing = FAIL+layout+of+$(TILE_DESIGN_NAME):+cannot+read No+such+file
SPARES_REASONS_stage-moved = FAIL+spares+from+stage+to+stage+of+$(TILE_DESIGN_NAME): moved+from
SPARES_REASONS_stage-gone = FAIL+spares+from+stage+to+stage+of+$(TILE_DESIGN_NAME): is+gone+from
SPARES_REASONS_revision = FAIL+revision+bit+0+of+$(TOP_DESIGN_NAME): the+read+path+is+not+on

# one bad copy: level, case
spares_copy = $(SPARES_NEGATIVE)/$(call spares_setting,$(1),DESIGN_NAME).$(2)
spares_expect = log=$(call spares_copy,$(1),$(2)).log; \
	if $(call spares_check,$(1),$(call spares_copy,$(1),$(2)).def,\
		$(if $(filter $(2),$(SPARES_STAGE_CASES)),$(call spares_copy,$(1),$(2)).stage.def)) >$$log 2>&1; then \
		cat $$log; echo "the spare check passed the $(2) copy"; status=1; \
	else for reason in $(SPARES_REASONS_$(2)); do grep -q -- "$${reason//+/ }" $$log \
		|| { cat $$log; echo "the spare check failed the $(2) copy, but not on: $${reason//+/ }"; status=1; }; done; \
		echo "$(2): $$(grep -m 1 -- "$$(echo $(firstword $(SPARES_REASONS_$(2))) | tr + ' ')" $$log)"; fi;
spares_good = log=$(call spares_copy,$(1),good).log; \
	$(call spares_check,$(1),$(call spares_copy,$(1),good).def,) >$$log 2>&1 \
		&& echo "good: $$(tail -n 1 $$log)" || { cat $$log; echo "the spare check failed the good copy"; status=1; };

spares-negative:
	@mkdir -p $(SPARES_NEGATIVE)
	@python3 checks/spares.py plant $(call spares_options,TILE) --def $(SPARES_TILE_DEF) --output $(SPARES_NEGATIVE) \
		--prefix $(TILE_DESIGN_NAME) --cases good $(SPARES_TILE_CASES)
	@python3 checks/spares.py plant $(call spares_options,TOP) --def $(SPARES_TOP_DEF) --output $(SPARES_NEGATIVE) \
		--prefix $(TOP_DESIGN_NAME) --cases good $(SPARES_TOP_CASES)
	@status=0; \
	$(call spares_good,TILE) $(foreach case,$(SPARES_TILE_CASES),$(call spares_expect,TILE,$(case))) \
	$(call spares_good,TOP) $(foreach case,$(SPARES_TOP_CASES),$(call spares_expect,TOP,$(case))) \
	if [ $$status = 0 ]; then echo "the spare check fails on each bad copy and passes the good ones"; fi; \
	exit $$status
