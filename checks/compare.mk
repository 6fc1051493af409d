COMPARE_OUT := build/compare
COMPARE_NEGATIVE := build/compare/negative
COMPARE_COMMIT ?= 276a5f6
COMPARE_REFERENCE := checks/compare/reference
COMPARE_RTL ?= rtl/vnle_clock_gate.v $(sort $(wildcard rtl/vnle_tile*.v))
COMPARE_EDGES ?= 200000
COMPARE_K ?= 8

# runs as name:seed:start:edges, where start 0 is unknown and 1 random, and edges -1 draws the candidate's
# coefficient_edges while 3 starts it with no forced load
COMPARE_RUNS := unknown-1:1:0:-1 unknown-2:2:0:-1 unknown-3:3:0:-1 random-1:1:1:-1 random-2:2:1:3 random-3:3:1:-1 \
	random-4:4:1:3 random-5:5:1:-1 random-6:6:1:3

# planted faults as name:runs that must each catch it:runs that must pass:runs of which one at least must catch it,
# runs joined by +
# Every pair sum of two real products fits 20 bits, so pair-narrow differs only from a random start whose products
# sum beyond 20 bits in a pair (about two starts in three), which no multiplier can give.
COMPARE_FAULTS := compare-real-half:all:none:none pair-sign:all:none:none \
	pair-narrow:none:unknown-1+unknown-2+unknown-3:random-1+random-2+random-3+random-4+random-5+random-6

# one run: folder, RTL, run as name:seed:start:edges (a shell word); the verdict and the counts are left in its log
compare_run = mkdir -p $(1) && IFS=: read -r run_label run_seed run_start run_edges <<<"$(3)" \
	&& printf 'package vnle_compare_setting;\n    localparam int SECOND_ORDER_TERMS = %s;\n    localparam int SEED = %s;\n    localparam bit RANDOM_START = %s;\n    localparam int START_EDGES = %s;\n    localparam int EDGES = %s;\nendpackage\n' \
		$(COMPARE_K) $$run_seed $$run_start $$run_edges $(COMPARE_EDGES) >$(1)/setting.sv \
	&& printf '%s\n' $(1)/setting.sv $(sort $(wildcard $(COMPARE_REFERENCE)/*.v)) $(2) sim/asap7_cells.v \
		checks/compare/vnle_compare_common.sv checks/compare/vnle_compare_tb.sv >$(1)/sim.f \
	&& { $(call sim_run,$(1)/sim.f,vnle_compare_tb,$$run_seed,$(1)/sim.log) \
		|| { tail -n 20 $(1)/sim.log; echo "FAIL $$run_label: the simulator failed"; false; }; }

# a run passes on its PASS line with every edge compared
COMPARE_COMPARED = $(COMPARE_EDGES)
compare_passed = grep -q '^PASS compare with 3.0' $(1)/sim.log \
	&& grep -q '^compared $(COMPARE_COMPARED) edges of $(COMPARE_COMPARED) expected,' $(1)/sim.log
compare_caught = grep -q '^FAIL compare with 3.0' $(1)/sim.log && grep -q '^MISMATCH' $(1)/sim.log \
	&& grep -q '^compared $(COMPARE_COMPARED) edges of $(COMPARE_COMPARED) expected,' $(1)/sim.log

.PHONY: compare-tile compare-tile-negative compare-reference compare-tile-k5 compare-tile-k7 compare-tile-odd \
	compare-tile-odd-negative

compare-reference:
	@python3 checks/compare/reference.py --commit $(COMPARE_COMMIT) --output $(COMPARE_REFERENCE) --check

compare-tile:
	@test -f $(COMPARE_REFERENCE)/vnle_tile_r30.v || { echo "FAIL no reference in $(COMPARE_REFERENCE)"; exit 1; }
	@echo "vnle_tile at K = $(COMPARE_K): $(words $(COMPARE_RUNS)) runs of $(COMPARE_EDGES) edges beside 3.0's tile"
	@status=0; for run in $(COMPARE_RUNS); do \
		name=$${run%%:*}; folder=$(COMPARE_OUT)/$$name; \
		$(call compare_run,$$folder,$(COMPARE_RTL),$$run) || { status=1; continue; }; \
		grep -E '^(MISMATCH|UNKNOWN)' $$folder/sim.log | head -n 12; \
		if $(call compare_passed,$$folder); then \
			echo "PASS $$name: $$(grep -E "^(random|unknown) start" $$folder/sim.log)"; \
			echo "     $$(grep "^first reset" $$folder/sim.log)"; \
			echo "     $$(grep "^compared" $$folder/sim.log)"; \
		else \
			echo "FAIL $$name: $$(grep '^compared' $$folder/sim.log || echo 'no count in $$folder/sim.log')"; status=1; \
		fi; \
	done; exit $$status

compare-tile-negative:
	@echo "vnle_tile at K = $(COMPARE_K): $(words $(COMPARE_FAULTS)) planted faults beside 3.0's tile"
	@status=0; for fault in $(COMPARE_FAULTS); do \
		IFS=: read -r fault_name caught passed some <<<"$$fault"; some_caught=0; \
		python3 checks/compare/plant.py --fault $$fault_name --output $(COMPARE_NEGATIVE)/$$fault_name/rtl $(COMPARE_RTL) >/dev/null || { status=1; continue; }; \
		for run in $(COMPARE_RUNS); do \
			run_name=$${run%%:*}; folder=$(COMPARE_NEGATIVE)/$$fault_name/$$run_name; \
			case "+$$caught+ +$$passed+ +$$some+" in *+all+*|*+$$run_name+*) ;; *) continue;; esac; \
			$(call compare_run,$$folder,$(addprefix $(COMPARE_NEGATIVE)/$$fault_name/rtl/,$(notdir $(COMPARE_RTL))),$$run) \
				|| { status=1; continue; }; \
			if $(call compare_caught,$$folder); then \
				echo "caught $$fault_name in $$run_name: $$(grep -m 1 '^MISMATCH' $$folder/sim.log)"; \
				case "+$$passed+" in *+$$run_name+*) echo "FAIL $$fault_name was expected to pass $$run_name"; status=1;; esac; \
				case "+$$some+" in *+$$run_name+*) some_caught=$$((some_caught + 1));; esac; \
			elif $(call compare_passed,$$folder); then \
				echo "missed $$fault_name in $$run_name"; \
				case "+$$caught+" in +all+|*+$$run_name+*) echo "FAIL $$fault_name not caught in $$run_name"; status=1;; esac; \
			else \
				echo "FAIL $$fault_name in $$run_name: no verdict in $$folder/sim.log"; status=1; \
			fi; \
		done; \
		if [ "$$some" != none ] && [ $$some_caught = 0 ]; then echo "FAIL $$fault_name caught by none of $$some"; status=1; fi; \
	done; exit $$status

# odd K, where product K-1 has no pair and is registered alone
COMPARE_ODD_EDGES ?= $(COMPARE_EDGES)

compare-tile-k5 compare-tile-k7: compare-tile-k%:
	@$(MAKE) --no-print-directory compare-tile COMPARE_K=$* COMPARE_EDGES=$(COMPARE_ODD_EDGES) COMPARE_OUT=$(COMPARE_OUT)/k$*

compare-tile-odd: compare-tile-k5 compare-tile-k7

# The unpaired product left out of the sum, as release 3.1 had it, must fail every run at K = 7.
compare-tile-odd-negative:
	@$(MAKE) --no-print-directory compare-tile-negative COMPARE_K=7 COMPARE_EDGES=$(COMPARE_ODD_EDGES) \
		COMPARE_FAULTS=unpaired-dropped:all:none:none COMPARE_NEGATIVE=$(COMPARE_NEGATIVE)/k7

# proofs against 3.0 by induction over the register pairing
# C2's block is proved against 3.0's alone, and the tile is proved with 3.0's block in its place, which the first
# proof allows. The tile with both changes in one proof was not decided within 20 minutes.
PROVE_OUT := build/prove
PROVE_TIMEOUT ?= 1200
PROVE_REFERENCE_FILES = $(abspath $(sort $(wildcard $(COMPARE_REFERENCE)/*.v)) sim/asap7_cells.v \
	checks/compare/vnle_compare_equiv.sv)
PROVE_second_FILES = $(abspath $(COMPARE_RTL))
PROVE_tile_FILES = $(abspath $(filter-out %/vnle_tile_second_order.v,$(COMPARE_RTL))) \
	$(abspath $(PROVE_OUT)/tile/vnle_tile_second_order.v)
PROVE_second_PAIRED := w:u.pairs_real w:u.pairs_imag w:u.unpaired.product_real w:u.unpaired.product_imag
PROVE_tile_PAIRED := w:u.second_coefficients w:u.third_coefficients

# Pairing cells by structure decides the tile in seconds, where plain induction took over 20 minutes, but it pairs
# wrong cells in C2's block, whose structure differs, and leaves its proof undecided.
PROVE_second_STRUCT :=
PROVE_tile_STRUCT := equiv_struct -fwd -icells

# one proof: name, reference wrapper, candidate wrapper
# Induction that ends without proving every pairing is undecided, as is a run past PROVE_TIMEOUT seconds.
prove_run = folder=$(PROVE_OUT)/$(1); mkdir -p $$folder \
	&& printf '%s\n' $(PROVE_REFERENCE_FILES) $(PROVE_$(1)_FILES) >$$folder/files.f \
	&& sed -e 's|@OUT@|'$$folder'|g' -e 's|@REFERENCE@|$(2)|g' -e 's|@CANDIDATE@|$(3)|g' \
		-e 's|@PAIRED@|$(PROVE_$(1)_PAIRED)|' -e 's|@STRUCT@|$(PROVE_$(1)_STRUCT)|' -e 's|@K@|$(COMPARE_K)|' \
		checks/compare/prove.ys >$$folder/prove.ys \
	&& start=$$(date +%s); timeout $(PROVE_TIMEOUT) yosys -q -l $$folder/yosys.log $$folder/prove.ys >$$folder/run.log 2>&1; \
	proof_status=$$?; seconds=$$(( $$(date +%s) - start )); \
	if [ $$proof_status = 0 ] && grep -q 'Equivalence successfully proven' $$folder/status.txt; then \
		echo "PROVED $(1) in $$seconds s: $$(grep -m 1 'proven and' $$folder/status.txt | sed 's/^ *//')"; \
	elif [ $$proof_status = 124 ]; then \
		echo "UNDECIDED $(1): no answer after $$seconds s"; false; \
	elif grep -q 'unproven \$$equiv' $$folder/yosys.log; then \
		echo "UNDECIDED $(1) after $$seconds s: $$(grep 'proven and' $$folder/yosys.log | tail -n 1 | sed 's/^ *//')"; false; \
	else \
		tail -n 20 $$folder/yosys.log; echo "FAIL $(1): the proof did not run"; false; \
	fi

.PHONY: prove-tile-30

prove-tile-30:
	@rm -rf $(PROVE_OUT)/second $(PROVE_OUT)/tile
	@mkdir -p $(PROVE_OUT)/tile
	@sed -e 1d -e 's/_r30\b//g' $(COMPARE_REFERENCE)/vnle_tile_second_order_r30.v >$(PROVE_OUT)/tile/vnle_tile_second_order.v
	@echo "vnle_tile at K = $(COMPARE_K) against 3.0 from paired states, coefficient_edges free"
	@status=0; \
	$(call prove_run,second,vnle_compare_second_reference,vnle_compare_second_candidate) || status=1; \
	$(call prove_run,tile,vnle_compare_reference,vnle_compare_candidate) || status=1; \
	if [ $$status = 0 ]; then echo "PASS vnle_tile equal to 3.0's at every port and kept register"; \
	else echo "FAIL vnle_tile against 3.0 not proved"; fi; exit $$status

# the proofs at the other legal K, where at an odd K the unpaired product's register is paired with 3.0's last product
PROVE_OTHER_K := 4 5 6 7

.PHONY: prove-tile-range prove-tile-odd-negative

$(addprefix prove-tile-k,$(PROVE_OTHER_K)): prove-tile-k%:
	@$(MAKE) --no-print-directory prove-tile-30 COMPARE_K=$* PROVE_OUT=$(PROVE_OUT)/k$*

prove-tile-range: $(addprefix prove-tile-k,$(PROVE_OTHER_K))

# The unpaired product left out of the sum must leave C2's proof at K = 7 unproved.
PROVE_ODD_NEGATIVE = $(PROVE_OUT)/k7-negative

prove-tile-odd-negative:
	@rm -rf $(PROVE_ODD_NEGATIVE)
	@python3 checks/compare/plant.py --fault unpaired-dropped --output $(PROVE_ODD_NEGATIVE)/rtl $(COMPARE_RTL) >/dev/null
	@$(MAKE) --no-print-directory prove-tile-30 COMPARE_K=7 PROVE_OUT=$(PROVE_ODD_NEGATIVE) \
		COMPARE_RTL='$(addprefix $(PROVE_ODD_NEGATIVE)/rtl/,$(notdir $(COMPARE_RTL)))' >$(PROVE_ODD_NEGATIVE)/prove.log 2>&1; \
	status=$$?; cat $(PROVE_ODD_NEGATIVE)/prove.log | grep -v '^make'; \
	if [ $$status != 0 ] && grep -q '^UNDECIDED second after' $(PROVE_ODD_NEGATIVE)/prove.log \
			&& grep -q '^PROVED tile' $(PROVE_ODD_NEGATIVE)/prove.log; then \
		echo "as expected: the dropped unpaired product leaves C2's proof at K = 7 unproved"; \
	else \
		echo "FAIL the proof at K = 7 did not reject the dropped unpaired product"; exit 1; \
	fi
