Release 1.2 sign-off
====================

This run signed off release 1.2 at commit ``fe83930``. Run r20 signs off the
same flow with the route stage's last global route mended, at ``dd5bcc8``,
and is the release run that the README and the release notes give.

``make signoff-clean CLEAN_COMMIT=fe83930`` ran ``make signoff`` on the
release commit in a fresh clone beside the working checkout, with an empty
``build/``. It rebuilt the tile and the top to GDS and the hand-off set, and
ended with exit status 0 in 24 minutes on four threads per tool: SIGNOFF PASS
at the tile and at the top, with the lock compared at each and every goal of
the top met, and every check of the project's own passing. The top's final
DEF is byte-identical to trial D of r18 in the working checkout, and the
tile's final DEF and GDS to release 1.1's.

::

    SIGNOFF PASS vnle_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... cell_area_um2=5620.9 wire_length_um=5.685e+05 power_mw=133.03 period_ns=0.889
             setup_slack_ns=0.034196 hold_slack_ns=0.006801 ...
    SIGNOFF PASS vnle_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS scan shift: 36 chains, 1616 shifts at 5.0 ns
    PASS four-state reset: 859 cycles, no unknown control output
    func   ss     setup     25.28 ... PASS
    func   ff     hold       8.08 ... PASS
    flat timing fails on required: under the 900 ps required
    PASS total cell count: 40,494 at the top and 8 x 13,464 in the tiles, 148,206 in all
    PASS IR drop on VDD: 0.997% at the top and 0.331% in a tile, 1.328% (limit 3%)
    PASS IR drop on VSS: 1.213% at the top and 0.319% in a tile, 1.533% (limit 3%)
    checks-targets fails on ...: ... FAIL top cell masters in its LEFs: no LEF gives BUF
    workload power: 134.5 mW, top cells 34.0 mW, SRAMs 32.8 mW with 2 mW each estimated, 8 tiles 67.8 mW
    PASS scan chains: 36 in the set, 36 in 1.1, with the same length and inversion
    PASS tile DEF sha256 776cc62f... as in 1.1
    PASS tile GDS content checksum 72bc9827... as in 1.1
    PASS the interface of the set equals that of 1.1

The goals are the change request's: at most 44,800 placed cells and
6,300 um2 at the top, at most 136.0 mW at TT under the workload, and at
least +15 ps setup and +5 ps hold. Flat timing holds +15 and +5 ps by its own
check, which failed on a planted bound of 900 ps in the same run. The
targets check failed on a top cell whose master no LEF gives, and the
interface comparison on each of its six planted differences, in the same
run. The hand-off set, timed alone, gives the top +25.28 ps setup at SS and
+8.08 ps hold at FF. The manifest::

    commit   fe839304ca323a73d954af5256371f56657751f0 (working tree clean)
    level      final layout          sign-off run               verdict  run date              GDS signed off
    vnle_top   2026-12-25 18:06 UTC  build/signoff/vnle_top     PASS     2026-12-25 18:24 UTC  yes
    vnle_tile  2026-12-25 18:04 UTC  build/signoff/vnle_tile    PASS     2026-12-25 18:10 UTC  yes

Figures
-------

========================================= =================== ===================
Figure                                    Release 1.1 (r15)   Release 1.2 (r19)
========================================= =================== ===================
Top's own placed cells                    52,744              40,494
Top's standard-cell area                  7,000.0 um2         5,620.9 um2
Power at TT under the workload, sign-off  138.5 mW            133.0 mW
Top's cells at TT, sign-off               38.3 mW             32.8 mW
Top setup at SS / hold at FF, sign-off    +37.0 / +7.4 ps     +34.2 / +6.8 ps
Flat timing, func, SS / FF                +30.65 / +7.54 ps   +25.28 / +8.08 ps
Static drop of both levels                1.19% / 1.53%       1.33% / 1.53%
Worst clock-pin slew, top, SS             51.4 ps             53.3 ps
Tile                                      r13                 equal to 1.1
========================================= =================== ===================

The top's cells at sign-off are the power figure less the macros (100.2 mW
of tiles and SRAMs). The drop rose on VDD at the top, from 0.86% to 1.00%,
at a clock buffer of the west column, and stays within the level's 1.5%.

Not run: the equivalence tool on the final top netlist outside sign-off's
own ``equiv`` check, and an antenna check (the kit has no antenna rules).
