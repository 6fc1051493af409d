Sign-off from a clean checkout
==============================

``make signoff`` was run in a fresh clone of commit ``cbd8e9b`` with an empty
``build/``. It synthesized, placed, routed and finished both levels, wrote
the hand-off views, ran the whole sign-off at each level and then the
project's own checks. It ended with exit status 0 in 22 minutes on four
threads per tool:

::

    SIGNOFF PASS vnle_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS vnle_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    PASS scan shift: 4 chains, 486 shifts at 5.0 ns
    PASS scan shift: 36 chains, 1614 shifts at 5.0 ns
    PASS four-state reset: 812 cycles, no unknown control output
    PASS SLVT share of vnle_tile: 0 of 13464 cells, 0.0% (limit 32%)
    PASS SLVT share of vnle_top: 0 of 48409 cells, 0.0% (limit 32%)
    PASS IR drop on VDD: 1.193% at the top and 0.331% in a tile, 1.524% (limit 3%)
    PASS IR drop on VSS: 1.214% at the top and 0.319% in a tile, 1.533% (limit 3%)
    PASS channels between tiles: 11.610 to 11.610 um wide (limit 12), no cells
    PASS clock-pin slew of vnle_tile: worst 44.2 ps (limit 60)

The lock check reads N/A in a clone that has no locked folder beside it, and
the runs in the working checkout (r07, r08) passed it. Flat timing passed at SS
and FF in both modes. The scan, four-state and target checks each failed on
their bad inputs in ``checks-negative``. The flat timing script was seen to
fail once on a tile SPEF with a net removed, on a missing netlist and on a
period cut to 700 ps, and the floorplan check on a DEF with one pin moved to
the south edge (r02). Those two demonstrations were run on their own and are
not part of ``make signoff``. The layouts came out the same as those of r07
and r08. The record check compared every sign-off figure with
runs/signoff.csv and passed.
