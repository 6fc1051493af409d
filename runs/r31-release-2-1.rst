Release 2.1
===========

``make signoff-clean CLEAN_COMMIT=12c47f1`` cloned the commit beside the
working checkout, into an empty build folder, and ran ``make signoff`` there
(27 min 6 s, four threads per tool). It built both levels from their sources
through GDS, views and the hand-off set, signed both off with the locked
limits compared, and ran every check of the project's own. The layouts equal
the candidate's of r30, so the figures are r30's.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vnle_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=31729 ... cell_area_um2=5943.8 ... power_mw=144.58 period_ns=0.8 setup_slack_ns=0.026813 hold_slack_ns=0.006901
    SIGNOFF PASS vnle_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    func   ss     setup     29.46  ...  PASS
    func   ff     hold       8.06  ...  PASS
    PASS scan shift: 36 chains, 1616 shifts at 5.0 ns
    PASS total cell count: 42,148 at the top and 8 x 13,070 in the tiles, 146,708 in all, 62% of the planned 235,000
    PASS spares of vnle_tile
    PASS spares of vnle_top
    PASS the interface of the set equals that of 1.1, with 4 CHANGED lines
    equiv-top-final: proved equivalent, exit 0 (final top netlist against the RTL)

Every own check passed: the floorplan and scan targets, scan shift of both
levels, the four-state reset, flat timing and its planted case, the targets
and their planted cases, the spare cells and their 17 planted cases, the
drop, the equivalence of the final top netlist, the hand-off load test and
the interface comparison with their planted sets. The comparison lists as
changed what release 2.0 listed: the tile's DEF and GDS checksums, the
positions of 406 of its 415 pins (397 in 2.0), the SLVT implant layers under
its obstruction and 7,674 Liberty table maxima. The chains keep 1.1's
lengths and inversion.

The design's own cells and the spares are given apart in runs/r30 and the
README. No check was skipped; the sign-off command's antenna, frozen,
rebuilt and faults checks had nothing to judge, as in 2.0. The one global
route over capacity of r30 (after the top's first repair round on the
routes) is the same in this build.
