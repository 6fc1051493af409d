Where the released top's cells and power go
===========================================

``make classes-top`` (``flow/top/cell_classes.tcl``) took the released top
apart by class on copies of its databases: release 1.0's placement and
clock-tree stages, from which 1.1 was made, and 1.1's final layout with its
extracted parasitics. Power is at TT under the workload run of 1.1's final
netlists (``activity-top``). At placement and after the tree that activity
annotates 81% and 84% of the pins and the rest is propagated, so those power
figures are estimates, and placement has ideal clocks. The totals equal each
stage's own report and sign-off's 52,744 cells and 7,000.0 um2.

Classes
-------

Cells, area (um2) and power (mW) by class; taps, end caps and fill are not
counted.

===================================== ======= ======= ===== ======= ======= ===== ======= ======= =====
class                                 placed                after the tree        final (1.1)
------------------------------------- --------------------- --------------------- ---------------------
\                                     cells   um2     mW    cells   um2     mW    cells   um2     mW
===================================== ======= ======= ===== ======= ======= ===== ======= ======= =====
flops as synthesized                    3,938  1435.5  7.98   3,888  1417.2  7.79   2,925  1066.2  5.82
flops, sized up                           786   324.4  2.70     837   344.2  2.86   1,799   715.4  5.29
clock gates                                66    18.3  1.36      66    18.3  0.19      66    18.3  0.19
logic as synthesized                   22,357  2520.7 13.87  21,589  2443.4 13.24  16,504  1764.2  5.09
logic, sized up                         2,458   250.1  1.73   2,898   300.6  2.33   3,066   348.8  2.15
logic, sized down                         295    23.7  0.26     173    14.3  0.12     172    14.8  0.11
rebuilt cones                           1,151   128.2  0.68   1,790   205.4  1.03  15,243  1812.7  6.84
port buffers                                0     0.0  0.00     119    11.4  0.13     119    11.4  0.10
repair buffers, setup and placement     6,127   549.5  6.16   5,725   506.1  5.86   5,556   544.1  5.61
repair buffers, slew                      295    23.4  0.41     267    21.8  0.39     267    22.0  0.41
repair buffers, wire length               640    50.7  0.46     593    46.8  0.40     593    47.0  0.40
hold buffers                               43     3.1  0.02   2,188   178.0  0.80   4,023   341.0  1.44
clock tree and aclk delay                   0     0.0  0.00     476   103.3  5.68     476   103.3  5.55
status edit                                 0     0.0  0.00       0     0.0  0.00   1,628   176.5  0.42
tie cells                                 304    13.3  0.00     304    13.3  0.00     304    13.3  0.00
total                                  38,463  5342.0 35.63  40,915  5624.9 40.83  52,744  7000.0 39.46
===================================== ======= ======= ===== ======= ======= ===== ======= ======= =====

From the tree to the final layout the top gained 11,829 cells and 1,375 um2.
The hold buffers of the final layout sit mostly on the scan chains (1,739,
ends at scan inputs, repaired in shift with ``scan_en`` freed), on the
carrier inputs into the input-stage port registers (605), on the row bus and
input-stage registers (533) and the SRAM pins (395). Of the 5,556 rebuffer
cells, 4,815 were put in by the timing-driven placement, and they lie on the
coefficient broadcast to the tiles (2,517) and the row bus (1,186).

Causes
------

The route stage sized every cell before detailed routing. Round 1 on global
routes started at +26.7 ps, under the 35 ps margin at four ends, resized
7,135 cells (5,806 up) and rebuilt 6,457 cones of logic; round 2 started with
no end under the margin (+38.9 ps) and still resized 7,165 cells and rebuilt
2,272 cones. The log says so (``RSZ-9969``: "before detailed routing all
cells are sized together ... most of these are on paths that met"). This is
the largest cause: 8,535 more logic cells and 977 um2, confirmed.

Hold repair pads ends that already meet the hold margin for coupling and
variation (``RSZ-9495``: 547 ends in round 2 of the route stage), beyond the
5 ps margin that sign-off is held to: 1,832 of the hold buffers came in the
route stage, with 41 ends failing. Confirmed.

The placement estimate prices every signal wire at the platform's single
value (0.0323 and 0.173 per um). ``flow/top/wire_layers.py`` on the final
DEF: nets over 50 um run 69% of their length on M4 to M7 and have 0.0247
and 0.1765 per um, 24% less resistance. Confirmed for the long nets, which
electrical repair and the placer buffer.

===================== ====== ========= ==== ==== ==== ==== ==== ==== ======== ========
net length (um)       nets   length    M2   M3   M4   M5   M6   M7   R per um C per um
===================== ====== ========= ==== ==== ==== ==== ==== ==== ======== ========
under 20              45,371   136,778 28.3 39.8 21.7  8.7  1.4  0.0  0.03382   0.1722
20 to 50               4,559   155,171 11.4 15.3 30.6 21.4 21.3  0.0  0.02370   0.1768
over 50                4,530   293,254 19.5 11.9 24.1 15.0 25.5  4.0  0.02465   0.1765
===================== ====== ========= ==== ==== ==== ==== ==== ==== ======== ========

The input-stage port registers stand at the mean clock arrival, within 1 ps
at FF and 9 ps before it at SS on the 1.1 layout. With no hold time at the
mean and 5% derates each way, every carrier input needs about 36 ps at FF,
which five hold buffers give and which costs 150 to 190 ps of setup at SS; a
cr_sym input path is then the top's worst (r10, and 18.7 ps in the first
trial of r18). The registers therefore need a lead on the tree, not a
different place in it. Confirmed in part: the arrival does not move against
the mean across corners on 1.1 as it did in r10.

Sized-up cells on paths that kept slack: of the 3,066 sized-up logic cells
of the final layout, 3,065 lie on paths with over 60 ps of setup slack at
SS, and so do 1,798 of the 1,799 sized-up flops. Confirmed; they come from
the route stage's sizing above.

All-LVT logic: the top's cells leak 0.046 mW at TT in the workload (0.14% of
their power, r18), so threshold swaps cannot move the TT power target. Ruled
out; the top keeps the kit's LVT cells and the tile's library lists.

The 35 ps kept in hand at every repair: with the route stage's sizing taken
out, the margin sets how many ends the tree-stage repair upsizes. 1.0's flow
ended at +36.3 ps, sign-off read +37.0 ps and flat timing +30.65 ps, so a
margin of 25 ps leaves about 19 ps at flat timing against the 15 ps kept
(r18).

Targets
-------

The goals of ``signoff/vnle_top.toml`` are the change request's figures: at
most 44,800 placed cells (15% fewer), 6,300 um2 of cells, 136.0 mW of
workload power at TT, and at least +15 ps setup and +5 ps hold; flat timing
holds +15 and +5 ps by ``FLAT_SETUP_REQUIRED`` and ``FLAT_HOLD_REQUIRED``.
From the classes above the route-stage sizing and cone rebuilding (about
8,500 cells and 1,000 um2), the hold padding (about 1,800 cells) and the
status edit's separate synthesis (1,624 cells; synthesized with the rest of
the top, the folded RTL gives 30,649 cells against release 1.0's 30,665) make
up more than the 7,944 cells to recover, and
the rebuilt cones and hold buffers draw 8.3 mW. The goals were written into
the configuration after the first three trial runs of the changed flow in
r18, not before them.
