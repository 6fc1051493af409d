SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

TOOL_THREADS ?= 4
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>/dev/null) $(shell $(PNR) --version 2>/dev/null) $(shell $(EQUIV) --version 2>/dev/null)

# synthesis effort by design
# At 800 ps the default effort mapped the tile 37 um2 over its outline's budget, and the high effort, which also
# builds at the default and keeps the better, maps it inside (runs/r22).
SYNTH_EFFORT_vnle_tile := high
SYNTH_EFFORT_vnle_top := medium

# synthesis: top, file list, parameters, constraints, netlist, reports folder, libraries, LEF, cells not to use, log
# A constraint that synthesis cannot apply is only a warning there (SDC-002), so the run fails on it here.
synth_run = $(SYNTH) tools/synth.tcl top=$(strip $(1)) files=$(strip $(2)) parameters='$(strip $(3))' sdc=$(strip $(4)) sdc_dir=$(SDC_HELPER_DIR) \
	netlist=$(strip $(5)) reports=$(strip $(6)) libs='$(strip $(7))' lefs='$(strip $(8))' dont_use='$(strip $(9))' \
	effort=$(or $(SYNTH_EFFORT_$(strip $(1))),medium) threads=$(TOOL_THREADS) >$(strip $(10)) 2>&1 \
	&& ! grep 'SDC-002' $(strip $(10))

# place and route session: script, log
pnr_run = $(PNR) -threads $(TOOL_THREADS) -no_splash -exit $(strip $(1)) >$(strip $(2)) 2>&1

# equivalence against the RTL: top, file list, parameters, netlist, stages folder, work folder, libraries, log,
# clock ports (clk if none), registers held by cells of other names (CELL=RTL_NAME ...)
equiv_run = tools/equiv.sh top=$(strip $(1)) files=$(strip $(2)) parameters='$(strip $(3))' netlist=$(strip $(4)) stages=$(strip $(5)) work=$(strip $(6)) \
	libs='$(strip $(7))' threads=$(TOOL_THREADS) $(if $(strip $(9)),clocks='$(strip $(9))') \
	$(if $(strip $(10)),registers='$(strip $(10))') >$(strip $(8)) 2>&1

# simulation: file list, top, seed, log
sim_run = $(SIM) sim --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS) -f $(strip $(1)) --top $(strip $(2)) --seed $(strip $(3)) >$(strip $(4)) 2>&1

# simulation writing the switching activity under a scope: file list, top, seed, plusargs, activity file, scope,
# start in ps, log
# The start is counted in ticks of the finest time precision in the sources, which is 1 ps for the testbench and
# the cell models.
sim_activity_run = $(SIM) sim --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS) -f $(strip $(1)) --top $(strip $(2)) \
	--seed $(strip $(3)) $(strip $(4)) --activity $(strip $(5)) --activity-scope $(strip $(6)) --activity-from $(strip $(7)) \
	>$(strip $(8)) 2>&1
