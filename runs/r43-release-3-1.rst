Release 3.1
===========

``make signoff-clean CLEAN_COMMIT=1d10ccf`` cloned the repository beside the
working checkout, checked out ``1d10ccf`` and ran ``make signoff`` there
with an empty build folder, four threads per tool. It built both levels from
their sources to GDS, views and the hand-off set, signed off both levels
and ran every check of the project's own, in 32 min 32 s with exit status
0::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vnle_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vnle_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    func   ss     setup     19.46  ...  inside_tiles 30.45  inside_top 29.78  from_ports 19.46  to_ports 47.36 PASS
    func   ff     hold       8.11  ...  inside_tiles  8.18  inside_top  8.11  from_ports  8.55  to_ports 32.93 PASS
    flat timing fails on coefficients: over their 100 ps budget
    PASS the interface of the set equals that of 3.0, with 82 CHANGED lines
    handoff-compare-3.0 fails on each planted fault and lists each planted change
    PASS 36 chains traced, lengths 73 to 1552
    PASS four-state reset: 899 cycles, no unknown control output
    xprop fails on build/checks/negative/xprop-one-forced-edge.log: clock gate enables unknown
    PASS 14 runs: the 13 differing lines are all INFO reads' expected data
    PASS total cell count: 44,712 at the top and 8 x 13,429 in the tiles, 152,144 in all, 65% of the planned 235,000
    PASS IR drop on VDD: 0.995% at the top and 0.260% in a tile, 1.255% (limit 3%)
    power, 6_final against sign-off: 8.3292 mW, sign-off 8.2070 mW, offset +1.49%, within 2%
    cell classes: 55937 cells in 25 classes, 8.2070 mW against the sign-off figure 8.2070 mW, ...
    PROVED second in 4 s: Of those cells 200 are proven and 0 are unproven.
    PROVED tile in 6 s: Of those cells 2595 are proven and 0 are unproven.
    PASS vnle_tile equal to 3.0's at every port and kept register

The equivalence of the final top netlist with the RTL was proved (exit 0,
no register named by hand), and every planted case of the own checks
failed as it must.

The figures equal those recorded on the candidate in r42 (tile 8.207 mW,
setup +38.2 / hold +7.7 ps; top 141.01 mW, setup +15.9 / hold +6.7 ps).
The final DEF, netlist and Liberty views of both levels are byte for byte
those of the working checkout's candidate build, and both GDS files carry
the same content checksum (they differ in their dates alone).

CI (.ci/run, ``make ci``) passed at ``1d10ccf`` from a fresh clone with an
empty HOME in 5 min 58 s, the side-by-side comparison with 3.0's tile, its
planted faults and the induction proof among its steps.
