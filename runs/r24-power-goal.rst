First sign-off at 800 ps and the power goal
============================================

This run signed off the layouts of r22 (commits up to ``6812da8``) in the
working checkout, each level with ``signoff run --record``, and then ran the
project's own checks. Trials T16 to T20 of the top and T6, T7 of the tile
followed, and run r25 signed off the layouts that they chose.

r24
---

The tile signed off. The top failed its power goal alone::

    SIGNOFF PASS vnle_tile: 27 passed; ...
    figures: ... cell_area_um2=2003.9 power_mw=9.5723 period_ns=0.8 setup_slack_ns=0.039083 hold_slack_ns=0.007304
    FAIL  goals        7 of 8 items passed, 0 s
            fail power_mw: 150.78 (at most 150)
    SIGNOFF FAIL vnle_top (not signed off): 28 passed; failed: goals; ...
    figures: ... cell_area_um2=6229.8 power_mw=150.78 period_ns=0.8 setup_slack_ns=0.029367 hold_slack_ns=0.007075

Of the own checks, the top's scan shift, the workload simulation of the drop
check and with them the interface comparison failed: the simulation models had
no ``ICGx4_ASAP7_75t_SL``, the port gate's new cell. The model was added
(``57a401e``). The others passed, flat timing among them.

The goal is release 1.2's 133.0 mW with all but the SRAMs' 8 mW scaled by
1.25/1.125, plus 2%. Against that scaling, the SRAMs drew what they should
(35.1 mW) and the tiles 1.3 mW more (9.57 mW each against 9.41), and the top's
own cells 2.7 mW more (39.1 against 36.4). ``make classes-top`` gave the top's
cells at TT by class (1.2 is r20):

=============================== ======== ======== ==============
Class                           1.2 (mW) r24 (mW) 1.2 x 1.25/1.125
=============================== ======== ======== ==============
flops                           6.33     6.69     7.03
flops, sized up                 4.73     5.61     5.26
synthesis logic, as synthesized 7.51     7.81     8.34
synthesis logic, sized up       1.64     2.91     1.83
rebuilt cones                   0.46     2.82     0.51
repair buffers, rebuffer        3.37     3.70     3.74
repair buffers, slew            2.73     2.84     3.03
clock tree                      5.29     5.96     5.87
all the top's cells             33.80    40.27    37.55
=============================== ======== ======== ==============

The tree stage's setup repair had rebuilt 6,068 cells of cones. In the tile,
timing-driven placement had kept 335 scan flops sized up to SDFHx4 (1.2: 101),
137 of them the product registers, and the tile's sequential power was 4.22
against 4.01 mW scaled.

Trials
------

===== ===== ================================================ ======== ======= =====================
Trial Level Change                                           Setup ps Cells   Power
===== ===== ================================================ ======== ======= =====================
T16   top   tree-stage setup repair only on misses           stopped  n/a     n/a
T17   top   T16, port lead faults only a tree it made worse  +18.64   42,878  n/a
T18   both  power recovery in the extracted round            n/a      n/a     no cell changed
T19   top   tree-stage repair keeps the logic's form         +28.57   43,298  152.5 mW by the flow
T6    tile  power recovery in the extracted round            +36.18   13,194  no cell changed
T7    tile  placement keeps no timing-driven resize          +31.77   12,875  -5.4% vectorless
T20   top   T19, hold to 4 ps on the global routes           +21.39   44,115  n/a
===== ===== ================================================ ======== ======= =====================

* T16 stopped in the port lead: after a setup repair confined to failing
  paths, the port gate's enable kept 15.0 ps, and the lead's check, written
  for the faster tree, faulted a slack that the tree had not lowered. T17
  fixed the check; the tree-stage repair alone left -37.3 ps and the routed
  rounds +18.6 ps.
* T18 and T6: the router's power recovery changed no cell in the extracted
  round of either level, so it is not in the flow.
* T19 keeps the tree-stage repair free to size and buffer but leaves out pin
  swaps and gate copies. It rebuilt 2,611 cells of cones in place of 6,068,
  but sized up more flops and logic, and its top drew the same 40.4 mW by the
  flow's own estimate (``make ir-top``) as r24's. It was kept for its setup
  and cell count.
* T7 is the tile's power fix: without the placement's resizes the tree's
  setup repair meets its margin with SLVT swaps (1,097 cells, 8.5%), the
  tile keeps 4 flops at x4, and the router's vectorless power at TT (10%
  activity, in a scratch session outside the flow) falls from 6.72 to
  6.36 mW. Its sign-off power is 9.06 mW.

r25
---

The T7 tile and the T19 top (``57a401e``) signed off::

    SIGNOFF PASS vnle_tile: 27 passed; ...
    figures: ... cell_area_um2=1939.9 power_mw=9.0577 period_ns=0.8 setup_slack_ns=0.039996 hold_slack_ns=0.007729
    PASS  goals        8 of 8 items passed, 0 s
    figures: ... cell_area_um2=6235.7 power_mw=147.44 period_ns=0.8 setup_slack_ns=0.020687 hold_slack_ns=0.005055
    SIGNOFF PASS vnle_top: 29 passed; ...
    func   ss     setup     15.94 ... from_ports 15.94 ... PASS
    func   ff     hold       8.10 ... PASS

The power goal was met, but the top's hold at sign-off (+5.06 ps) and flat
timing's setup (+15.94 ps, at the carrier inputs) sat at their bounds. The
carrier inputs had 237 hold cells in the final layout, where the tree stage
had left 152: the repair rounds on the global routes read their hold worse
than extraction and padded 85 of them again. T20 repairs hold to 4 ps on the
global routes and keeps the full 8 ps for the extracted round (``c395cb6``).

r26
---

The T20 layout (``c395cb6``), timed by ``signoff run --only
slack,electrical,clocks`` with an ``--out`` of its own and by flat timing::

    figures: period_ns=0.8 setup_slack_ns=0.026194 hold_slack_ns=0.005362
    func   ss     setup     20.86 ... from_ports 20.86 ... PASS
    func   ff     hold       8.10 ... PASS

The layout had 229 fewer hold cells than r25 (1,284), 214 of them on the
carrier inputs. Its tile's global route, however, had one M5 gcell edge a
track over its adjusted capacity, at (22.8, 24.5) um, in the first route and
in the incremental route after repair, with free tracks left and the
detailed route clean. Release 1.2's tile had none. Without the placement's
kept resizes the tile's cells are smaller while it is placed, and the placer
had packed that spot at the target density of 0.64. T8 placed the tile at
0.60: no edge over capacity, +31.86 ps in the flow and 1,934.6 um2. T21 built
the top on T8's views: +26.81 ps and +8.06 ps in the flow, no edge over
capacity in the route stage's three global routes, 42,870 cells and 176 hold
cells on the carrier inputs. The whole sign-off of r26 was stopped, and run
r27 signs off T8 and T21 (``bd696b7``).

What was not run
----------------

Trials T16 to T21 were not signed off. r25's own checks other than flat
timing were not run, and r26 was timed but not signed off, since later
layouts replaced theirs.
