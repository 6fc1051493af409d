Saturation status ECO on the released top
==========================================

Release 1.1 adds the STATUS register (specification, "Saturation status") as
an ECO on the routed top of release 1.0, as make rebuilds it from the frozen
sources. This record covers the edit, its trials and the estimate that the
change's goals come from. The tile and its views are those of release 1.0.

How the edits were found
------------------------

The edits were written by hand from the RTL change, and the logic between
nets of the released netlist was then synthesized alone
(``flow/eco/status_logic.v``, 1,624 cells). A comparison with a resynthesized
netlist was not used. Synthesis of the patched RTL shares each part's clamp
with the saturating adder, whose nets have no names in the released netlist,
so taking its cones would have meant copying whole adders and read
multiplexer slices and sweeping the released ones. The hand-written edit
leaves every released cell in place: the clamp of each part is formed afresh
from its accumulator and ``delta`` registers, the new terms sit in front of
the D pins of the five changed registers (``read_data[1:0]``,
``s_axil_rresp[1]``, ``s_axil_bresp[1]``, ``write_request``), and the four
status registers take the names that synthesis of the patched RTL gives
them. The equivalence tool proves the edited netlist equal to the patched RTL
(``make equiv-eco``, exit 0), and sign-off's ``equiv`` and ``rtl`` checks
compare it with the resynthesized netlist and with the patched RTL.

Estimate
--------

The estimate was written after the first trial edit, which gave the counts
of new cells and of nets with new pins, and before the first sign-off run of
the change's configuration:

========================= ===================================== ========== ==========
Figure                    Estimate                              Goal       Trial
========================= ===================================== ========== ==========
``cells_added``           1,628 new cells, up to 40 hold        at most    1,628
                          buffers, up to 2,000 new fill cells   1,700
``cells_removed``         6,000 to 8,000 start fill cells       0          0
                          under the new cells
``cells_moved``           0, start cells locked                 0          0
``cells_resized``         0, up to 20 from hold repair          at most 20 0
``nets_rerouted``         1,340 nets with new pins, 1,628 new   at most    3,211
                          nets, up to 1,000 neighbours          4,500
========================= ===================================== ========== ==========

The sign-off command counts no fill cell, so the fill in the estimate fell
away, and the goals for cells added and removed were set from the rest of the
estimate. The router reworked 243 nets beside the changed and new ones (3,211
against 2,968). The setup and hold goals keep 1.0's sign-off margins within
5 ps (at least +32.0 ps and +2.4 ps).

Trials
------

The first edit synthesized the added logic against inputs at 150 ps and
outputs at 100 ps. Synthesis built a clamp chain of 15 cells with full-adder
cells in it, and placed at the mean of their pins its last stages drove long
wires::

    Startpoint: u_coef_engine_a.g_part[17].value[1]$_SDFFE_PP0P_
    Endpoint: u_coef_engine_a.status[1]$_SDFF_PP0_
         2    9.4  330.3  241.0 1069.8 v eco_status__2146_/SN (FAx1_ASAP7_75t_L)
                             -204.8   slack (VIOLATED)

The added logic is now synthesized with its inputs arriving at 450 ps and its
outputs due 200 ps before the edge, which leaves the layout the spine's wire
delay. Synthesis then built ten levels of 1,624 cells, and the edited top met
setup at +35.8 ps in the flow's own timing.

The second edit put the status registers at the mean of the logic they meet,
up to 60 um from the clock leaf of their anchor register, and the leaf's slew
rose to 70.3 ps against the 60 ps limit::

    clk: slew 70.3 at u_coef_engine_a.status[1]$_SDFF_PP0_/CLK is over the limit 60.0

Each status register is now placed on its anchor, a free-running register at
the middle of its carrier's accumulators, and the worst clock-pin slew of the
edited top is 51.4 ps at SS, beside 51.3 ps in 1.0.

The first sign-off run of the change's configuration (``--only
frozen,slack,electrical``) failed ``frozen`` on the clock tree only, with the
four status registers as added sinks. They are listed in the ``[frozen]``
table's exceptions with that reason. Pins, pin order, outline, ports and the
placement of every start cell were unchanged.

Routing
-------

The incremental global route of 2,968 changed and new nets left an overflow of
46, and rerouting them with their neighbours left 3 gcell edges 3 tracks over
their adjusted capacity, each within its free tracks. The new cells stood in
runs as the legalizer packed them at their targets, so their pins crowded the
spine's horizontal tracks. A site of padding on each side of every new cell
spread them, and the same route then ended with one edge one track over, still
within its free tracks (two sites gave the same). Detailed routing started from
that route and ended with no violation (467 violations in the first pass). Hold
repair on the extracted edit found no end under its 5 ps margin. The start
fill went back into all but 7,005 of its 1,102,999 places, and filler
cells filled the rest.

The new cells stand in the spine between x = 178 and 315 um and y = 71 and
129 um, over the accumulators of both carriers, 766 of them between x = 200
and 250 um and 761 between 250 and 300 um. The status registers of carrier A
stand at (273, 99) um and those of carrier B at (236, 105) um, each pair
beside its anchor.

Figures
-------

Sign-off runs ``--only`` of every layout, timing and logic check on the edit
before the padding (build/so-eco-layout), and of ``frozen``, ``slack``,
``electrical`` and ``routing`` on the padded edit (build/so-eco-pad), against
release 1.0 (r13):

========================================= ================ ================ ================
Figure                                    Release 1.0      Edit             Padded edit
========================================= ================ ================ ================
Top setup at SS / hold at FF, sign-off    +37.02 / +7.39   +36.92 / +7.36   +37.04 / +7.36
Flat timing, func, SS / FF                +30.65 / +7.55   +30.65 / +7.52   -
Status registers, setup / hold            new              +269.9 / +42.2   -
Placed cells at the top                   51,116           52,744           52,744
Cell area at the top                      6,823.5 um2      7,000.0 um2      7,000.0 um2
Wire length                               581,338 um       600,152 um       600,298 um
Worst clock-pin slew at SS, top           51.3 ps          51.4 ps          -
Scan chains 1 and 2                       1,550 flops      1,552 flops      1,552 flops
Cells added / removed / moved / resized   -                1,628 / 0 / 0 /  1,628 / 0 / 0 /
                                                           0                0
Nets rerouted                             -                3,211            3,186
Global-route edges over, before routing   0                3 by 3 tracks    1 by 1 track
========================================= ================ ================ ================

Every check of the first run passed but ``goals``, whose bench figures a run
``--only`` leaves out. The status registers' figures come from the flow's
timing of the final edited top at SS and FF.

A whole run of the change's configuration with ``--record`` then ended with
SIGNOFF PASS (30 checks), and its figures are the change's rows in
runs/signoff.csv. The padded edit was rebuilt while that run was reading the
layout, so its DEF and GDS came from the two edits. It counts only as a trial,
and the sign-off of the change is the clean run r15, whose record check
compares with those rows.

The global route's one edge one track over its adjusted capacity stays listed.
