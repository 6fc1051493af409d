Release 3.2 signed off PASS on the locked REVISION 4 testbench
==============================================================

The locked testbench now expects INFO 0x48 (REVISION 4), as release 3.2
reads, and the four AXI4-Lite expectation files with INFO reads are locked
at 3.2's content. Commit ``5895cd2`` takes the bench in (``signoff lock``:
75 of 75 locked files equal), removes the twelve rows of
``signoff/pending`` that the old constant had caused, removes ``make
bench-info`` from ``make ci`` and ``make signoff``, and names the design
files in the sign-off configurations directly again. Its RTL, constraints,
layout scripts and design files are those of ``02de505`` (r48).

Before the release run, ``signoff run ... --only lock,design,bench
--record`` at each level renewed the bench's figures in runs/signoff.csv,
which gained ``bench_loop_cycles`` = 12 at both levels; the other bench
figures were unchanged. Coverage, mutants and the gate-level runs record no
figure.

``make signoff-clean CLEAN_COMMIT=5895cd2`` then built both levels from a
fresh clone with an empty build folder and ran the whole ``make signoff``
(four threads a tool session). It took 45 min 19 s and exited 0.

Verdicts::

    SIGNOFF PASS vnle_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS vnle_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Excerpt of the top's run, the figures line wrapped::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  coverage     3 of 3 items passed, 53 s
    PASS  bench        16 of 16 items passed, 53 s
    PASS  gatesim      24 of 24 items passed, 246 s
    PASS  mutants      2 of 2 items passed, 272 s
    PASS  slack        42 of 42 items passed, 556 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_symbols_per_cycle=8 bench_latency_cycles=14 bench_loop_cycles=12 synth_cells=32781
      die_area_um2=79851 core_area_um2=79635 cell_area_um2=6184.5 wire_length_um=5.5776e+05 power_mw=139.28
      period_ns=0.8 setup_slack_ns=0.030258 hold_slack_ns=0.006911 timed_endpoints=25340 exceptions=8
      excepted_endpoints=88 max_delays_ns=0.8

=============================== ============ ============
Figure                          Tile         Top
=============================== ============ ============
Setup at SS                     +38.19 ps    +30.26 ps
Hold at FF                      +7.72 ps     +6.91 ps
Power at TT, workload           8.207 mW     139.28 mW
Placed cells / cell area        13,429 /     44,179 /
                                1,950.5 um2  6,184.5 um2
Coverage, lines / branches      136 / 21     382 / 140
Mutants, all / control          30/30, 19/20 30/30, 20/20
Gate-level runs                 24 of 24     24 of 24
Loop / latency (cycles)         12 / 14      12 / 14
=============================== ============ ============

The tile's survivor in the control draw is mutant 100 (a coefficient term's
gate enable stuck at 1), as in 3.1. Every check of the project's own in
``make signoff`` passed, the same list as in r48 with ``bench-info`` gone:
among them the proofs of the tile against 3.0's at ``K`` = 4 to 8 with the
planted negative, the input-stage comparison and proof with their planted
faults, the comparison with 3.1's interface and its ten planted faults, the
final top netlist proved equivalent to the RTL by the equivalence checker,
scan shift through all 36 chains and the port table with its negative.

Sign-off's own ``rtl`` check of the top passes with the note that 625 of
its 17,665 compare points rest on 20,000 random cycles rather than a proof
(coefficient-engine deltas among them); the project's equivalence check of
the final top netlist is a full proof.

Seed draws
----------

Beside the release run, the mutant draws of seeds 2 and 3 ran at both
levels on the same commit and locked bench (``signoff run
signoff/NAME.toml --only mutants --seed S -j 4 --out build/c34/seedS-LEVEL``):

========= ================== ==================
Seed      ``vnle_top``       ``vnle_tile``
========= ================== ==================
2         30 of 30, 20 of 20 29 of 30, 19 of 20
3         29 of 30, 20 of 20 30 of 30, 19 of 20
========= ================== ==================

The survivors are 3.1's: in the tile mutant 5 (one bit of a term's compare
stuck at 0) and mutants 97 and 117 (a term's gate enable stuck at 1), at
the top mutant 18 (the 32x46 SRAM's write clock inverted at its pin, seed
3). ``make compare-tile`` catches the tile's; the SRAM's stays unobservable
in zero-delay RTL runs (doc/test_plan.rst, "Limits of the plan").

Files
-----

The clone of r48 was not kept, so the clean build was compared file by
file with the working checkout's layouts of the same scripts, which r48
found byte-equal to r47's. Byte-equal: the synthesized netlists, every DEF
from floorplan to final, the final databases and netlists, the tile's SPEFs,
the LEFs and the six Liberty views of both levels, and in the hand-off set
every file but the two below and the manifest. The top's routed, repaired
and final SPEFs differ in their date line alone. Both GDS files have the
same records apart from their 136 and 327 date records (an own comparison
of the record stream, not committed). The hand-off manifest names commit
``5895cd2`` and both verdicts PASS.

Nothing in this run was left out, waived or listed as pending.
