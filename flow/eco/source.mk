# patched copies of the top's RTL, for synthesis of the change
ECO_VERILOG_FILES = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(TOP_VERILOG_FILES))

# the copy, its patches and the vectors of release 2.1 that the patched generator must write again
ECO_SOURCE_INPUTS = $(sort $(wildcard rtl/*.v tb/*.sv model/*.py model/*.rst tests/xprop/*.sv tests/cases/*/*.hex)) \
	$(ECO_PATCHES)
ECO_RELEASED_RUNS = $(notdir $(wildcard tests/cases/*))

.PHONY: eco-source

# patched copy of the sources, with the vectors of every run written by the patched generator
eco-source: $(ECO_SOURCE)/patched

$(ECO_HASH)/source: FORCE
	@flow/stage_hash.sh $@ 'PATCHES=$(ECO_PATCHES)' $(ECO_SOURCE_INPUTS)

# A patch must apply exactly, with no fuzz and no hunk rejected, and the runs of release 2.1 must come out as
# committed, which shows that the patched model leaves 2.1's behaviour as it was.
$(ECO_SOURCE)/patched: $(ECO_HASH)/source
	@echo "$(ECO_NAME): patched sources and vectors"
	@test -n '$(ECO_SOURCE)'
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)/tests
	@cp -r rtl tb model $(ECO_SOURCE)/
	@cp -r tests/xprop $(ECO_SOURCE)/tests/
	@for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_SOURCE) -p1 --forward --fuzz=0 --batch --no-backup-if-mismatch --quiet <$$patch \
			|| { echo "$(ECO_NAME): $$patch does not apply"; exit 1; }; done
	@python3 $(ECO_SOURCE)/model/gen_cases.py --out $(ECO_SOURCE)/tests/cases >$(ECO_SOURCE)/gen_cases.log 2>&1 \
		|| { tail -n 30 $(ECO_SOURCE)/gen_cases.log; exit 1; }
	@tail -n 1 $(ECO_SOURCE)/gen_cases.log
	@for run in $(ECO_RELEASED_RUNS); do \
		diff -rq tests/cases/$$run $(ECO_SOURCE)/tests/cases/$$run \
			|| { echo "$(ECO_NAME): the vectors of $$run differ from release 2.1's"; exit 1; }; done
	@echo "$(ECO_NAME): $(words $(ECO_RELEASED_RUNS)) runs of release 2.1 written as committed"
	@touch $@

$(ECO_VERILOG_FILES) $(ECO_SOURCE)/tb/vnle_tb.sv: $(ECO_SOURCE)/patched
