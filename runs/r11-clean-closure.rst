Sign-off of the closure from a clean checkout
=============================================

``make signoff-clean CLEAN_COMMIT=e96fe7c`` cloned commit ``e96fe7c`` into a
fresh folder beside the working checkout, with an empty ``build/``, and ran
``make signoff`` there. It synthesized, placed, routed and finished both
levels, wrote the hand-off set, ran the whole sign-off at each level, and then
every check of the project's own. It ended with exit status 0 in 45 minutes
on four threads per tool. The lock check ran in this run and passed at both
levels.

::

    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PASS vnle_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vnle_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS scan shift: 4 chains, 486 shifts at 5.0 ns
    PASS scan shift: 36 chains, 1614 shifts at 5.0 ns
    PASS four-state reset: 812 cycles, no unknown control output
    PASS IR drop on VDD: 0.862% at the top and 0.331% in a tile, 1.192% (limit 3%)
    PASS IR drop on VSS: 1.214% at the top and 0.319% in a tile, 1.533% (limit 3%)
    PASS clock-pin slew of vnle_top, mode func, corner ss: worst 51.3 ps at clkbuf_leaf_8__05514_/A on clk (limit 60)
    22 passed, 0 failed
    flat timing fails on spef: loaded drivers without parasitics
    flat timing fails on budget: over its 100 ps
    the floorplan check fails on build/checks/negative/vnle_tile.clk_south.def: FAIL signal pins on the north edge
    handoff-check fails on each planted fault of the bad set

Every figure of the sign-off runs equals that of r10, and the record check
compared each with runs/signoff.csv. Flat timing passed with the figures of
r10 (func +30.65 ps setup at SS, +7.55 ps hold at FF). The hand-off load test
timed the top from the hand-off files at +36.19 ps setup at SS and +7.60 ps
hold at FF, beside the sign-off run's +37.02 and +7.39 ps.

===================================== =============================
Figure                                r11
===================================== =============================
Tile setup / hold, sign-off           +36.2 / +8.8 ps
Top setup / hold, sign-off            +37.0 / +7.4 ps
Flat timing, func, SS / FF            +30.65 / +7.55 ps
Static drop of both levels            1.19% VDD, 1.53% VSS
Worst clock-pin slew at SS            44.2 ps tile, 51.3 ps top
Cells                                 158,828 (51,116 + 8 x 13,464)
Power at TT, workload                 137.8 mW
Mutants caught, tile / top            30 of 30, 11 of 11 / 30 of 30, 20 of 20
===================================== =============================
