Spare cells: trials and the candidate of release 2.1
====================================================

Release 2.1 places spare clusters in both levels and adds the revision cells
to the top, so the tile's layout and views, the top's netlist and the top's
placement change at once. Each trial was therefore taken through routing and
flat timing at SS and FF before it was judged, in folders of its own
(``TILE_BUILD``, ``TOP_BUILD`` and ``TOP_TILE_VIEWS`` on the make command
line), with the flow as committed at each step. The goals of both levels were
written into their configurations after trial t1's floorplan had given the
grid's count, and before the first sign-off run.

Trial t1 placed the clusters at the plan's first reaches, 12 um in the tile
and 30 um at the top, before the reach was measured, and ran the top with
release 2.0's RTL, without revision cells. It showed that the grid places and
that the spares cost no timing: the tile kept +39.1 ps and +7.05 ps at
sign-off (``--only slack,electrical,clocks,structure``), and the sign-off
command's ``structure``, ``equiv``, ``crossings``, ``clocks``, ``constrained``
and ``rtl`` passed on release 2.0's tile with a cluster of spares added,
including an unclocked spare flop. Its top grid had 46 clusters.

The measured delay per micron (``make reach-tile``, ``make reach-top`` on
release 2.0's layouts, doc/floorplan.rst, "Spare cells") gave the reaches of
17.5 um and 26 um. Trial t2 used them, with the revision cells at the top,
and is the candidate.

::

    spares: 10 clusters on a 4 by 5 checkerboard at 18.59 x 14.04 um, 130 cells with ties, 13.71 um2, every row within 17.5 um of each kind
    cell budget, floorplan, after scan swap: 1838.1 um2 of cells, 58.67% of the 3132.7 um2 core; ... spare cells 13.7 um2, 59.11% with them
    spares: 52 clusters on a 14 by 11 checkerboard at 30.74 x 19.93 um, 728 cells with ties, 90.98 um2, every row within 26.0 um of each kind
    func   ss     setup     29.46      0.00  ...  inside_tiles 30.66  inside_top 34.74  from_ports 29.46 ... PASS
    func   ff     hold       8.06      0.00  ...  inside_tiles  8.06  inside_top  8.08  from_ports  8.65 ... PASS

The committed flow then built the same layouts in the working checkout
(``make handoff``; every stage of both levels equal to t2's byte for byte),
and both levels were signed off there with ``signoff run --record``, which
wrote ``runs/signoff.csv`` again, followed by every check of the project's
own that ``make signoff`` runs.

::

    SIGNOFF PASS vnle_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=1949.5 power_mw=8.9079 period_ns=0.8 setup_slack_ns=0.041796 hold_slack_ns=0.007342
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS vnle_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... synth_cells=31729 cell_area_um2=5943.8 power_mw=144.58 period_ns=0.8 setup_slack_ns=0.026813 hold_slack_ns=0.006901
    PASS spare reach of vnle_top: flop within 25.27 um of every site, farthest at (45.873, 69.255) um, reach 26 um
    PASS revision bit 0 of vnle_top: value 0 from u_core_registers.g_revision[0].u_revision_bit.u_tie_low L on net _07577_
    PASS spares from stage to stage of vnle_top: master, place and ties held over 2_floorplan.def, ... 6_final.def
    PASS SLVT share of vnle_top: 1446 of 42148 cells, 3.4% (limit 32%)
    PASS total cell count: 42,148 at the top and 8 x 13,070 in the tiles, 146,708 in all

Figures
-------

The design's own cells are given without the spares, so that they compare
with release 2.0 (r29).

========================================= ================ ================
Figure                                    Release 2.0      Candidate (r30)
========================================= ================ ================
Tile setup / hold, sign-off               +39.3 / +6.5 ps  +41.8 / +7.3 ps
Top setup / hold, sign-off                +29.9 / +6.5 ps  +26.8 / +6.9 ps
Flat timing setup / hold                  +26.31 / +5.74   +29.46 / +8.06
Tile's own cells / area                   12,932 / 1,934.6 12,940 / 1,935.8
Tile spares                               none             130 / 13.7 um2
Top's own cells / area                    42,837 / 6,093.1 41,420 / 5,852.8
Top spares                                none             728 / 91.0 um2
Tile SLVT cells                           1,260 (9.7%)     1,236 (9.5%)
Top SLVT cells                            228 (0.5%)       1,446 (3.4%)
Power at TT on the workload               145.9 mW         144.6 mW
Tile power                                8.93 mW          8.91 mW
Drop VDD / VSS, both levels               1.56% / 1.66%    1.54% / 1.64%
Clock-pin slew, tile / top (SS)           44.4 / 52.7 ps   46.2 / 53.1 ps
``en`` into the column-3 tiles            218.6 ps         200.8 ps
Scan chains                               unchanged        unchanged
========================================= ================ ================

The top's own cells fell by 1,417 and its setup repair on the routes took
1,218 more SLVT cells than release 2.0's. The spares and the revision cells
moved the top's placement, and the repair followed the new paths; no cause
was read beyond the class table below. Power fell by 1.3 mW, and the SLVT
share stays far under its 32%.

Paths by class at SS (``make paths-tile``, ``make paths-top``), worst slack
in ps, against release 2.0's candidate r28, whose layout is r29's:

================================== ======= ======= ================================== ======= =======
Tile class                         2.0     2.1     Top class                          2.0     2.1
================================== ======= ======= ================================== ======= =======
cycle 7 terms, regressors, signs   39.9    38.3    coefficient broadcast              179.4   223.4
cycle 8 products P_k               31.9    34.0    gradient sums from the tiles       302.7   325.6
cycle 9 sum S, products            33.1    30.7    en to column 3                     260.8   267.3
cycle 10 gain G, Y3                39.6    39.1    carrier-recovery inputs            35.6    26.3
cycle 11 partial products          33.1    37.3    cr_valid to port clock gate        29.3    38.4
cycle 12 Z                         43.3    44.0    SRAM writes and addresses          41.4    50.7
cycle 13 z9, z, eq_sym             135.1   137.2   demapper outputs                   80.3    114.3
cycle 14 error, signs, phase term  40.9    44.8    carrier-recovery outputs           50.5    42.1
inputs to registers                220.0   227.5   row bus                            134.2   156.8
registers to outputs               206.4   201.5   AXI4-Lite aclk to clk              390.0   387.1
en to clock-gate enables           87.9    75.0    other                              26.3    34.7
================================== ======= ======= ================================== ======= =======

Not clean
---------

The top's global route after its first repair round on the routes had one
horizontal edge one track over its adjusted capacity (the final congestion
report of that route, in the route stage's log). The second round ends with
a full global route, as it was written to, and that route, from which
detailed routing starts, had no edge over capacity, nor had the route
stage's first global route or the tile's. Both detailed routes were clean.
Release 2.0's rounds had no edge over capacity.
