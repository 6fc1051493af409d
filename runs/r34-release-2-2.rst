Release 2.2
===========

``make signoff-clean CLEAN_COMMIT=05484f2`` cloned the commit beside the
working checkout, into an empty build folder, and ran ``make signoff`` there
(52 min 58 s, four threads per tool). It built the tile and release 2.1's
top from their sources, then release 2.2 from its patches and 2.1's routed
top, signed off the tile, 2.1's top and 2.2's top with the locked limits
compared, and ran every check of the project's own on both tops. The
layouts equal those of r31 (2.1) and of r33's candidate (2.2), so the
figures are theirs.

::

    SIGNOFF PASS vnle_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS vnle_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  frozen       5 of 5 items passed, 293 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=22 ... power_mw=144.59 setup_slack_ns=0.027531 hold_slack_ns=0.006901
    SIGNOFF PASS vnle_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
    func   ss     setup     29.04  ...  PASS    (2.2's top, flat)
    func   ff     hold       8.06  ...  PASS
    PASS IR drop on VDD: 1.225% at the top and 0.310% in a tile, 1.536% (limit 3%)
    PASS clock-pin slew of vnle_top, mode func, corner ss: worst 53.1 ps at clkbuf_3_3__f__05520_/A on clk (limit 60)
    PASS spares in use of vnle_top ... PASS spares of vnle_top
    PASS scan chains as released: 36 chains with the length, inversion and end flops of those of build/vnle_top/6_final.v, 188 excluded
    equiv-eco: proved equivalent, exit 0 (2.2's top netlist against the patched RTL)
    PASS the interface of 2.2 equals that of 1.1, with 4 CHANGED lines
    PASS top LEF as in 2.1: 6075 lines apart from comments
    CHANGED Liberty table maxima moved from 2.1 to 2.2: 2758 (ss 960, tt 909, ff 889)

Every own check passed: the floorplan and scan targets, scan shift and
four-state reset of both levels, flat timing of 2.1's and 2.2's tops with
15 ps and 5 ps kept and its planted failure, the targets of both tops, the
spares of 2.1's levels and of 2.2's top with their planted cases, the drop of
both tops, the equivalence of each top's final netlist with its RTL, the
edit's refusal of ``cr_phase_err_a``'s gated leaf, the load test of both
hand-off sets with its planted faults, and the comparison of both sets with
release 1.1's interface and of 2.2's with 2.1's, with its planted faults.

The interface of 2.2's set equals 2.1's in the top LEF, the netlist ports,
the Liberty arcs and every tile view. The top's Liberty tables moved in
2,758 maxima by well under a picosecond (the largest on ``cr_phase_err_b``'s
clock-to-output, 0.24 ps at SS), and its written constraints equal 2.1's
apart from comments.

The first release run of the same change, on ``88fc526``, failed one own
check: the load test read each file of 2.2's set as missing from its
manifest, which gives each file's release in a fourth column that the test
skipped. The reader was mended in ``05484f2``; every other verdict of that
run was as above.

The release notes (doc/release_notes.rst) give the figures against 2.1.

After the run, ``make gds-base-eco`` (checks/gds_base.py, added to ``make
signoff`` later) compared the two tops' GDS in the run's clone: all
1,180,445 cell placements equal, shapes changed on M2 to M6 alone (102, 127,
87, 81 and 15 shapes), 170 via instances more. Its planted cases, a cell
moved by one site and an added M1 shape, fail for their reasons.
