Full-layer revision: fold, trials and the candidate of release 3.0
===================================================================

Release 3.0 takes release 2.2's PHASE_OFF into the source and lays the top
out again from it, with 2.1's floorplan, pins, outline and spare grid. The
tile's sources and build are unchanged, and make left its stages as built.

Function
--------

The model, generator and bench of 2.2's patches were folded in, every run
written with REVISION 2, and ``phase_off`` and ``phase_reset`` committed as
runs that the bench appends to ``latency`` and ``first_word``
(doc/test_plan.rst). The sign-off command's function checks on the folded
sources (``--only lock,design,bench,coverage,mutants``)::

    top:  bench 16 of 16 items (12 runs), coverage 378/378 lines 137/137 branches, mutants 30/30 and 20/20
    tile: bench 15 of 15 items (12 runs), coverage 132/132 lines 18/18 branches, mutants 30/30 and 11/11
    top --seed 2: mutants 30/30 and 20/20
    top --seed 3: mutants 29/30 and 20/20 (the 32x46 SRAM write clock inverted at its pin survives)

The seed-3 survivor is the one that 2.2 listed, and doc/test_plan.rst
("Limits of the plan") gives the evidence again. The regenerated vectors
were compared with those that 2.2's bench read (2.2's copy written by
``make eco-source`` in a tree of commit 61ce59d, whose RTL, patches, model and
vectors are those of 4ef2157) with
``checks/case_diff.py``: 13 of 141,099 lines differ, all of them INFO read
data (``registers`` 5, ``random_start_1`` and ``_2`` 3 each, 0x08 to 0x28,
and ``phase_off`` 2, 0x18 to 0x28). The comparison failed on each of seven
bad copies.

Trials
------

Each trial is the whole top flow in a folder of its own (``TOP_BUILD``),
judged by flat timing of the assembled macro at SS and FF in both modes.

======= =========================== ========= ======== ========= ========== ========= ===========
Trial   Setup margin on global      Global    SLVT     Extracted Flat func  Flat func Sign-off
        routes                      route WNS cells    WNS       SS (top)   FF hold   setup/hold
======= =========================== ========= ======== ========= ========== ========= ===========
t30-a   25 ps, as in 2.1            +6.97     605      +38.24    +38.24     +8.07     +41.0/+6.7
t30-g12 12 ps                       +6.97     163      +26.87    +26.87     +8.07     +33.1/+6.5
t30-g5  5 ps                        +6.97     19       +24.96    +24.96     +8.07     not run
t30-c   12 ps, port lead 20 ps      +7.43     180      +28.70    +28.70     +8.07     +35.2/+5.8
======= =========================== ========= ======== ========= ========== ========= ===========

The global-route WNS is the one before repair. Flat timing's worst func
setup at SS is +30.66 ps in every trial, inside the tiles, which are 2.1's;
the table gives the worst inside the top. The sign-off figures come from
``signoff run --only slack,electrical`` (t30-a) and ``--only
slack,electrical,power,placement`` (t30-g12), each on a copy of the top's
configuration that names the trial's files.

t30-a, the flow as in 2.1, repaired 227 ends below the 25 ps margin on the
global routes with 465 threshold swaps. t30-g5 took no cell on the global
routes and left 8 ends to the round on extracted wires, which swapped 8 cells
and ended at +24.96 ps. t30-g12 needed no repair on the extracted wires
(+26.87 ps)::

    figures: placed_cells=44196 cell_area_um2=6255.9 power_mw=146.33 setup_slack_ns=0.033109 hold_slack_ns=0.006494

It was built in build/vnle_top and run through a whole sign-off with
``--record``, which failed on two checks::

    fail port_skew/func/SS/clk: 0.04337 ns (at most 0.04), u_input_stage.en_column[0]$_SDFF_PP0_/CLK at 0.2465, mean 0.2898; 1 of 288 port registers over
    fail vnle_tile: build/signoff/vnle_tile/report.json says PASS, but changed since: rtl/vnle_phase_sum.v, rtl/vnle_core_registers.v, rtl/vnle_top.v

The second is the order of the runs: the tile's bench reads the whole RTL,
and its last whole run predated the fold. The first is a fault of the flow.
The port lead hangs the carrier inputs' registers higher up the tree towards
60 ps ahead of the mean, while sign-off holds every port register within 5%
of the period (40 ps) of it. In 2.1 every move cost setup and none was made;
with the folded RTL, ``en_column[0]`` and ``[1]`` moved up, to 31.8 ps ahead
on the estimated wires and 43.4 ps after extraction. The lead is now a bound
that no move may pass, set to 20 ps (``TOP_PORT_LEAD``), 11.5 ps of drift
below the 40 ps. t30-c made no move, and ``--only
slack,electrical,clocks,power,placement`` passed with clocks 16 of 16::

    figures: cell_area_um2=6255.7 power_mw=146.37 setup_slack_ns=0.035236 hold_slack_ns=0.005772
    [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.

Its hold, +5.8 ps at FF on ``u_core_registers.read_data[3]`` into the
AXI4-Lite slave's ``read_value[3]`` (``clk`` to ``aclk``), keeps 0.8 ps over
the 5 ps goal, where the flow read +8.12 ps and flat timing +8.12 ps inside
the top. t30-c was taken as the candidate. Its one global-route edge exceeds
the router's adjusted capacity by one track and has free tracks, as 2.1's
one edge did, and detailed routing was clean, with no antenna violation.

SLVT cells
----------

Only setup repair on the global routes and on the extracted wires may take
SLVT cells, so the clock-tree stage holds only the port clock gate and its
tree, which are SLVT by choice (doc/floorplan.rst, "Clock trees"). ``make vt-trace-top`` gives each
SLVT cell of a final layout the class of its worst setup path at SS.

============================= ========= ======== ========= ======== ========
Stage                         2.1 (r31) t30-a    t30-g12   t30-g5   t30-c
============================= ========= ======== ========= ======== ========
placement                     0         0        0         0        0
clock trees                   18        10       10        10       10
routing (repair on global     1,446     605      163       10       180
routes)
ECO on extracted wires        1,446     605      163       19       180
============================= ========= ======== ========= ======== ========

============================= ========= ======== ========= ========
Class of the worst path       2.1       t30-a    t30-g12   t30-c
============================= ========= ======== ========= ========
coefficient updates           1,239     500      129       140
other                         178       89       24        30
port clock tree               18        10       10        10
SRAM writes and addresses     1         5        0         0
carrier-recovery inputs       5         0        0         0
demapper, en, cr_valid gate   5         1        0         0
total                         1,446     605      163       180
============================= ========= ======== ========= ========

In 2.1, 1,360 of the 1,446 cells sit in the two coefficient engines, 916 of
them full adders, on the update paths from ``errors`` and ``signs`` to the
``g_coefficient[*]`` deltas, 17 to 21 cells deep with FAx1 outputs of up to
123 ps at SS. The repair on the global routes swaps the adders' threshold to
reach its margin, and the global routes read these paths about 10 ps worse
than extraction (t30-a: +28.33 ps worst after the second round, +38.24 ps on
the extracted wires, with every path through an SLVT cell at +42.6 ps or
more). 2.1 started that repair at -12.79 ps with 494 ends below 25 ps, 3.0
at +6.97 ps with 227. The cheap fix is the margin: 12 ps on the global routes
and the full 25 ps on the extracted wires, as hold already had, set in
``TOP_GROUTE_SETUP_MARGIN``. The paths were not restructured; a faster adder
form in synthesis would add cells against the top's cell goal.

The candidate
-------------

``make final-top gds-top views-top`` built t30-c's settings in build/vnle_top,
and every stage's DEF equals t30-c's byte for byte, as t30-g12's build had
equalled t30-g12. The project's own checks on t30-g12's build passed, and
t30-c differs from it only below the clock-tree stage: ``spares`` (revision value 0 0 1 0, all
728 top spares tied) and ``spares-negative``, ``scan-top`` (chain 0 1,551
flops inverted, chains 1 and 2 1,552, chain 3 73 inverted, 18,216 flops on
36 chains, 1,616 shifts), ``xprop`` (CONTROL read 0x1 at both addresses after
each reset), ``checks-targets``, ``flat-timing`` and its planted cases,
``checks-negative`` (the new PHASE_OFF reset fault included), ``ir-top`` and
``equiv-top-final``, which proved the final top netlist equal to the RTL
with no register named by hand (exit 0).

Recorded figures
----------------

After the tile's whole sign-off on the folded sources (SIGNOFF PASS, 28
passed, the figures of 2.1), ``signoff run signoff/vnle_top.toml --record``
on the candidate gave SIGNOFF PASS (29 passed) and wrote the top's rows of
runs/signoff.csv, whose ``vnle_top-eco`` rows of release 2.2 were dropped in
the same commit::

    figures: ... synth_cells=31848 ... cell_area_um2=6255.7 wire_length_um=5.6931e+05 power_mw=146.37 period_ns=0.8 setup_slack_ns=0.035236 hold_slack_ns=0.005772
    SIGNOFF PASS vnle_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The synthesized count moved from 31,729 to 31,848 (+0.4%) and setup from
+26.8 to +35.2 ps, beyond the record check's 2% band, as the review
expected (doc/design_review.rst, K3). The hand-off set of the candidate
passed ``make handoff-compare-2.2``: equal to 2.2's digest in pins, ports,
the top's LEF, the tile's DEF, GDS content and every tile view, with chain 0
(1,550 to 1,551 flops, inverted), the flop order of chains 0 to 3, 7,673
Liberty table maxima and 906 lines of each of the top's written constraints
listed as changed. The largest maxima moved because the timing model now
tabulates ``dm_sym_b[13]`` up to a larger load: its port buffer became a
BUFx16f (a BUFx3 in 2.2), and at the loads of both tables 3.0's transition is
the shorter.

Not run on the candidate: the planted cases of the interface comparison and
the hand-off load test, which the release run r38 runs.
