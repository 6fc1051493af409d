Release 1.0 sign-off
====================

``make signoff-clean CLEAN_COMMIT=1c37c24`` ran ``make signoff`` on the
release commit in a fresh clone beside the working checkout, with an empty
``build/``. It ended with exit status 0 in 35 minutes on four threads per
tool: SIGNOFF PASS at both levels with the lock compared, and every check of
the project's own passing, the load test of the hand-off set and its failure
demonstration among them.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vnle_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vnle_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS scan shift: 36 chains, 1614 shifts at 5.0 ns
    PASS four-state reset: 812 cycles, no unknown control output
    22 passed, 0 failed
    handoff-check fails on each planted fault of the bad set
    workload power: 139.3 mW, top cells 38.8 mW, SRAMs 32.8 mW with 2 mW each estimated, 8 tiles 67.8 mW

The hand-off manifest now names the sign-off run of each level::

    commit   1c37c247210074839426c05aab3c82a2b0351ee8 (working tree clean)
    level      final layout          sign-off run               verdict  run date              GDS signed off
    vnle_top   2026-12-25 10:32 UTC  build/signoff/vnle_top     PASS     2026-12-25 10:55 UTC  yes
    vnle_tile  2026-12-25 10:29 UTC  build/signoff/vnle_tile    PASS     2026-12-25 10:37 UTC  yes

Hand-off set timed alone
------------------------

The load test read the hand-off set in fresh timer sessions and timed each
level in ``func`` from its files alone, beside the sign-off run (ps):

========= ====== ============ =============== ========== ==============
Level     Corner Setup, set   Setup, sign-off Hold, set  Hold, sign-off
========= ====== ============ =============== ========== ==============
vnle_top  SS     +36.19       +37.02          +22.68     +25.22
vnle_top  FF     +156.81      +152.22         +7.60      +7.39
vnle_tile SS     +30.65       +36.22          +27.32     +26.89
vnle_tile FF     +284.41      +283.68         +8.38      +8.83
========= ====== ============ =============== ========== ==============

The set's timer reads the flow's SPEF, and the top with the tiles' Liberty
views. Its figures lie within 6 ps of sign-off's, and none is negative.

Figures
-------

========================================= ===================================
Figure                                    r13
========================================= ===================================
Tile setup at SS / hold at FF, sign-off   +36.2 ps / +8.8 ps
Top setup at SS / hold at FF, sign-off    +37.0 ps / +7.4 ps
Flat timing, func, SS / FF                +30.65 ps / +7.55 ps
``en`` into u_tile_a3 / u_tile_b3         196.7 / 149.9 ps of 450 ps
Worst clock-pin slew at SS                44.2 ps tile, 51.3 ps top
Static drop of both levels, sign-off      1.19% VDD, 1.53% VSS
Flow's drop under the workload, top       0.95% VDD, 1.30% VSS
Power at TT under the workload            137.8 mW, sign-off
Cells                                     158,828 (51,116 + 8 x 13,464)
========================================= ===================================

The layouts and sign-off figures equal those of r10 to r12.
