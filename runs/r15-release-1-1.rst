Release 1.1 sign-off
====================

``make signoff-clean CLEAN_COMMIT=8e0425c`` ran ``make signoff`` on the
release commit in a fresh clone beside the working checkout, with an empty
``build/``. It rebuilt the tile, the top of release 1.0 and the saturation
status change on that top, and ended with exit status 0 in 50 minutes on four
threads per tool: SIGNOFF PASS at the tile, at the 1.0 top and at the change,
with the lock compared at each, and every check of the project's own passing,
on the changed layout too.

::

    SIGNOFF PASS vnle_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS vnle_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 243 s
            note: clock_tree: frozen.except allows 4 changes
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vnle_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
    Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 12
    PASS scan shift: 36 chains, 1616 shifts at 5.0 ns
    4 STATUS reads known and zero after reset
    PASS four-state reset: 859 cycles, no unknown control output
    PASS every worst slack within 5.0 ps of the start or better
    22 passed, 0 failed
    changed: scan chain 1: 1550 flops, not inverted in 1.0, 1552 flops, not inverted in 1.1
    changed: scan chain 2: 1550 flops, not inverted in 1.0, 1552 flops, not inverted in 1.1
    changed: read of 0x0C: unmapped (SLVERR) in 1.0, status of carrier a in 1.1
    changed: write of 0x0C: unmapped (SLVERR) in 1.0, status of carrier a in 1.1
    changed: read of 0x8C: unmapped (SLVERR) in 1.0, status of carrier b in 1.1
    changed: write of 0x8C: unmapped (SLVERR) in 1.0, status of carrier b in 1.1
    PASS the signal pins and netlist ports of 1.1 equal those of 1.0
    workload power: 140.1 mW, top cells 39.6 mW, SRAMs 32.8 mW with 2 mW each estimated, 8 tiles 67.8 mW

The own checks of the changed top were the equivalence of its netlist with
the patched RTL, the scan shift simulation, the four-state reset simulation of
the patched RTL, flat timing and its comparison with 1.0, the targets check,
the flow's drop under the workload, the load test of the hand-off set and the
comparison of the 1.0 and 1.1 interfaces. Each new check also failed once on
its planted bad input in the same run (the margin comparison on a func hold
cut by 6 ps, the interface comparison on a moved pin and a renamed port).
The checks of the tile and of the 1.0 top ran as in release 1.0 and passed.

The hand-off manifest names the change's sign-off run::

    commit   8e0425c3fd0c24c3620cfe06684f03728613b708 (working tree clean)
    level      final layout          sign-off run               verdict  run date              GDS signed off
    vnle_top   2026-12-25 15:00 UTC  build/signoff/vnle_top-eco PASS     2026-12-25 15:38 UTC  yes
    vnle_tile  2026-12-25 14:56 UTC  build/signoff/vnle_tile    PASS     2026-12-25 15:05 UTC  yes

A first clean run, of 069f0a6, signed off the tile and the 1.0 top, but the
change's sign-off found neither its patched sources nor their synthesis,
because ``make eco`` did not make them, and failed every check that reads
them (design, bench, equiv, rtl, power, ir and others). The checks of the
layout, the routing and timing passed. 8e0425c makes both part of ``make
eco``.

Figures
-------

Release 1.0 is the same run's sign-off of the 1.0 top, which equals r13.

========================================= =================== ===================
Figure                                    Release 1.0         Release 1.1
========================================= =================== ===================
Top setup at SS / hold at FF, sign-off    +37.02 / +7.39 ps   +37.04 / +7.36 ps
Tile setup at SS / hold at FF, sign-off   +36.22 / +8.83 ps   the same tile
Flat timing, func, SS / FF                +30.65 / +7.55 ps   +30.65 / +7.54 ps
Flat timing, shift, SS / FF               +861.00 / +7.58 ps  +861.00 / +7.56 ps
``en`` into u_tile_a3 / u_tile_b3         196.7 / 149.9 ps    197.3 / 150.4 ps
Worst clock-pin slew at SS, top           51.3 ps             51.4 ps
Placed cells at the top                   51,116              52,744
Cells in all                              158,828             160,456
Cell area at the top                      6,823.5 um2         7,000.0 um2
Cells added / removed / moved / resized   -                   1,628 / 0 / 0 / 0
Nets rerouted                             -                   3,186
Wire length at the top                    581,338 um          600,298 um
Power at TT, workload, sign-off           137.8 mW            138.5 mW
Power at TT, workload, flow               139.3 mW            140.1 mW
Static drop, top alone, sign-off          0.86% VDD, 1.21%    0.86% VDD, 1.21%
                                          VSS                 VSS
Static drop, both levels added            1.19% VDD, 1.53%    1.19% VDD, 1.53%
                                          VSS                 VSS
Scan chains 1 and 2                       1,550, not inverted 1,552, not inverted
Mutants caught, top                       30 of 30, 20 of 20  30 of 30, 20 of 20
========================================= =================== ===================

Hand-off set timed alone, in func, against sign-off (ps):

========= ====== ============ =============== ========== ==============
Level     Corner Setup, set   Setup, sign-off Hold, set  Hold, sign-off
========= ====== ============ =============== ========== ==============
vnle_top  SS     +35.78       +37.04          +22.68     +25.19
vnle_top  FF     +152.16      +151.99         +7.56      +7.36
vnle_tile SS     +30.65       +36.22          +27.32     +26.89
vnle_tile FF     +284.41      +283.68         +8.38      +8.83
========= ====== ============ =============== ========== ==============

The goals of the change all held: 1,628 cells added (at most 1,700), none
removed, moved or resized, 3,186 nets rerouted (at most 4,500), and setup and
hold within 5 ps of 1.0 at the top and in flat timing. Of the rerouted nets,
1,340 had new pins and 1,628 were new, and the router took 218 more beside
them, which its incremental global route moved off the edges that the new
wiring overflowed (r14).

Not checked here: the power and drop figures rest on the SRAMs' typical-only
views and are estimates, as in release 1.0. The incremental global route of
the edit keeps one edge one track over its adjusted capacity (r14).

Later commits share the final-layout recipes between the two tops and let the
change's final stage run the released top's finish script. Rebuilt after them,
the change's edit, final DEF, SPEF and netlist are byte-identical to those of
this run, so its figures stand for them.
