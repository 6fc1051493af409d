Tile power changes C1 and C2, the candidate of release 3.1
==========================================================

This run made the planned power changes in the tile's RTL, judged them on
several layouts with the tile power step, laid the top out again against the
new tile, and recorded the accepted candidate's sign-off figures with
``--record``. The testbench and its vectors were locked before the RTL
changed and were not edited.

Coefficient broadcast on the head's layouts (review M1)
-------------------------------------------------------

Flat timing now reports the latest coefficient pin of every tile against
the tiles' 360 ps budget. On the head's layouts (run r41, 3.0's tile, no
compare behind the pins) it read, by tile column::

    coefficients into u_tile_a0: latest 431.78 ps ... (budget 360, slack -71.78); worst path 171.86 ps, 195.01 ps with the pins at the budget
    coefficients into u_tile_b0: latest 351.70 ps ... (budget 360, slack 8.30); worst path 240.45 ps, 182.93 ps with the pins at the budget

====== ================== ================== ==============================
Column Latest pin, A / B  Worst path, A / B  Slack with the pins at 360 ps
====== ================== ================== ==============================
0      431.8 / 351.7 ps   +171.9 / +240.5    +195.0 / +182.9 ps
1      350.5 / 301.9 ps   +263.7 / +305.8    +191.9 / +212.3 ps
2      279.4 / 250.0 ps   +348.8 / +349.4    +215.1 / +211.7 ps
3      257.4 / 327.7 ps   +347.8 / +286.2    +207.6 / +201.5 ps
====== ================== ================== ==============================

The top timed the broadcast against 3.0's tile views, whose coefficient
pins need only a register's setup, so it left column 0 late. The tile's own
sign-off gave these paths 238 to 258 ps at the 360 ps budget.

With a candidate tile's views (a trial top laid out against the views of
one of the layouts below, timed against the views alone) the latest pin came to 387.8 ps at ``u_tile_a0`` and 371.1 ps
at ``u_tile_b0``, still over the budget, while flat timing kept +66.7 ps on
the paths. A path delay to a block pin counts the pin's setup as well (seen
in a session of its own: ``max_delay 340`` then ``library setup -95.7``), so
the budget can't be an exception of the top's constraints. The top's layout
now holds each coefficient pin to the earlier of its own requirement and the
budget in every setup repair (``flow/top/coefficient_budget.tcl``); all
1,600 pins were held at each repair. With it the latest pin read 307.6 ps on
the same tile and 327.1 ps on the candidate.

Layouts of the tile
-------------------

The layouts differ in the name of the tile's reset register alone. Flow
power in mW and the flow's final setup in ps:

======================================= ======== ========= ======== ========
Layout                                  CTS      Global    Final    Setup
                                                 route
======================================= ======== ========= ======== ========
pins free, delayed gated, unperturbed   8.4666   8.4740    8.4539   -19.76
pins free, delayed gated, p1            8.3430   8.4342    8.3357   +31.76
pins free, delayed gated, p2            8.4491   8.5476    8.4427   +24.41
pins free, delayed gated, p3            8.4495   8.5665    8.4531   +27.22
pins free, unperturbed                  8.4464   8.5471    8.4457   +26.86
pins free, p2                           8.4551   8.5491    8.4461   +31.06
pins free, p3                           8.6537   8.7558    8.6483   +27.63
pins free, F1, unperturbed              8.5195   8.6278    8.5294   +26.69
pins free, F1, p2                       8.5230   8.6201    8.5168   +26.73
pins free, F1, p3                       8.5841   8.6848    8.5771   +28.00
3.0's pins, unperturbed                 8.6561   8.7753    8.6614   +30.63
3.0's pins, p2                          8.5822   8.6980    8.5914   +25.78
3.0's pins, p3                          8.5558   8.6694    8.5639   +33.03
3.0's pins, leaves of 32, unperturbed   8.3187   8.4425    8.3292   +30.45
3.0's pins, leaves of 32, p2            8.5326   8.6634    8.5561   +32.71
3.0's pins, leaves of 32, p3            8.5351   8.6347    8.5341   +20.96
======================================= ======== ========= ======== ========

Names p1, p4 and p5 gave the released RTL its unperturbed layout again, so
each mean is over three layouts. With the pins free, C1 and C2 as built
saved 0.645, 0.640 and 0.632 mW of 3.0's means of r40 at the three stages.
F1 raised the mean by 0.024 to 0.028 mW and was not taken.

The first RTL gave ``coefficients_delayed`` a gate of its own, enabled on a
flag of the third-order loads. Its unperturbed layout ended at -19.76 ps:
after the clock tree and on the global routes the setup repair set the
worst ends apart and then made no move at all, on the worst path from
``u_third_order.coefficients_delayed[3]`` to ``first_real_imag[16]``, and
it repaired only to -19.3 ps on the extracted wires (the messages are in
tools/README.rst). The same layout stopped alike with three other option
sets of the focused repair, with margins of 0 and 10 ps, and with a second
focused call on the worst end alone or with sizing and buffering alone. A
repair without the focus on failing paths met timing (+36.1 ps) but sized
about 7,400 cells and drew 8.82 mW after the tree, 0.35 mW more. The
register therefore keeps 3.0's gate and loads at every enabled edge, which
also answers review M2 by construction. The gate's saving, 0.092 mW on the
means of the final stage, lies within the spread of the layouts.

The first candidate let the pin placer choose the tile's pins, as every
trial of r40 had. Its own checks failed the comparison with 3.0's interface
on 414 moved tile pins, since a drop-in tile must keep them. The placement
stage now places every signal pin from 3.0's abstract
(``flow/tile/released_pins.tcl``, written from 3.0's digest). With those
pins the tree grew from 92 to 134 buffers, and the means rose by 0.080,
0.097 and 0.093 mW. The clock nets told why: the terms' gate (184 flops)
took a third level, and the tree padded the other gate branches to it, 32
buffers on the ``clk`` net, which drives only the 25 gates and 3 flops,
against 13. Leaves of 32 sinks in place of 24 keep that gate at two levels
(99 buffers, 18 on ``clk``) and lower the means by 0.136, 0.134 and
0.133 mW; the worst clock-pin slew reads 45.0 ps. 3.0's trials had found 32
sinks worse with the pins free, where the gate kept two levels at 24.

Candidate
---------

The RTL of commit ``5d46790`` with 3.0's pins and leaves of 32 sinks gives
the unperturbed layout of the last rows. The tile flow's power step reads
8.3292 mW, +1.49% from sign-off. The top was laid out against its views with
the coefficient budget held.

A first sign-off of an earlier top (slack only) read hold +4.1 ps at FF,
under the 5 ps goal, on the register file's read data into the AXI4-Lite
slave (``read_value[19]``), where the flow and flat timing read +8.2 ps::

    flow:     launch 187.4, data 85.5, capture 222.3 + 38.0 uncertainty + 4.4 hold, slack 8.2 ps
    sign-off: launch 186.3, data 83.8, capture 223.6 + 38.0 uncertainty + 4.4 hold, slack 4.1 ps

Sign-off extracts each corner on its own, and the flow one set of
parasitics for all. The last hold repair of the top now takes 44 ps of
uncertainty on the clk to aclk crossing alone (86 hold cells), and sign-off
reads +6.5 to +6.7 ps since.

The released top reads setup +15.9 ps at sign-off, against +31.6 ps with the
views of the free-pin tile. Its worst paths are the carrier-recovery inputs
into their port registers, which now carry two hold cells each (for
example ``cr_sym_b[10]``: HB4xp67 and HB2xp67, 120 ps); flat timing reads
+19.46 ps from the ports and keeps its 15 ps.

Sign-off with ``--record`` (signoff 1.6d), each level whole, then the
project's own checks of ``make signoff`` one by one, every one passing::

    SIGNOFF PASS vnle_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=12227 ... cell_area_um2=1950.5 ... power_mw=8.207 ... setup_slack_ns=0.038186 hold_slack_ns=0.007723
    SIGNOFF PASS vnle_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... synth_cells=31855 ... cell_area_um2=6328.4 ... power_mw=141.01 ... setup_slack_ns=0.015914 hold_slack_ns=0.006708
    func   ss     setup     19.46  ...  inside_tiles 30.45  inside_top 29.78  from_ports 19.46  to_ports 47.36 PASS
    func   ff     hold       8.11  ...  inside_tiles  8.18  inside_top  8.11  from_ports  8.55  to_ports 32.93 PASS
    coefficients into u_tile_a0: latest 323.20 ps after the mean clock arrival ... (budget 360, slack 36.80); worst path 89.39 ps
    PASS the interface of the set equals that of 3.0, with 82 CHANGED lines
    PASS tile LEF signal pins: 415 in the set, 415 in 3.0, with the same direction, use, layers, shapes and order
    PASS vnle_tile equal to 3.0's at every port and kept register
    power, 6_final against sign-off: 8.3292 mW, sign-off 8.2070 mW, offset +1.49%, within 2%
    cell classes: ... 8.207 mW against the sign-off figure 8.207 mW

The first pass of the own checks failed ``handoff-compare-negative``: its
planted tile chains, a flop longer and shorter, now fail the comparison with
1.1's interface as an unbalanced tile, because the tile's flop count moved,
where the case expected the reason of a level that keeps its count. The
case now expects that reason, and passes.

================================ ==================== ====================
Figure                           REVISION 3 (r41)     Candidate (r42)
================================ ==================== ====================
Tile power at TT                 8.908 mW             8.207 mW (goal 8.45)
Macro power at TT                145.73 mW            141.01 mW (goal 144.5)
Tile setup / hold, sign-off      +41.8 / +7.3 ps      +38.2 / +7.7 ps
Top setup / hold, sign-off       +20.8 / +6.2 ps      +15.9 / +6.7 ps
Flat timing, func, SS / FF       +25.65 / +8.06 ps    +19.46 / +8.11 ps
Latest coefficient pin           431.8 ps             323.2 ps (budget 360)
Tile cells / area, spares in     13,070 / 1,949.5 um2 13,429 / 1,950.5 um2
Top cells / area, spares in      44,164 / 6,209.3 um2 44,712 / 6,328.4 um2
Tile after scan swap             58.67%               58.93% (band 57-59%)
Synthesized cells, tile / top    11,824 / 31,872      12,227 / 31,855
SLVT share, tile / top           9.5% / 20 cells      10.4% / 0.9%
Clock-pin slew, tile / top       46.2 / 52.9 ps       45.0 / 53.8 ps
Static drop, VDD / VSS           1.26% / 1.64%        1.26% / 1.60%
Tile flops, chains               1,686; 421 to 422    1,536; 4 x 384
================================ ==================== ====================

By class against run r40 (``make classes-tile``, sign-off's power of each
instance, mW):

============================ ========= ========= ========
Class                        3.0       3.1       Change
============================ ========= ========= ========
Clock tree buffers and gates 1.441     1.135     -0.306
Flops                        3.920     3.347     -0.573
Logic, as synthesized        2.719     2.890     +0.171
SLVT swaps                   0.555     0.583     +0.028
Repair cells                 0.273     0.252     -0.021
Total                        8.908     8.207     -0.701
Of it, clock nets alone      3.954     3.138     -0.816
============================ ========= ========= ========

C1 took the coefficient registers from 0.304 to 0.016 mW, and with them the
ten buffers below 3.0's coefficient gate. C2 took the second-order flops
from 0.800 to 0.501 mW, while the second-order logic rose from 1.259 to
1.387 mW, so C2 saved about 0.17 mW against the plan's 0.318 mW, whose
trials read the logic in the flow's session. The tree fell by 0.306 mW in
all, with the leaves of 32 sinks. The delayed third-order register
(0.065 mW) is not gated. The plan expected 0.754 mW for C1 and C2; the
release saves 0.701 mW per tile, about 5.6 mW for the macro, and the top's
own share rose by about 0.9 mW (the port hold cells and the coefficient
broadcast's repair).


Function on the candidate's RTL: the tile's 12 bench runs, coverage of every
line and branch at both levels, mutants 30 of 30 at both levels with the
tile's control draw at 19 of 20, and the draws of seeds 2 and 3 (test plan,
"Sign-off figures"). The four-state reset check read 80 new gate enables
known at 5,848 tile edges and failed on a copy whose forced load covers one
edge. ``make compare-tile`` matched 3.0's tile at every port and kept
register in nine runs of 200,000 edges, and ``make prove-tile-30`` proved
the tile equal to 3.0's from any paired state.
