HANDOFF_SET ?= build/handoff
HANDOFF_CHECK ?= build/handoff-check/load
HANDOFF_NEGATIVE := build/handoff-check/negative
HANDOFF_SIGNOFF := build/signoff
HANDOFF_LEVELS = $(TOP_DESIGN_NAME) $(TILE_DESIGN_NAME)

# layers of the top's rail and strap ends, which the set gives as obstruction beside the supply pins' layer
HANDOFF_SUPPLY_ENDS := M1 M2 M6 M8

# views from outside the set, the kit's cells and the platform's SRAMs
HANDOFF_SRAM_LIBS = $(foreach name,$(TOP_SRAM_NAMES),$(TOP_PLATFORM_DIR)/lib/NLDM/$(name).lib)
HANDOFF_SRAM_LEFS = $(foreach name,$(TOP_SRAM_NAMES),$(TOP_PLATFORM_DIR)/lef/$(name).lef)
handoff_kit_libs = $(if $(filter ff,$(1)),$(TOP_FAST_LIB_FILES),$(TOP_SLOW_LIB_FILES))

# timing view of a level in the set: level, mode, corner
handoff_view = $(HANDOFF_SET)/$(1)$(if $(filter shift,$(2)),_shift)_$(3).lib

# libraries and LEFs of a level: level, corner, mode
handoff_libs = $(call handoff_kit_libs,$(2)) \
	$(if $(filter $(TOP_DESIGN_NAME),$(1)),$(call handoff_view,$(TILE_DESIGN_NAME),$(3),$(2)) $(HANDOFF_SRAM_LIBS))
handoff_lefs = $(TOP_TECH_LEF) $(TOP_SC_LEF) \
	$(if $(filter $(TOP_DESIGN_NAME),$(1)),$(HANDOFF_SET)/$(TILE_DESIGN_NAME).lef $(HANDOFF_SRAM_LEFS))

# timer sessions on the set, each as step:level:mode:corner
# A views session reads a level's LEF and Liberty of one mode alone, as a macro in a larger design.
HANDOFF_SESSIONS = $(foreach level,$(HANDOFF_LEVELS),\
	$(foreach mode,func shift,$(foreach corner,ss tt ff,views:$(level):$(mode):$(corner))) \
	$(foreach mode,func shift,constraints:$(level):$(mode):ss) $(foreach corner,ss ff,timing:$(level):func:$(corner)))

# one session: step:level:mode:corner
# A failed session does not stop the others, because the summary takes each verdict from the report and the log.
handoff_word = $(word $(2),$(subst :, ,$(1)))
handoff_session = STEP=$(call handoff_word,$(1),1) SESSION='$(subst :, ,$(1))' DESIGN_NAME=$(call handoff_word,$(1),2) \
	CORNER=$(call handoff_word,$(1),4) $(if $(filter views:%,$(1)),\
	LIB_FILES=$(call handoff_view,$(call handoff_word,$(1),2),$(call handoff_word,$(1),3),$(call handoff_word,$(1),4)) \
	LEF_FILES='$(TOP_TECH_LEF) $(HANDOFF_SET)/$(call handoff_word,$(1),2).lef',\
	LIB_FILES='$(call handoff_libs,$(call handoff_word,$(1),2),$(call handoff_word,$(1),4),$(call handoff_word,$(1),3))' \
	LEF_FILES='$(call handoff_lefs,$(call handoff_word,$(1),2))') NETLIST=$(HANDOFF_SET)/$(call handoff_word,$(1),2).v \
	SDC_FILE=$(HANDOFF_SET)/$(call handoff_word,$(1),2).$(call handoff_word,$(1),3).sdc \
	SPEF_FILE=$(HANDOFF_SET)/$(call handoff_word,$(1),2).spef REPORT_FILE=$(HANDOFF_CHECK)/$(subst :,_,$(1)).rpt \
	$(call pnr_run,checks/handoff_load.tcl,$(HANDOFF_CHECK)/$(subst :,_,$(1)).log) || true

.PHONY: handoff-check handoff-negative

handoff-check:
	@echo "hand-off set: load test of $(HANDOFF_SET)"
	@rm -rf $(HANDOFF_CHECK)
	@mkdir -p $(HANDOFF_CHECK)
	@python3 checks/handoff_load.py views --set $(HANDOFF_SET) --levels $(HANDOFF_LEVELS) \
		--supply-level $(TOP_DESIGN_NAME) --supply-layer $(HANDOFF_SUPPLY_LAYER) --supply-ends $(HANDOFF_SUPPLY_ENDS) \
		--report $(HANDOFF_CHECK)/views.rpt >/dev/null || true
	@$(foreach session,$(HANDOFF_SESSIONS),$(call handoff_session,$(session));)
	@python3 checks/handoff_load.py summary --set $(HANDOFF_SET) --work $(HANDOFF_CHECK) --signoff $(HANDOFF_SIGNOFF) \
		$(if $(HANDOFF_TOP_SIGNOFF),--signoff-run $(TOP_DESIGN_NAME) $(HANDOFF_TOP_SIGNOFF)) \
		--sessions $(subst :,_,$(HANDOFF_SESSIONS))

# The bad copy lacks the top's typical Liberty and has a pin left out of the top's LEF, an M1 rail end put back
# into the VDD port of that LEF, the top's clk period halved, one reference pin of the tile's shift constraints
# renamed, ideal clocks in the top's shift constraints, the tile's func constraints sourcing the sign-off
# installation's sdc.tcl, a loaded net missing from the tile's parasitics, no hold arc of scan_en from s_axil_aclk in
# the top's fast shift view and no setup arc on scan_in[2] in the tile's slow one. Each must show ('+' stands for a
# space, '.' for a bracket).
# The tile's func constraints without their reference pins must then fail the comparison that the hand-off set is
# written with.
HANDOFF_NEGATIVE_REASONS := failed:+missing+file+$(TOP_DESIGN_NAME)_tt.lib \
	failed:+$(TOP_DESIGN_NAME).lef+has+no+port \
	failed:+$(TOP_DESIGN_NAME).lef+gives+the+supply+pin+VDD+port+shapes+on+M1 \
	failed:+timing+$(TOP_DESIGN_NAME)+func+ss:+setup+slack+- \
	failed:+constraints+$(TILE_DESIGN_NAME)+shift+ss:.*_removed/.*not+found \
	failed:+constraints+$(TOP_DESIGN_NAME)+shift+ss:+clock+.*+is+ideal \
	failed:+$(TILE_DESIGN_NAME).func.sdc+line+1+needs+a+file+outside+the+set \
	failed:+timing+$(TILE_DESIGN_NAME)+func+ss:+drivers+with+loads+but+no+parasitics \
	failed:+$(TOP_DESIGN_NAME)_shift_ff.lib+has+no+hold+arc+from+s_axil_aclk+on+scan_en \
	failed:+$(TILE_DESIGN_NAME)_shift_ss.lib+has+no+setup+arc+on+scan_in.2.

handoff-negative:
	@mkdir -p $(HANDOFF_NEGATIVE)
	@python3 checks/handoff_load.py bad-set --set $(HANDOFF_SET) --top $(TOP_DESIGN_NAME) --tile $(TILE_DESIGN_NAME) \
		--output $(HANDOFF_NEGATIVE)/set
	@! $(MAKE) --no-print-directory handoff-check HANDOFF_SET=$(HANDOFF_NEGATIVE)/set \
		HANDOFF_CHECK=$(HANDOFF_NEGATIVE)/load >$(HANDOFF_NEGATIVE)/load.log 2>&1 \
		|| { cat $(HANDOFF_NEGATIVE)/load.log; echo "handoff-check passed a bad set"; exit 1; }
	@for reason in $(HANDOFF_NEGATIVE_REASONS); do \
		grep -q -- "$${reason//+/ }" $(HANDOFF_NEGATIVE)/load.log \
		|| { cat $(HANDOFF_NEGATIVE)/load.log; echo "handoff-check failed, but not on: $${reason//+/ }"; exit 1; }; done
	@grep '^failed: ' $(HANDOFF_NEGATIVE)/load.log
	@echo "handoff-check fails on each planted fault of the bad set"
	@sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $(HANDOFF_SET)/$(TILE_DESIGN_NAME).func.sdc \
		>$(HANDOFF_NEGATIVE)/$(TILE_DESIGN_NAME).func.unreferenced.sdc
	@! grep -q -- -reference_pin $(HANDOFF_NEGATIVE)/$(TILE_DESIGN_NAME).func.unreferenced.sdc
	@! $(HANDOFF_TILE_LAYOUT) SDC_FILE=$(HANDOFF_NEGATIVE)/$(TILE_DESIGN_NAME).func.unreferenced.sdc \
		PORT_SLACK_FILE=$(HANDOFF_NEGATIVE)/unreferenced.slack \
		REFERENCE_SLACK_FILE=$(HANDOFF_WORK)/$(TILE_DESIGN_NAME).func.committed.slack \
		$(call pnr_run,flow/handoff/write_sdc.tcl,$(HANDOFF_NEGATIVE)/unreferenced.log) \
		|| { tail -n 30 $(HANDOFF_NEGATIVE)/unreferenced.log; echo "the written constraints passed without reference pins"; exit 1; }
	@grep -q 'differences: [1-9]' $(HANDOFF_NEGATIVE)/unreferenced.log \
		|| { tail -n 30 $(HANDOFF_NEGATIVE)/unreferenced.log; echo "the comparison failed, but not on port slack"; exit 1; }
	@echo "the comparison of written constraints fails without reference pins: $$(tail -n 1 $(HANDOFF_NEGATIVE)/unreferenced.log)"

# interface of the top against the digest of release 1.1
# A later top must take the place of 1.1 in the chip without a change to the chip's layout, so its outline, signal pins,
# ports, Liberty arcs, register map and tile abstract must equal those of 1.1, and so must the scan chains of each level
# whose flop count stayed. The tile is built again for each speed grade, so its DEF and GDS, the positions of its pins,
# the arc values and the chains of a level whose flop count moved are listed as changed. From release 3.3
# s_axil_aresetn gates s_axil_bvalid and s_axil_rvalid, so the func views may carry arcs between those pins
# (HANDOFF_NEW_ARCS), which are listed too.
HANDOFF_DIGEST ?= checks/interface/$(TOP_DESIGN_NAME)-1.1.json
HANDOFF_NEW_ARCS := s_axil_bvalid=s_axil_aresetn s_axil_rvalid=s_axil_aresetn
HANDOFF_COMPARE_NAME ?= the set
HANDOFF_COMPARE_CHAINS ?= $(CHECKS_OUT)/scan-top/chains.txt
HANDOFF_COMPARE_MODEL ?= model/vnle_model.py
HANDOFF_COMPARE_TILE_DEF ?= $(TILE_BUILD)/6_final.def
HANDOFF_COMPARE_TILE_GDS ?= $(HANDOFF_SET)/$(TILE_DESIGN_NAME).gds
HANDOFF_COMPARE_OUT ?= build/handoff-check/compare

# chain levels as the chain trace numbers them
HANDOFF_COMPARE_LEVELS = --own-chains $(TOP_SCAN_CHAINS) --clock-chain $(TOP_ACLK_CHAIN)=s_axil_aclk \
	--blocks $(CHECKS_TILE_INSTANCES) --block-chains $(TILE_SCAN_CHAINS)

.PHONY: handoff-compare handoff-compare-negative

handoff-compare:
	@mkdir -p $(HANDOFF_COMPARE_OUT)
	@python3 checks/handoff_compare.py compare --digest $(HANDOFF_DIGEST) --name '$(HANDOFF_COMPARE_NAME)' \
		--top $(TOP_DESIGN_NAME) --tile $(TILE_DESIGN_NAME) --set $(HANDOFF_SET) --chains $(HANDOFF_COMPARE_CHAINS) \
		--model $(HANDOFF_COMPARE_MODEL) --tile-def $(HANDOFF_COMPARE_TILE_DEF) --tile-gds $(HANDOFF_COMPARE_TILE_GDS) \
		$(HANDOFF_COMPARE_LEVELS) --new-arcs $(HANDOFF_NEW_ARCS) --changes $(HANDOFF_COMPARE_OUT)/liberty_changes.tsv \
		| tee $(HANDOFF_COMPARE_OUT)/handoff-compare.txt; exit $${PIPESTATUS[0]}

# The bad copy changes every field the comparison judges: the top's outline and a pin's shape, layer, direction and
# order in its LEF, a port of the netlist, an arc gone from the typical Liberty and one doubled in the fast one, the
# register map, the tile abstract's outline and a pin's layer, direction, name and order, a supply pin's layer and the
# obstruction's routing layers, and the chains (5 and 7 a flop longer and shorter, 3 inverted, all keeping their
# level's flop count, and chain 33 three flops longer). Each must fail. The tiles' flop count differs from 1.1's
# since release 3.1, so chains 5 and 7 fail as an unbalanced tile, where a tile of 1.1's count failed on each chain. Chain 0 a flop longer, which keeps its level
# balanced, the tile's clk a track off, a tile cell moved in the DEF and an implant layer more under the tile's
# obstruction must be listed as changed. The tile GDS differs from the set's in the dates alone, and the comparison
# must read it with the set's content checksum.
HANDOFF_COMPARE_NEGATIVE = $(HANDOFF_NEGATIVE)/interface
HANDOFF_COMPARE_REASONS := FAIL+LEF+outline+SIZE FAIL+LEF+signal+pin+s_axil_rvalid+changed+its+shapes \
	FAIL+LEF+signal+pin+cr_phase_valid+changed+its+layers FAIL+LEF+signal+pin+s_axil_bvalid+changed+its+direction \
	FAIL+LEF+signal+pins+out+of+order FAIL+netlist+port+s_axil_rready: \
	FAIL+Liberty+arc+at+tt+is+missing FAIL+Liberty+arc+at+ff+is+new FAIL+register+map:+write+of+0x08: \
	FAIL+tile+LEF+outline+SIZE FAIL+tile+LEF+signal+pin+en+changed+its+layers \
	FAIL+tile+LEF+signal+pin+scan_en+changed+its+direction FAIL+tile+LEF+signal+pin+rst+is+missing \
	FAIL+tile+LEF+signal+pin+rst_n+is+new FAIL+tile+LEF+signal+pins+out+of+order FAIL+tile+LEF+supply+pin+VDD: \
	FAIL+tile+LEF+obstruction+layers FAIL+scan+chains+of+u_tile_a0+unbalanced \
	FAIL+scan+chain+3+of+$(TOP_DESIGN_NAME)+on+s_axil_aclk: FAIL+scan+chains+of+u_tile_b3+unbalanced
HANDOFF_COMPARE_LISTED := CHANGED+tile+DEF+sha256 CHANGED+scan+chain+0+of+$(TOP_DESIGN_NAME): \
	CHANGED+tile+LEF+signal+pin+shapes CHANGED+tile+LEF+obstruction+on+implant+layers

handoff-compare-negative:
	@python3 checks/bad_inputs.py interface --set $(HANDOFF_SET) --top $(TOP_DESIGN_NAME) --tile $(TILE_DESIGN_NAME) \
		--chains $(HANDOFF_COMPARE_CHAINS) --model $(HANDOFF_COMPARE_MODEL) --longer-chain 5 --shorter-chain 7 \
		--inverted-chain 3 --grown-chain 0 --unbalanced-chain 33 --tile-def $(HANDOFF_COMPARE_TILE_DEF) \
		--tile-gds $(HANDOFF_COMPARE_TILE_GDS) --output $(HANDOFF_COMPARE_NEGATIVE)/set
	@$(call checks_expect_failure,handoff-compare HANDOFF_SET=$(HANDOFF_COMPARE_NEGATIVE)/set \
		HANDOFF_COMPARE_CHAINS=$(HANDOFF_COMPARE_NEGATIVE)/set/chains.txt \
		HANDOFF_COMPARE_MODEL=$(HANDOFF_COMPARE_NEGATIVE)/set/$(notdir $(HANDOFF_COMPARE_MODEL)) \
		HANDOFF_COMPARE_TILE_DEF=$(HANDOFF_COMPARE_NEGATIVE)/set/$(notdir $(HANDOFF_COMPARE_TILE_DEF)) \
		HANDOFF_COMPARE_TILE_GDS=$(HANDOFF_COMPARE_NEGATIVE)/set/$(notdir $(HANDOFF_COMPARE_TILE_GDS)) \
		HANDOFF_COMPARE_OUT=$(HANDOFF_COMPARE_NEGATIVE)/compare,$(HANDOFF_COMPARE_NEGATIVE)/compare.log,\
		$(HANDOFF_COMPARE_REASONS))
	@for line in $(HANDOFF_COMPARE_LISTED); do grep -q -- "^$${line//+/ }" $(HANDOFF_COMPARE_NEGATIVE)/compare.log \
		|| { cat $(HANDOFF_COMPARE_NEGATIVE)/compare.log; echo "handoff-compare did not list: $${line//+/ }"; exit 1; }; done
	@! grep -E '^FAIL (tile DEF|tile GDS|scan chain [0-2] |scan chains of $(TOP_DESIGN_NAME) |tile LEF signal pin clk )' \
		$(HANDOFF_COMPARE_NEGATIVE)/compare.log || { echo "handoff-compare failed on an item it must only list"; exit 1; }
	@grep '^CHANGED' $(HANDOFF_COMPARE_NEGATIVE)/compare.log
	@echo "handoff-compare lists the moved tile cell, tile pins and chain 0 as changed"
	@sums=$$(python3 checks/handoff_compare.py checksum $(HANDOFF_COMPARE_TILE_GDS) \
		$(HANDOFF_COMPARE_NEGATIVE)/set/$(notdir $(HANDOFF_COMPARE_TILE_GDS))) || exit 1; \
		echo "$$sums"; set -- $$sums; \
		test "$$1" != "$$4" && test "$$2" = "$$5" \
		|| { echo "handoff-compare's content checksum does not pass a tile GDS dated again"; exit 1; }; \
		grep -q "tile GDS content checksum.* $$5" $(HANDOFF_COMPARE_NEGATIVE)/compare.log \
		|| { cat $(HANDOFF_COMPARE_NEGATIVE)/compare.log; echo "handoff-compare did not read the set's tile GDS"; exit 1; }
	@echo "handoff-compare gives the tile GDS that differs from the set's in its dates alone the set's content checksum"

# negative comparisons with an earlier release's digest: release (3.0, 3.1, ...), case
# A case's set, chain table, model and output lie in a folder of its name under the release's HANDOFF_NN_NEGATIVE, and
# HANDOFF_NN_DIGEST_case may name a digest of its own.
handoff_release = HANDOFF_$(subst .,,$(1))
handoff_release_log = $($(call handoff_release,$(1))_NEGATIVE)/compare/$(2).log
handoff_release_case = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-compare-$(1) \
	$(call handoff_release,$(1))_DIGEST=$(or $($(call handoff_release,$(1))_DIGEST_$(2)),$($(call handoff_release,$(1))_NEGATIVE)/digest.json) \
	$(call handoff_release,$(1))_SET=$($(call handoff_release,$(1))_NEGATIVE)/$(2) \
	$(call handoff_release,$(1))_CHAINS=$($(call handoff_release,$(1))_NEGATIVE)/$(2)/chains.txt \
	$(call handoff_release,$(1))_MODEL=$($(call handoff_release,$(1))_NEGATIVE)/$(2)/model.py \
	$(call handoff_release,$(1))_NAME='the bad copy' $(call handoff_release,$(1))_OUT=$($(call handoff_release,$(1))_NEGATIVE)/compare/$(2) \
	>$(call handoff_release_log,$(1),$(2)) 2>&1
handoff_release_reasons = for reason in $($(call handoff_release,$(1))_REASONS_$(2)); do \
	grep -q -- "$${reason//+/ }" $(call handoff_release_log,$(1),$(2)) \
	|| { cat $(call handoff_release_log,$(1),$(2)); echo "handoff-compare-$(1) on $(2), but not: $${reason//+/ }"; exit 1; }; done
handoff_release_fault = { ! $(call handoff_release_case,$(1),$(2)) \
	|| { cat $(call handoff_release_log,$(1),$(2)); echo "handoff-compare-$(1) passed the bad copy $(2)"; exit 1; }; } \
	&& $(call handoff_release_reasons,$(1),$(2)) \
	&& echo "$(2): $$(grep -m 1 -- "$(subst +, ,$(firstword $($(call handoff_release,$(1))_REASONS_$(2))))" \
	$(call handoff_release_log,$(1),$(2)) | cut -c 1-160)"
handoff_release_listed = { $(call handoff_release_case,$(1),$(2)) \
	|| { cat $(call handoff_release_log,$(1),$(2)); echo "handoff-compare-$(1) failed the copy $(2), whose change it must list"; \
	exit 1; }; } \
	&& $(call handoff_release_reasons,$(1),$(2)) \
	&& echo "$(2): $$(grep -m 1 '^CHANGED' $(call handoff_release_log,$(1),$(2)) | cut -c 1-160)"

# the unplanted copy, each planted fault and each planted change of a release's negative comparison: release
define handoff_release_negative_cases
@$(call handoff_release_case,$(1),good) && ! grep -q '^\(FAIL\|CHANGED\|UNCHECKED\)' $(call handoff_release_log,$(1),good) \
	|| { cat $(call handoff_release_log,$(1),good); echo "handoff-compare-$(1) did not pass the unplanted copy alone"; exit 1; }
@echo "good: $$(tail -n 1 $(call handoff_release_log,$(1),good))"
@$(foreach case,$($(call handoff_release,$(1))_FAULTS),$(call handoff_release_fault,$(1),$(case)) || exit 1;)
@$(foreach case,$($(call handoff_release,$(1))_LISTED),$(call handoff_release_listed,$(1),$(case)) || exit 1;)
@echo "handoff-compare-$(1) fails on each planted fault and lists each planted change"
endef

# interface of the top against the digest of release 3.0
# Release 3.1 takes the place of 3.0 in the chip, with the tile laid out again for power. The top's outline, signal
# pins, ports, LEF apart from comments, Liberty arcs and register map must equal those of 3.0, and so must the tile
# abstract's outline, pins and their shapes. The tile's views, GDS and DEF, the Liberty values, INFO, the written
# constraints and the flop order of the chains are listed. The top's clk chains and the tiles' chains may change their
# flop count and must stay balanced; the aclk chain keeps its count.
HANDOFF_30_DIGEST ?= checks/interface/$(TOP_DESIGN_NAME)-3.0.json
HANDOFF_30_SET ?= $(HANDOFF_SET)
HANDOFF_30_NAME ?= the set
HANDOFF_30_CHAINS ?= $(CHECKS_OUT)/scan-top/chains.txt
HANDOFF_30_MODEL ?= model/vnle_model.py
HANDOFF_30_TILE_DEF ?= $(TILE_BUILD)/6_final.def
HANDOFF_30_TILE_GDS ?= $(HANDOFF_30_SET)/$(TILE_DESIGN_NAME).gds
HANDOFF_30_OUT ?= build/handoff-check/compare-3.0
HANDOFF_30_MODELS = $(CHECKS_MODELS) $(CHECKS_SRAM_MODELS)
HANDOFF_30_INPUTS = --top $(TOP_DESIGN_NAME) --tile $(TILE_DESIGN_NAME) --set $(HANDOFF_30_SET) \
	--chains $(HANDOFF_30_CHAINS) --model $(HANDOFF_30_MODEL) --tile-def $(HANDOFF_30_TILE_DEF) \
	--tile-gds $(HANDOFF_30_TILE_GDS) --models $(HANDOFF_30_MODELS)

.PHONY: handoff-compare-3.0 handoff-compare-3.0-negative

handoff-compare-3.0: $(CHECKS_CELL_MODELS)
	@mkdir -p $(HANDOFF_30_OUT)
	@python3 checks/handoff_compare.py compare --digest $(HANDOFF_30_DIGEST) --name '$(HANDOFF_30_NAME)' \
		$(HANDOFF_30_INPUTS) $(HANDOFF_COMPARE_LEVELS) --moving-levels $(TOP_DESIGN_NAME) $(CHECKS_TILE_INSTANCES) \
		--tile-pins-kept --changes $(HANDOFF_30_OUT)/liberty_changes.tsv \
		--constraint-changes $(HANDOFF_30_OUT)/constraint_changes.diff \
		| tee $(HANDOFF_30_OUT)/handoff-compare.txt; exit $${PIPESTATUS[0]}

# Bad copies of the set, one planted difference each, against a digest of the set itself, so that a planted change
# cannot hide among the changes of a later release. The unplanted copy must pass with nothing listed. Each fault must
# fail for its reason, and each change must be listed with no failure ('+' stands for a space).
HANDOFF_30_NEGATIVE = $(HANDOFF_NEGATIVE)/interface-3.0
HANDOFF_30_FAULTS := pin-moved port-renamed obstruction tile-pin arc-removed aclk-longer chain-table
HANDOFF_30_LISTED := tile-view tile-gds liberty-maximum constraint-line chain-order info
HANDOFF_30_REASONS_pin-moved := FAIL+LEF+signal+pin+s_axil_rvalid+changed+its+shapes
HANDOFF_30_REASONS_port-renamed := FAIL+netlist+port+s_axil_rready:
HANDOFF_30_REASONS_obstruction := FAIL+top+LEF+apart+from+comments:
HANDOFF_30_REASONS_tile-pin := FAIL+tile+LEF+signal+pin+en+changed+its+shapes
HANDOFF_30_REASONS_arc-removed := FAIL+Liberty+arc+at+tt+is+missing
HANDOFF_30_REASONS_aclk-longer := FAIL+scan+chain+$(TOP_ACLK_CHAIN)+of+$(TOP_DESIGN_NAME)+on+s_axil_aclk:.*must+keep
HANDOFF_30_REASONS_chain-table := FAIL+chain+table+.*+does+not+describe+the+netlist+of+the+set:+chain+$(TOP_ACLK_CHAIN)+
HANDOFF_30_REASONS_tile-view := CHANGED+tile+view+$(TILE_DESIGN_NAME).spef:
HANDOFF_30_REASONS_tile-gds := CHANGED+tile+GDS+content+checksum:
HANDOFF_30_REASONS_liberty-maximum := CHANGED+Liberty+table+maxima ^changed:+1+Liberty+table+maxima
HANDOFF_30_REASONS_constraint-line := CHANGED+top+constraints+$(TOP_DESIGN_NAME).func.sdc:+1+of
HANDOFF_30_REASONS_chain-order := CHANGED+scan+chain+0+of+$(TOP_DESIGN_NAME):+flop+order+differs
HANDOFF_30_REASONS_info := CHANGED+INFO+at+0x08+reads

handoff-compare-3.0-negative: $(CHECKS_CELL_MODELS)
	@rm -rf $(HANDOFF_30_NEGATIVE)
	@mkdir -p $(HANDOFF_30_NEGATIVE)/compare
	@python3 checks/handoff_compare.py digest --release 'the unplanted set' $(HANDOFF_30_INPUTS) \
		--output $(HANDOFF_30_NEGATIVE)/digest.json
	@python3 checks/handoff_compare.py plant --top $(TOP_DESIGN_NAME) --tile $(TILE_DESIGN_NAME) \
		--set $(HANDOFF_30_SET) --chains $(HANDOFF_30_CHAINS) --model $(HANDOFF_30_MODEL) --models $(HANDOFF_30_MODELS) \
		--aclk-chain $(TOP_ACLK_CHAIN) --cases good $(HANDOFF_30_FAULTS) $(HANDOFF_30_LISTED) \
		--output $(HANDOFF_30_NEGATIVE)
	$(call handoff_release_negative_cases,3.0)

# interface of the top against the digest of release 3.1
# Release 3.2 lays out the top again and keeps 3.1's tile as it is. The top's outline, signal pins, ports, LEF apart
# from comments, Liberty arcs and register map must equal those of 3.1, and so must the tile's views, GDS content, final
# DEF and abstract. No level may change its flop count, so every chain keeps its length and inversion (--moving-levels
# with no level). The top's netlist, the Liberty values, the top's constraints, INFO and the flop order are listed.
HANDOFF_31_DIGEST ?= checks/interface/$(TOP_DESIGN_NAME)-3.1.json
HANDOFF_31_SET ?= $(HANDOFF_SET)
HANDOFF_31_NAME ?= the set
HANDOFF_31_CHAINS ?= $(CHECKS_OUT)/scan-top/chains.txt
HANDOFF_31_MODEL ?= model/vnle_model.py
HANDOFF_31_TILE_DEF ?= $(TILE_BUILD)/6_final.def
HANDOFF_31_TILE_GDS ?= $(HANDOFF_31_SET)/$(TILE_DESIGN_NAME).gds
HANDOFF_31_OUT ?= build/handoff-check/compare-3.1
HANDOFF_31_MODELS = $(CHECKS_MODELS) $(CHECKS_SRAM_MODELS)
HANDOFF_31_INPUTS = --top $(TOP_DESIGN_NAME) --tile $(TILE_DESIGN_NAME) --set $(HANDOFF_31_SET) \
	--chains $(HANDOFF_31_CHAINS) --model $(HANDOFF_31_MODEL) --tile-def $(HANDOFF_31_TILE_DEF) \
	--tile-gds $(HANDOFF_31_TILE_GDS) --models $(HANDOFF_31_MODELS)

.PHONY: handoff-compare-3.1 handoff-compare-3.1-negative

handoff-compare-3.1: $(CHECKS_CELL_MODELS)
	@mkdir -p $(HANDOFF_31_OUT)
	@python3 checks/handoff_compare.py compare --digest $(HANDOFF_31_DIGEST) --name '$(HANDOFF_31_NAME)' \
		$(HANDOFF_31_INPUTS) $(HANDOFF_COMPARE_LEVELS) --moving-levels --tile-kept --tile-pins-kept --list-netlist \
		--changes $(HANDOFF_31_OUT)/liberty_changes.tsv --constraint-changes $(HANDOFF_31_OUT)/constraint_changes.diff \
		| tee $(HANDOFF_31_OUT)/handoff-compare.txt; exit $${PIPESTATUS[0]}

# Bad copies of the set against a digest of the set itself, as for 3.0. The tile is kept now, so a changed tile view,
# GDS or pin must fail, and so must a chain on clk made a flop longer.
HANDOFF_31_NEGATIVE = $(HANDOFF_NEGATIVE)/interface-3.1
HANDOFF_31_FAULTS := pin-moved port-renamed obstruction arc-removed tile-view tile-gds tile-pin aclk-longer clk-longer \
	chain-table
HANDOFF_31_LISTED := liberty-maximum constraint-line chain-order info
HANDOFF_31_REASONS_pin-moved := FAIL+LEF+signal+pin+s_axil_rvalid+changed+its+shapes
HANDOFF_31_REASONS_port-renamed := FAIL+netlist+port+s_axil_rready:
HANDOFF_31_REASONS_obstruction := FAIL+top+LEF+apart+from+comments:
HANDOFF_31_REASONS_arc-removed := FAIL+Liberty+arc+at+tt+is+missing
HANDOFF_31_REASONS_tile-view := FAIL+tile+view+$(TILE_DESIGN_NAME).spef:
HANDOFF_31_REASONS_tile-gds := FAIL+tile+GDS+content+checksum:
HANDOFF_31_REASONS_tile-pin := FAIL+tile+LEF+signal+pin+en+changed+its+shapes FAIL+tile+view+$(TILE_DESIGN_NAME).lef:
HANDOFF_31_REASONS_aclk-longer := FAIL+scan+chain+$(TOP_ACLK_CHAIN)+of+$(TOP_DESIGN_NAME)+on+s_axil_aclk:.*must+keep
HANDOFF_31_REASONS_clk-longer := FAIL+scan+chain+0+of+$(TOP_DESIGN_NAME):.*must+keep
HANDOFF_31_REASONS_chain-table := FAIL+chain+table+.*+does+not+describe+the+netlist+of+the+set:+chain+$(TOP_ACLK_CHAIN)+
HANDOFF_31_REASONS_liberty-maximum := CHANGED+Liberty+table+maxima ^changed:+1+Liberty+table+maxima
HANDOFF_31_REASONS_constraint-line := CHANGED+top+constraints+$(TOP_DESIGN_NAME).func.sdc:+1+of
HANDOFF_31_REASONS_chain-order := CHANGED+scan+chain+0+of+$(TOP_DESIGN_NAME):+flop+order+differs \
	CHANGED+top+netlist+$(TOP_DESIGN_NAME).v:
HANDOFF_31_REASONS_info := CHANGED+INFO+at+0x08+reads

handoff-compare-3.1-negative: $(CHECKS_CELL_MODELS)
	@rm -rf $(HANDOFF_31_NEGATIVE)
	@mkdir -p $(HANDOFF_31_NEGATIVE)/compare
	@python3 checks/handoff_compare.py digest --release 'the unplanted set' $(HANDOFF_31_INPUTS) \
		--output $(HANDOFF_31_NEGATIVE)/digest.json
	@python3 checks/handoff_compare.py plant --top $(TOP_DESIGN_NAME) --tile $(TILE_DESIGN_NAME) \
		--set $(HANDOFF_31_SET) --chains $(HANDOFF_31_CHAINS) --model $(HANDOFF_31_MODEL) --models $(HANDOFF_31_MODELS) \
		--aclk-chain $(TOP_ACLK_CHAIN) --longer-chain 0 --cases good $(HANDOFF_31_FAULTS) $(HANDOFF_31_LISTED) \
		--output $(HANDOFF_31_NEGATIVE)
	$(call handoff_release_negative_cases,3.1)

# interface of the top against the digest of release 3.2
# The next release lays out the top again and keeps 3.1's tile as it is. Its RTL gates the AXI4-Lite response valids
# with s_axil_aresetn, which adds a path from that port to s_axil_bvalid and s_axil_rvalid, so the func views may carry
# arcs between those pins, which are listed. Any other arc that comes or goes fails. The top's outline, signal pins,
# ports, LEF apart from comments and register map must equal those of 3.2, and so must the tile's func views, GDS content, final DEF and abstract, and every chain keeps its length
# and inversion. The top's netlist, the Liberty values, the top's constraints, INFO and the flop order are listed, and
# so are the shift views of both levels, which 3.2's set lacks, each with the scan inputs that it times.
HANDOFF_32_DIGEST ?= checks/interface/$(TOP_DESIGN_NAME)-3.2.json
HANDOFF_32_SET ?= $(HANDOFF_SET)
HANDOFF_32_NAME ?= the set
HANDOFF_32_CHAINS ?= $(CHECKS_OUT)/scan-top/chains.txt
HANDOFF_32_MODEL ?= model/vnle_model.py
HANDOFF_32_TILE_DEF ?= $(TILE_BUILD)/6_final.def
HANDOFF_32_TILE_GDS ?= $(HANDOFF_32_SET)/$(TILE_DESIGN_NAME).gds
HANDOFF_32_OUT ?= build/handoff-check/compare-3.2
HANDOFF_32_MODELS = $(CHECKS_MODELS) $(CHECKS_SRAM_MODELS)
HANDOFF_32_NEW_ARCS = $(HANDOFF_NEW_ARCS)
handoff_32_inputs = --top $(TOP_DESIGN_NAME) --tile $(TILE_DESIGN_NAME) --set $(1) --chains $(HANDOFF_32_CHAINS) \
	--model $(HANDOFF_32_MODEL) --tile-def $(HANDOFF_32_TILE_DEF) --tile-gds $(HANDOFF_32_TILE_GDS) \
	--models $(HANDOFF_32_MODELS)

.PHONY: handoff-compare-3.2 handoff-compare-3.2-negative

handoff-compare-3.2: $(CHECKS_CELL_MODELS)
	@mkdir -p $(HANDOFF_32_OUT)
	@python3 checks/handoff_compare.py compare --digest $(HANDOFF_32_DIGEST) --name '$(HANDOFF_32_NAME)' \
		$(call handoff_32_inputs,$(HANDOFF_32_SET)) $(HANDOFF_COMPARE_LEVELS) --moving-levels --tile-kept --tile-pins-kept \
		--list-netlist --new-arcs $(HANDOFF_32_NEW_ARCS) --changes $(HANDOFF_32_OUT)/liberty_changes.tsv \
		--constraint-changes $(HANDOFF_32_OUT)/constraint_changes.diff \
		| tee $(HANDOFF_32_OUT)/handoff-compare.txt; exit $${PIPESTATUS[0]}

# Bad copies of the set against a digest of the set itself, as for 3.1, which holds the set's shift views. An arc from
# s_axil_aresetn on a pin other than the two valids and a shift view short of an arc must fail, and the arcs from
# s_axil_aresetn on the valids must be listed. The unplanted copy against a digest of the set without its shift views
# must list each shift view as new, with setup and hold on every scan_in bit and on scan_en ('+' stands for a space).
HANDOFF_32_NEGATIVE = $(HANDOFF_NEGATIVE)/interface-3.2
HANDOFF_32_FAULTS := pin-moved port-renamed obstruction arc-removed tile-view tile-gds tile-pin aclk-longer clk-longer \
	chain-table arc-added shift-arc-removed
HANDOFF_32_LISTED := liberty-maximum constraint-line chain-order info reset-arcs shift-new
HANDOFF_32_REASONS_pin-moved := FAIL+LEF+signal+pin+s_axil_rvalid+changed+its+shapes
HANDOFF_32_REASONS_port-renamed := FAIL+netlist+port+s_axil_rready:
HANDOFF_32_REASONS_obstruction := FAIL+top+LEF+apart+from+comments:
HANDOFF_32_REASONS_arc-removed := FAIL+Liberty+arc+at+tt+is+missing
HANDOFF_32_REASONS_tile-view := FAIL+tile+view+$(TILE_DESIGN_NAME).spef:
HANDOFF_32_REASONS_tile-gds := FAIL+tile+GDS+content+checksum:
HANDOFF_32_REASONS_tile-pin := FAIL+tile+LEF+signal+pin+en+changed+its+shapes FAIL+tile+view+$(TILE_DESIGN_NAME).lef:
HANDOFF_32_REASONS_aclk-longer := FAIL+scan+chain+$(TOP_ACLK_CHAIN)+of+$(TOP_DESIGN_NAME)+on+s_axil_aclk:.*must+keep
HANDOFF_32_REASONS_clk-longer := FAIL+scan+chain+0+of+$(TOP_DESIGN_NAME):.*must+keep
HANDOFF_32_REASONS_chain-table := FAIL+chain+table+.*+does+not+describe+the+netlist+of+the+set:+chain+$(TOP_ACLK_CHAIN)+
HANDOFF_32_REASONS_arc-added := FAIL+Liberty+arc+at+tt+is+new+in+the+bad+copy:+s_axil_arready+combinational+from+s_axil_aresetn
HANDOFF_32_REASONS_shift-arc-removed := FAIL+Liberty+arc+of+$(TOP_DESIGN_NAME)_shift_tt.lib+is+missing+from+the+bad+copy:+scan_en
HANDOFF_32_REASONS_liberty-maximum := CHANGED+Liberty+table+maxima ^changed:+1+Liberty+table+maxima
HANDOFF_32_REASONS_constraint-line := CHANGED+top+constraints+$(TOP_DESIGN_NAME).func.sdc:+1+of
HANDOFF_32_REASONS_chain-order := CHANGED+scan+chain+0+of+$(TOP_DESIGN_NAME):+flop+order+differs \
	CHANGED+top+netlist+$(TOP_DESIGN_NAME).v:
HANDOFF_32_REASONS_info := CHANGED+INFO+at+0x08+reads
HANDOFF_32_REASONS_reset-arcs := $(foreach corner,ss tt ff,$(foreach pin,s_axil_bvalid s_axil_rvalid,\
	CHANGED+Liberty+arc+at+$(corner)+is+new+in+the+bad+copy,+from+a+pin+pair+that+may+gain+arcs:+$(pin)+combinational+from+s_axil_aresetn))
HANDOFF_32_REASONS_shift-new := $(foreach corner,ss tt ff,\
	CHANGED+shift+view+$(TOP_DESIGN_NAME)_shift_$(corner).lib+is+new.*+setup+and+hold+on+36+of+36+scan_in+bits+and+on+scan_en+from+clk+and+s_axil_aclk \
	CHANGED+shift+view+$(TILE_DESIGN_NAME)_shift_$(corner).lib+is+new.*+setup+and+hold+on+4+of+4+scan_in+bits+and+on+scan_en+from+clk)
HANDOFF_32_DIGEST_shift-new = $(HANDOFF_32_NEGATIVE)/digest-func.json

handoff-compare-3.2-negative: $(CHECKS_CELL_MODELS)
	@rm -rf $(HANDOFF_32_NEGATIVE)
	@mkdir -p $(HANDOFF_32_NEGATIVE)/compare
	@python3 checks/handoff_compare.py digest --release 'the unplanted set' $(call handoff_32_inputs,$(HANDOFF_32_SET)) \
		--output $(HANDOFF_32_NEGATIVE)/digest.json
	@python3 checks/handoff_compare.py plant --top $(TOP_DESIGN_NAME) --tile $(TILE_DESIGN_NAME) \
		--set $(HANDOFF_32_SET) --chains $(HANDOFF_32_CHAINS) --model $(HANDOFF_32_MODEL) --models $(HANDOFF_32_MODELS) \
		--aclk-chain $(TOP_ACLK_CHAIN) --longer-chain 0 --cases good $(HANDOFF_32_FAULTS) $(HANDOFF_32_LISTED) func-only \
		--output $(HANDOFF_32_NEGATIVE)
	@python3 checks/handoff_compare.py digest --release 'the set without shift views' \
		$(call handoff_32_inputs,$(HANDOFF_32_NEGATIVE)/func-only) --output $(HANDOFF_32_DIGEST_shift-new)
	$(call handoff_release_negative_cases,3.2)
