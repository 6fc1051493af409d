INPUT_COMPARE_OUT := build/compare-input
INPUT_COMPARE_NEGATIVE := $(INPUT_COMPARE_OUT)/negative
INPUT_COMPARE_COMMIT ?= 1d10ccf
INPUT_COMPARE_REFERENCE := checks/compare/input_reference
INPUT_COMPARE_RTL ?= rtl/vnle_clock_gate.v rtl/vnle_input_stage.v
INPUT_COMPARE_EDGES ?= 100000

# runs as name:seed:start, where start 0 is unknown and 1 random
INPUT_COMPARE_RUNS := unknown-1:1:0 unknown-2:2:0 unknown-3:3:0 random-1:1:1 random-2:2:1 random-3:3:1

# planted faults, each to be caught by every run
INPUT_COMPARE_FAULTS := symbols-direct top-unmasked port-negedge square-gate-early square-gate-open

# the candidate with its input stage replaced: file
input_compare_rtl = $(filter-out %/vnle_input_stage.v,$(INPUT_COMPARE_RTL)) $(1)

.PHONY: compare-input-reference compare-input-reference-write compare-input-stage compare-input-stage-negative \
	prove-input-stage prove-input-stage-negative

input_reference = python3 checks/compare/reference.py --commit $(INPUT_COMPARE_COMMIT) --suffix _r31 \
	--files 'rtl/(vnle_input_stage|vnle_clock_gate)\.v' --require rtl/vnle_input_stage.v --output $(INPUT_COMPARE_REFERENCE)

compare-input-reference:
	@$(input_reference) --check

compare-input-reference-write:
	@$(input_reference)

# one run: folder, RTL, run as name:seed:start (a shell word); the verdict and the counts are left in its log
input_compare_run = rm -rf $(1) && mkdir -p $(1) && IFS=: read -r run_label run_seed run_start <<<"$(3)" \
	&& printf 'package vnle_input_compare_setting;\n    localparam int SEED = %s;\n    localparam bit RANDOM_START = %s;\n    localparam int EDGES = %s;\nendpackage\n' \
		$$run_seed $$run_start $(INPUT_COMPARE_EDGES) >$(1)/setting.sv \
	&& printf '%s\n' $(1)/setting.sv $(sort $(wildcard $(INPUT_COMPARE_REFERENCE)/*.v)) $(2) sim/asap7_cells.v \
		$(addprefix checks/compare/,vnle_compare_common.sv vnle_input_compare_pair.sv vnle_input_compare_tb.sv) >$(1)/sim.f \
	&& { $(call sim_run,$(1)/sim.f,vnle_input_compare_tb,$$run_seed,$(1)/sim.log) \
		|| { tail -n 20 $(1)/sim.log; echo "FAIL $$run_label: the simulator failed"; false; }; }

# a run passes on its PASS line with every edge compared
input_compare_passed = grep -q '^PASS compare with 3.1' $(1)/sim.log \
	&& grep -q '^compared $(INPUT_COMPARE_EDGES) edges of $(INPUT_COMPARE_EDGES) expected,' $(1)/sim.log
# A planted fault counts as caught only where both values of some mismatch are known, not by a difference in X alone.
input_compare_caught = grep -q '^FAIL compare with 3.1' $(1)/sim.log && grep -q '^MISMATCH' $(1)/sim.log \
	&& grep -q '^compared $(INPUT_COMPARE_EDGES) edges of $(INPUT_COMPARE_EDGES) expected, .* ([1-9][0-9]* between known values)' $(1)/sim.log

compare-input-stage:
	@test -f $(INPUT_COMPARE_REFERENCE)/vnle_input_stage_r31.v || { echo "FAIL no reference in $(INPUT_COMPARE_REFERENCE)"; exit 1; }
	@echo "vnle_input_stage: $(words $(INPUT_COMPARE_RUNS)) runs of $(INPUT_COMPARE_EDGES) edges beside 3.1's, scan_en at 0"
	@status=0; for run in $(INPUT_COMPARE_RUNS); do \
		name=$${run%%:*}; folder=$(INPUT_COMPARE_OUT)/$$name; \
		$(call input_compare_run,$$folder,$(INPUT_COMPARE_RTL),$$run) || { status=1; continue; }; \
		grep -E '^(MISMATCH|UNKNOWN)' $$folder/sim.log | head -n 12; \
		if $(call input_compare_passed,$$folder); then \
			echo "PASS $$name: $$(grep -E '^(random|unknown) start' $$folder/sim.log)"; \
			echo "     $$(grep '^unknown inputs' $$folder/sim.log)"; \
			echo "     $$(grep '^compared' $$folder/sim.log)"; \
		else \
			echo "FAIL $$name: $$(grep '^compared' $$folder/sim.log || echo "no count in $$folder/sim.log")"; status=1; \
		fi; \
	done; exit $$status

compare-input-stage-negative:
	@test -f $(INPUT_COMPARE_REFERENCE)/vnle_input_stage_r31.v || { echo "FAIL no reference in $(INPUT_COMPARE_REFERENCE)"; exit 1; }
	@echo "vnle_input_stage: $(words $(INPUT_COMPARE_FAULTS)) planted faults beside 3.1's"
	@status=0; for fault in $(INPUT_COMPARE_FAULTS); do \
		planted=$(INPUT_COMPARE_NEGATIVE)/$$fault/vnle_input_stage.v; \
		python3 checks/compare/plant_input.py --fault $$fault --output $$planted $(filter %/vnle_input_stage.v,$(INPUT_COMPARE_RTL)) >/dev/null \
			|| { status=1; continue; }; \
		for run in $(INPUT_COMPARE_RUNS); do \
			run_name=$${run%%:*}; folder=$(INPUT_COMPARE_NEGATIVE)/$$fault/$$run_name; \
			$(call input_compare_run,$$folder,$(call input_compare_rtl,$$planted),$$run) || { status=1; continue; }; \
			if $(call input_compare_caught,$$folder); then \
				echo "caught $$fault in $$run_name: $$(grep -o '[0-9]* mismatches ([0-9]* between known values)' $$folder/sim.log)"; \
				echo "     $$(grep -m 1 '^MISMATCH' $$folder/sim.log)"; \
			elif $(call input_compare_passed,$$folder); then \
				echo "FAIL $$fault not caught in $$run_name"; status=1; \
			else \
				echo "FAIL $$fault in $$run_name: no verdict in $$folder/sim.log"; status=1; \
			fi; \
		done; \
	done; exit $$status

# sequential proof from equal starts by k-induction
# Pairing the registers by name cannot work, because the port registers differ after a stall. At depth 1 the
# induction fails on states with en_top high and unequal port registers, which no edge reaches, and depth 2 excludes
# them. The squares take the solver about a minute (z3 60 to 70 s, yices 94 s).
INPUT_PROVE_OUT := $(INPUT_COMPARE_OUT)/prove
INPUT_PROVE_DEPTH ?= 2
INPUT_PROVE_TIMEOUT ?= 900
INPUT_PROVE_ENGINE ?= smtbmc z3

# one proof: name, candidate's input stage, depth
# It leaves PROVED, FAILED (a counterexample), UNDECIDED (no answer, failed induction or time-out) or ERROR in
# proof_verdict, and succeeds on PROVED alone.
input_prove_run = folder=$(INPUT_PROVE_OUT)/$(1); rm -rf $$folder; mkdir -p $$folder; proof_verdict=ERROR; \
	files="$(addprefix $(CURDIR)/,$(sort $(wildcard $(INPUT_COMPARE_REFERENCE)/*.v)) $(call input_compare_rtl,$(2)) \
		sim/asap7_cells.v checks/compare/vnle_input_compare_pair.sv checks/compare/vnle_input_compare_formal.sv)"; \
	sources=$$(for file in $$files; do printf '%s ' $${file\#\#*/}; done); \
	sed -e "s|@DEPTH@|$(3)|" -e 's|@TIMEOUT@|$(INPUT_PROVE_TIMEOUT)|' -e 's|@ENGINE@|$(INPUT_PROVE_ENGINE)|' \
		-e "s|@SOURCES@|$$sources|" checks/compare/prove_input.sby >$$folder/prove.sby \
	&& printf '%s\n' $$files >>$$folder/prove.sby \
	&& start=$$(date +%s) \
	&& { (cd $$folder && timeout -k 30 $$(( $(INPUT_PROVE_TIMEOUT) + 60 )) sby -f prove.sby >run.log 2>&1); \
	proof_status=$$?; seconds=$$(( $$(date +%s) - start )); \
	result=$$(cut -d ' ' -f 1 $$folder/prove/status 2>/dev/null); \
	if [ $$proof_status = 0 ] && [ "$$result" = PASS ] && grep -q 'successful proof by k-induction' $$folder/run.log; then \
		proof_verdict=PROVED; echo "PROVED $(1) at depth $(3) in $$seconds s: basecase and induction passed"; \
	elif [ $$proof_status = 124 ] || [ "$$result" = TIMEOUT ]; then \
		proof_verdict=UNDECIDED; echo "UNDECIDED $(1): no answer after $$seconds s"; \
	elif [ "$$result" = UNKNOWN ]; then \
		proof_verdict=UNDECIDED; engines=$$(grep 'summary: .* returned' $$folder/run.log | sed 's/.* returned //' | paste -sd ';'); \
		echo "UNDECIDED $(1) at depth $(3) after $$seconds s: $${engines//;/, }"; \
		grep -m 4 'failed assertion' $$folder/run.log | sed 's/.*summary: */     /'; \
	elif [ "$$result" = FAIL ]; then \
		proof_verdict=FAILED; failed=$$(grep -m 1 'failed assertion' $$folder/run.log | sed 's/.*summary: *//'); \
		echo "FAILED $(1) at depth $(3) after $$seconds s: $$failed"; \
	else \
		tail -n 20 $$folder/run.log; echo "FAIL $(1): the proof did not run"; \
	fi; }; [ $$proof_verdict = PROVED ]

prove-input-stage:
	@test -f $(INPUT_COMPARE_REFERENCE)/vnle_input_stage_r31.v || { echo "FAIL no reference in $(INPUT_COMPARE_REFERENCE)"; exit 1; }
	@echo "vnle_input_stage against 3.1 from equal starts, scan_en at 0"
	@$(call input_prove_run,input-stage,$(filter %/vnle_input_stage.v,$(INPUT_COMPARE_RTL)),$(INPUT_PROVE_DEPTH)); \
	if [ $$proof_verdict = PROVED ]; then echo "PASS vnle_input_stage equal to 3.1's at every output and edge"; \
	else echo "FAIL vnle_input_stage against 3.1 not proved ($$proof_verdict)"; exit 1; fi

# planted proofs as name:fault (none for the unchanged RTL):depth:verdict expected
INPUT_PROVE_FAULTS := top-unmasked:top-unmasked:$(INPUT_PROVE_DEPTH):FAILED \
	square-gate-open:square-gate-open:$(INPUT_PROVE_DEPTH):FAILED unchanged-depth-1:none:1:UNDECIDED

prove-input-stage-negative:
	@test -f $(INPUT_COMPARE_REFERENCE)/vnle_input_stage_r31.v || { echo "FAIL no reference in $(INPUT_COMPARE_REFERENCE)"; exit 1; }
	@echo "vnle_input_stage: $(words $(INPUT_PROVE_FAULTS)) proofs that must not pass"
	@status=0; for case in $(INPUT_PROVE_FAULTS); do \
		IFS=: read -r case_name fault depth expected <<<"$$case"; \
		planted=$(filter %/vnle_input_stage.v,$(INPUT_COMPARE_RTL)); \
		if [ $$fault != none ]; then \
			planted=$(INPUT_PROVE_OUT)/planted/$$fault/vnle_input_stage.v; \
			python3 checks/compare/plant_input.py --fault $$fault --output $$planted \
				$(filter %/vnle_input_stage.v,$(INPUT_COMPARE_RTL)) >/dev/null || { status=1; continue; }; \
		fi; \
		$(call input_prove_run,$$case_name,$$planted,$$depth); \
		if [ $$proof_verdict = $$expected ]; then echo "as expected: $$case_name $$proof_verdict"; \
		else echo "FAIL $$case_name: $$proof_verdict where $$expected was expected"; status=1; fi; \
	done; exit $$status
