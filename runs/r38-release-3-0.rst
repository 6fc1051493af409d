Release 3.0
===========

``make signoff-clean CLEAN_COMMIT=276a5f6`` cloned the commit beside the
working checkout, into an empty build folder, and ran ``make signoff`` there
(34 min 8 s, four threads per tool, at most 20.7 GB). It built the tile and
the top from their sources through GDS, views and the hand-off set, signed
both off with the locked limits compared, and ran every check of the
project's own. The top's layout equals the candidate's of r36, so the
figures are the ones recorded there, and the record check passed at both
levels.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vnle_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=31848 ... cell_area_um2=6255.7 wire_length_um=5.6931e+05 power_mw=146.37 period_ns=0.8 setup_slack_ns=0.035236 hold_slack_ns=0.005772
    SIGNOFF PASS vnle_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    func   ss     setup     28.70  ...  inside_tiles 30.66  inside_top 28.70  from_ports 43.13  to_ports 59.18 PASS
    func   ff     hold       8.07  ...  inside_tiles  8.07  inside_top  8.12  from_ports  8.78  to_ports 30.98 PASS
    PASS scan shift: 36 chains, 1616 shifts at 5.0 ns
    4 STATUS reads known and zero and 4 CONTROL reads known and 0x1 after reset
    PASS total cell count: 44,192 at the top and 8 x 13,070 in the tiles, 148,752 in all, 63% of the planned 235,000
    PASS IR drop on VDD: 0.904% at the top and 0.310% in a tile, 1.215% (limit 3%)
    PASS IR drop on VSS: 1.313% at the top and 0.325% in a tile, 1.638% (limit 3%)
    PASS clock-pin slew of vnle_top, mode func, corner ss: worst 53.6 ps at aclk_delay62128/A on aclk (limit 60)
    PASS spares of vnle_tile
    PASS spares of vnle_top
    equiv-top-final: proved equivalent, exit 0 (final top netlist against the RTL, no register named)
    PASS the interface of the set equals that of 2.2, with 8 CHANGED lines
    handoff-compare-2.2 fails on each planted fault and lists each planted change
    PASS the interface of the set equals that of 1.1, with 6 CHANGED lines and 4 items unchecked for want of an entry in the digest

Every own check passed: the floorplan and scan targets, scan shift of both
levels through every chain (the top's chain 0 with 1,551 flops, inverted),
the four-state reset with CONTROL read after each reset, flat timing and
its planted cases, the targets and theirs (the PHASE_OFF reset fault among
them), the spare cells with every spare tied, the revision pairs at
0 0 1 0 and their planted cases, the drop, the equivalence of the final top
netlist with the RTL with no register named by hand, the hand-off load test
and its planted set, and both interface comparisons with their planted
cases.

The tile was built from scratch in the clone and came out as in 2.1 and 2.2:
the comparison with 2.2's digest found its final DEF (sha256
``a9d84afc…``), its GDS content (``01c5806f…``) and all eight views equal.
Against 2.2 it lists chain 0 (1,550 to 1,551 flops, inverted), the flop
order of chains 0 to 3, 7,673 Liberty table maxima of the top and 906 lines
of each of the top's written constraints, where the reference pins of the
port budgets moved with the new placement. The comparison with 1.1's digest
lists what 2.2 listed and chain 0, and names the four items that 1.1's
digest holds no entry for (the whole top LEF, the flop order, the written
constraints and the tile views), which the comparison with 2.2 judges.

The 728 top spares with their tie cells and the eight revision cells stand
in 3.0's final DEF exactly where 2.1's final DEF (the rebuild r37) places
them, master, place and orientation alike.

The worst hold at sign-off, +5.8 ps at FF, is on ``clk`` to ``aclk`` read
data of the register file into the AXI4-Lite slave, 0.8 ps over the goal.
No check was skipped; the sign-off command's antenna, frozen, rebuilt and
faults checks had nothing to judge, as in 2.1. The top's global route that
detailed routing starts from has one edge one track over the router's
adjusted capacity, with free tracks, as in r36; detailed routing was clean.
