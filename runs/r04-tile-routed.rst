Tile routed, with clock tree, ECO and GDS
=========================================

The placed eight-term tile (r02) was taken through clock-tree synthesis,
setup repair at SS and hold repair at FF, global and detailed routing on M2 to
M6, extraction, an ECO stage, fill and the GDS merge. Shift-mode paths get
hold repair too, because the repair sessions lift the ``scan_en`` case
analysis.

========== =============== ======= ========= ====== ====== ========
Stage      Setup WNS / TNS Hold    Overflow  DRC    Cells  Area um2
========== =============== ======= ========= ====== ====== ========
3_place    +19.2 / 0       -1.8    n/a       n/a    13,000 1,905
4_cts      +21.0 / 0       +8.1    n/a       n/a    14,214 2,018
5_route    +31.5 / 0       +8.9    0         0      14,321 2,027
6_final    +31.5 / 0       +8.9    n/a       0      14,321 2,027
========== =============== ======= ========= ====== ====== ========

Times are in ps, setup at SS and hold at FF, with parasitics extracted from
5_route on. Cells exclude 39,820 fill cells. Every cell is LVT.

The tree uses BUFx4 to BUFx12 on an M5 wire model with a 20 ps skew bound.
After extraction its mean insertion is 185 ps at SS and 107 ps at FF, the skew
between registers 8.8 ps and the worst clock slew 46.1 ps at SS, against the
60 ps limit that the tile's constraints set on clock paths. The clock gates
are clocked about 110 ps ahead of their registers, which the stock skew report
counts as skew (118 ps) although the registers lie within 9 ps.

The first global routes overflowed 74 tracks on 54 gcell edges, and the final
route has none. Detailed routing started from 932 violations and ended with
none at its fifth iteration. The ECO stage had nothing left to repair on this
route.

The sign-off command's slack, electrical and clock checks passed on the final
layout (``--only slack,electrical,clocks``), with setup +37 ps at SS, hold
+8.5 ps at FF, clock latency 170 ps at SS, skew 8.4 ps, port skew 4.5 ps and
clock slew 29.2 ps at TT. Hold inside a tile can read 4 to 6 ps worse in flat
timing of the assembled top, which leaves about +2.5 ps.
