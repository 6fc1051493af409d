Closure at 800 ps
=================

These trials took the layouts of r21 to the speed grade's goals and to the
outline, each judged at the flow's own timing, the cell report and the class
tables of ``make paths-tile`` and ``make paths-top``, before any sign-off.
Each trial ran in a build folder of its own (``TILE_BUILD`` or ``TOP_BUILD``
on the command line) from the same synthesis. The adopted flows are commits
``dd05cc6`` (tile) and ``6812da8`` (top).

Tile
----

r21 left the tile's cells after scan swap at 59.20% of the core and its final
cells and area over the goals (13,500 cells and 2,033 um2). The area and cell
figures below are the flow's cell budget lines, which count every cell but
taps and fill, and the setup and hold figures the flow's last ones.

===== ============================================== ====== ====== ======= ======= ====== ====
Trial Change                                         After  Final  Final   Setup   Hold   SLVT
                                                     swap   area   cells   ps      ps     cells
===== ============================================== ====== ====== ======= ======= ====== ====
r21   release 1.2's scripts                          59.20% 2,059  14,026  +27.19  +8.25  0
T1    high synthesis effort, delay cells for hold    58.67% 2,063  13,842  +31.81  +8.16  0
T2    T1, setup repair only on misses, logic kept    58.67% 2,007  13,206  +8.17   +8.25  0
T3    T2, setup margin 20 ps                         58.67% 2,007  13,197  +9.18   +8.11  0
T4    T3, SLVT cells in the lists                    58.67% 1,963  13,019  +38.95  +8.09  2,401
T5    T4, SLVT barred but for setup repair           58.67% 2,004  13,194  +35.30  +8.11  359
===== ============================================== ====== ====== ======= ======= ====== ====

* T1: synthesis at high effort maps 11,824 cells and 1,715.2 um2, which puts
  the cells after scan swap inside the band. Hold repair with the kit's delay
  cells takes 480 cells where r21 took 857 plain buffers, 533 of them BUFx4.
  The tree's setup repair, free to rebuild logic, rebuilt 911 cells of cones
  (106.7 um2), so the final area stayed.
* T2: setup repair runs only where an end misses the margin and keeps the
  logic, which took the rebuilt cones out; the tile kept its 5 ps margin.
* T3: flat timing reads the tiles' setup as the tile's flow does (27.19 ps in
  both, r21) and holds 15 ps, so the margin rose to 20 ps. The focused repair
  could not reach it in LVT.
* T4: with SLVT in the lists, timing-driven placement's electrical repair took
  1,826 logic cells and every port buffer into SLVT, which no path had asked
  for.
* T5, adopted: SLVT is barred for every step but setup repair, which took 359
  cells (2.7%) on the paths of stages 7 to 12.

Top
---

With the T5 tile's views, release 1.2's top scripts ended at +5.83 ps in the
flow, where r21 ended at +25.19 ps, and the worst path was the coefficient
engine's update. The only change between the two runs was the tile's timing
views, through the top's synthesis (31,663 cells against 31,773), so the top's
last figure moves by some 20 ps from small changes upstream. The trials:

===== ================================================ ======== ====== ======= ========
Trial Change                                           Setup ps SLVT   Cells   Carrier
                                                                cells          hold
                                                                               cells
===== ================================================ ======== ====== ======= ========
first release 1.2's scripts, T5 tile                   +5.83    0      44,574  212
T6    SLVT for every setup repair                      +3.42    8,216  41,682  n/a
T7    SLVT only for the routed rounds' setup repair    +12.12   6      44,503  309
T8    T7, port clock gate ICGx2 in SLVT                +9.11    174    43,166  296
T9    T8, a level of the gate's tree taken out, one    +15.22   260    43,108  256
      buffer at a time
T10   T9, the gate as ICGx4 in SLVT                    +11.70   9      44,692  238
T11   T10, the gate's second level as a group          +23.19   21     44,689  299
T12   T11, SLVT buffers below the gate                 +26.31   78     44,637  178
T15   T12, clock-slew guard of 52 ps for the level     +3.25    102    44,656  261
===== ================================================ ======== ====== ======= ========

* T6: the tree's setup repair, which sizes every cell before routing, resized
  18,210 instances and took 8,216 SLVT cells (19.7%), mostly for area, and
  the layout ended worse. Rejected.
* T7: the routed rounds' repair took 6 SLVT cells and stopped on the carrier
  inputs, whose hold cells (309) cost them their setup.
* T8: the SLVT gate has a 10 ps shorter setup time, and ``cr_valid`` into it
  went from +28.9 to +35.2 ps, but a move of the gate one level up the tree
  still leaves 7.1 ps at its enable, under the 25 ps margin. The registers
  behind it stay at the mean.
* T9 to T11 and T13, T14: a level of buffers below the gate taken out, by
  buffer or by group, and with a stronger buffer above (BUFx16f, BUFx24).
  Every variant stopped on the clock slew at the moved buffers' inputs, 49.5
  to 84 ps against the 48 ps guard, because the gate's 134 registers stand
  in two groups about 100 um apart, beside the two carriers' pins.
* T12, adopted: the nine buffers below the gate take their SLVT twins (and
  the gate ICGx4 in SLVT), which clocks the 134 port registers 14.6 ps ahead
  of the mean at SS while the gate stays. T13 and T14 add the level attempts
  above, which the guard refuses, and end byte for byte as T12, so the flow
  does not carry them.
* T15: the level attempt with the slew guard at 52 ps took one of the two
  groups up; the groups then sat 20 ps apart and the layout ended at
  +3.25 ps with 261 carrier hold cells. Rejected.

The adopted top (r22, ``6812da8``) has 44,637 cells, 78 of them SLVT, and the
flow's last setup and hold of +26.31 and +8.11 ps.

Hold cells by the registers or pins that they end at, counted by
``flow/hold_groups.py`` on each final DEF (1.2 is r20):

=============================== ===== ===== =====
Hold cells ending at            1.2   r21   r22
=============================== ===== ===== =====
u_row_bus                       288   351   270
u_row_bus, scan input           276   291   267
carrier-recovery port registers 156   246   178
u_coef_engine_b, scan input     182   176   221
SRAM pins                       73    213   36
u_core_registers                112   83    119
u_coef_engine_a, scan input     67    62    69
u_window_sums_b, scan input     57    58    69
u_input_stage, scan input       84    51    58
u_window_sums_a, scan input     63    66    35
u_axil_slave                    32    27    38
u_coef_engine_b                 25    41    1
u_phase_sum, scan input         8     20    16
u_core_registers, scan input    5     16    12
u_output_stage, scan input      20    13    10
u_delay_lines_b, scan input     16    12    8
u_delay_lines_a, scan input     14    13    3
u_window_sums_a                 15    0     0
every other group               129   142   149
all                             1,622 1,881 1,559
=============================== ===== ===== =====

The SRAM pins took 213 cells in r21 and 36 in r22. The carrier inputs take 178
cells, 154 of them delay cells, where release 1.2 took 156 (139 delay cells):
122 inputs take one HB4xp67, and 44 a second, smaller cell in the routed
rounds. With every cell stripped from them, the inputs of T12's tree-stage
layout miss hold by 15.9 ps at the median (8 ps margin included) and by up to
33 ps at FF. The hold checks of these inputs count from the mean clock
arrival, with 5% derates on both clock paths and no common path taken off,
so the registers must be clocked earlier than the mean to need less. The gate
cannot move for its enable, and the tree below it cannot lose a level for the
clock slew, so the speed grade needs more delay cells on these inputs than
release 1.2 did. This is an open item.

Paths by class
--------------

====================================== ========= ========= ========= ======== ======== ========
Class                                  r21 slack r22 slack r21 depth r21 cell r21 wire r21 skew
====================================== ========= ========= ========= ======== ======== ========
coefficient broadcast                  +179.8    +158.5    0+7       414.2    23.3     -188.9  
gradient sums from the tiles           +308.3    +320.0    1+3       518.3    40.0     +117.4  
en to column 0                         +344.5    +329.7    0+2       161.1    10.1     -173.1  
en to column 1                         +350.7    +309.7    0+2       168.5    7.0      -168.8  
en to column 2                         +288.0    +276.5    0+3       217.5    13.3     -165.6  
en to column 3                         +239.9    +204.8    0+4       262.6    23.4     -162.3  
carrier-recovery inputs                +29.2     +27.8     0+3       142.5    2.9      -54.7   
cr_valid to port clock gate            +28.9     +29.7     0+1       20.3     2.4      -147.9  
SRAM reads                             +459.4    +452.6    1+0       267.6    1.4      -50.8   
SRAM writes and addresses              +37.3     +40.0     10+8      655.9    7.3      -35.0   
demapper outputs                       +86.2     +100.9    0+5       269.4    30.7     -49.8   
carrier-recovery outputs               +69.9     +41.9     0+4       151.5    14.6     -23.3   
AXI4-Lite aclk to aclk                 +1176.7   +1181.6   3+5       348.0    12.5     -42.5   
AXI4-Lite clk to aclk                  +480.3    +428.8    1+4       195.6    10.0     -31.6   
AXI4-Lite aclk to clk                  +409.3    +332.5    0+3       249.1    2.6      -55.4   
AXI4-Lite inputs                       +535.7    +535.3    2+3       203.9    18.6     -42.9   
AXI4-Lite outputs                      +582.6    +608.1    1+5       248.4    17.4     -42.6   
row bus                                +179.9    +136.8    0+11      427.1    34.2     -152.7  
symbols and phase terms from the tiles +326.1    +269.9    0+4       485.5    45.9     +110.7  
other                                  +25.2     +26.3     15+4      703.3    5.3      -50.6   
====================================== ========= ========= ========= ======== ======== ========

What was not run
----------------

No trial was signed off; r24 signs off the adopted layouts. The trials' own
GDS, views and power were not made.
