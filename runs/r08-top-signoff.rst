Top sign-off after the grid and pin fixes
=========================================

The whole sign-off run of the top after the fixes of r07, with the tile
signed off again on its new pins, gave SIGNOFF PASS in 16 minutes. The top's
static drop, now counting each tile at its own run's power, is 1.19% on VDD
and 1.21% on VSS, fed over the 37 M9 supply straps; with each tile's own
0.33% and 0.32% the two levels add to 1.52% and 1.53% against 3%. Setup is
+37.3 ps at SS and hold +5.2 ps at FF, with the tiles read through their
Liberty views. The project's flat timing of the assembled macro reads
+30.65 ps setup at SS and +5.72 ps hold at FF in ``func``, and +838.8 ps and
+5.72 ps in ``shift``.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  structure    7 of 7 items passed, 35 s
    PASS  bench        14 of 14 items passed, 53 s
    PASS  coverage     3 of 3 items passed, 53 s
    PASS  design       14 of 14 items passed, 55 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 94 s
    PASS  gatesim      20 of 20 items passed, 184 s
    PASS  placement    4 of 4 items passed, 185 s
    PASS  mutants      2 of 2 items passed, 207 s
    PASS  crossings    5 of 5 items passed, 216 s
    PASS  rtl          7 of 7 items passed, 348 s
    PASS  lvs          7 of 7 items passed, 382 s
    PASS  grid         7 of 7 items passed, 423 s
    PASS  power        4 of 4 items passed, 456 s
    PASS  electrical   13 of 13 items passed, 507 s
    PASS  parasitics   3 of 3 items passed, 509 s
    PASS  slack        42 of 42 items passed, 509 s
    PASS  corners      11 of 11 items passed, 509 s
    PASS  macros       15 of 15 items passed, 686 s
    PASS  drc          3 of 3 items passed, 716 s
    PASS  exceptions   3 of 3 items passed, 751 s
    PASS  clocks       16 of 16 items passed, 751 s
    PASS  constrained  19 of 19 items passed, 751 s
    PASS  sdc          21 of 21 items passed, 752 s
    PASS  ir           2 of 2 items passed, 822 s
    PASS  routing      6 of 6 items passed, 930 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_symbols_per_cycle=8 bench_latency_cycles=14 bench_loop_cycles=12 synth_cells=30366 die_area_um2=79851 core_area_um2=79635 cell_area_um2=6494.8 wire_length_um=5.7091e+05 power_mw=136.18 period_ns=0.889 setup_slack_ns=0.037325 hold_slack_ns=0.005197 timed_endpoints=25322 exceptions=8 excepted_endpoints=88 max_delays_ns=0.889
    SIGNOFF PASS vnle_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
