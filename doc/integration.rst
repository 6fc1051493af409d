Integration notes
=================

Dorking-VNLE is delivered as one hard macro, ``vnle_top``, of 399.654 x
199.800 um with its origin at the south-west corner. It contains the eight
``vnle_tile`` copies and the four SRAMs, and the chip sees it through the
hand-off views listed at the end of this page. These notes give what the chip
must provide at the macro's pins and keep around it. Figures that come from a
layout name the sign-off run they were read from (runs/), and they change a
little when the macro is rebuilt.

Pins
----

Every signal pin is a single rectangle on the edge of the outline, on a
routing track of its layer, and buses are laid out in bit order. The west and
east pins are on M4, the north and south pins on M7, and ``clk`` alone is on
M5. The table gives the pins of sign-off run r10 as its LEF places them,
which every later release keeps, with the stretch of the edge that each group
spans (y on the west and east edges, x on the north and south edges).

=================================== ================================================= ===== ===== ==== ================
Interface                           Ports                                             Edge  Layer Pins Stretch um
=================================== ================================================= ===== ===== ==== ================
Carrier recovery, carrier A         ``cr_sym_a``                                      west  M4    64   141.95 to 199.36
Carrier recovery, control and phase ``cr_valid``, ``cr_phase_valid``,                 west  M4    26   59.92 to 139.88
                                    ``cr_phase_err_a``, ``cr_phase_err_b``
Carrier recovery, carrier B         ``cr_sym_b``                                      west  M4    64   0.44 to 57.85
Demapper, carrier A                 ``dm_sym_a``                                      east  M4    64   141.95 to 199.36
Demapper, valid                     ``dm_valid``                                      east  M4    1    99.90
Demapper, carrier B                 ``dm_sym_b``                                      east  M4    64   0.44 to 57.85
AXI4-Lite write channels and clock  ``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``,     north M7    53   162.32 to 190.42
                                    ``s_axil_aclk``
AXI4-Lite read channels and reset   ``s_axil_ar*``, ``s_axil_r*``, ``s_axil_aresetn`` north M7    47   206.61 to 237.33
Core clock                          ``clk``                                           south M5    1    199.84
Core reset, scan enable, top chains ``rst_n``, ``scan_en``, chains 0 to 3             south M7    10   166.80 to 190.42
Scan chains of tile column 0        chains 4 to 7 and 20 to 23                        south M7    16   70.22 to 120.21
Scan chains of tile column 1        chains 8 to 11 and 24 to 27                       south M7    16   139.79 to 163.41
Scan chains of tile column 2        chains 12 to 15 and 28 to 31                      south M7    16   210.00 to 259.86
Scan chains of tile column 3        chains 16 to 19 and 32 to 35                      south M7    16   280.21 to 329.42
=================================== ================================================= ===== ===== ==== ================

These are 458 signal pins: 154 on the west edge, 129 on the east edge, 100 on
the north edge and 75 on the south edge. The M4 pins are 0.084 um deep, the
M5 pin 0.084 um and the M7 pins 0.070 um, and each lies in the preferred
direction of its layer, so the chip reaches it with a straight wire on that
layer. The ports themselves are described in the interface description
("Top-level ports").

Blockages and keep-out
----------------------

The LEF obstructs M1 to M9 over the whole outline, and the implant layers
of its cells' thresholds with them: LVTN and LVTP, and SLVTN and SLVTP for
the top's SLVT cells. No chip signal wire may cross the macro, so every chip
net between the north and the south edge, the two clock nets among them,
must be routed around it. The only shapes the chip may connect to are
the signal pins above and the M9 supply pins. The hand-off LEF gives the VDD
and VSS ports on M9 alone. The macro's rails and straps on M1, M2, M6 and M8
run to the west and east outline, and from release 1.1 their ends stand in
the LEF as obstruction on their own layers. Release 1.0 listed these ends as
VDD and VSS ports.

The chip must keep a band of 3.24 um (12 rows) around the macro free of its
own cells, rails and supply straps below M9, on every side. There are three
reasons:

* The macro's rows run to its west and east edges, and its M1 and M2 rails
  end on the outline every 0.27 um, alternating VDD and VSS. A chip row that
  abutted the macro would join its rails to these, and one off the macro's
  row grid would put VDD against VSS.
* Every signal pin is reached on its own layer (M4, M5 or M7), so the tracks
  in front of the pins must stay clear of cell pins, rails and the via stacks
  of the chip's straps.
* The band gives the chip's rows room for their end caps and taps. The macro
  keeps the same 3.24 um beside its own SRAMs and tiles, and it drops row
  pieces shorter than 14 um, which would get no tap. The chip should do the
  same with the row pieces it leaves beside the macro.

Power
-----

The macro has one supply, VDD and VSS at 0.70 V nominal. Its supply pins are
37 VDD and 37 VSS straps on M9, which run north to south over the whole
height of the macro, and the chip connects to nothing else.

==== ====== ========= ================== =========== =====================
Net  Straps Width um  First centre x um  Pitch um    Extent y um
==== ====== ========= ================== =========== =====================
VSS  37     1.6       2.7                10.8        0.261 to 199.539
VDD  37     1.6       5.9                10.8        0.261 to 199.539
==== ====== ========= ================== =========== =====================

Each VSS strap is 1.6 um from the VDD strap east of it and 6.0 um from the
VDD strap west of it. Because M9 is obstructed elsewhere, the chip's M9 over
the macro can only be these straps. The chip may continue them beyond the
north and south edges at the same x and width, but it must feed them along
their whole length from above. The chip's straps or bumps on the Pad layer,
which runs east to west, cross every M9 strap, with a V9 via array at each
crossing of the same net. The macro's drop analysis holds every point of each
M9 strap at the supply, and a strap fed only at its ends adds a drop along its
199 um that no figure below includes.

The power and the drop below are those of release 2.0's layout (sign-off
run r28; the release run gives the same layout), and its sign-off holds the
power under the workload to 150.0 mW. They are taken at TT
(0.70 V, 25 C) in the ``func`` mode with the extracted wires, and the
activity is that of the sustained workload, the testbench run
``test=workload``, which sign-off simulates on the final netlist (4,068
``clk`` cycles at 8 symbols per cycle, with AXI4-Lite reads and writes). Each
tile copy counts at the power that the tile's own sign-off run gives for
``u_tile_a0`` under the same workload.

=================================== ============ ===================================================
Part                                Power mW     Source
=================================== ============ ===================================================
Top level's own cells               39.33        workload activity, of which 6.51 clock tree,
                                                 12.32 registers and 20.50 logic
Tiles, 8 x 8.93                     71.45        workload activity, each from the tile's own run
SRAMs, 4 x 8.78 (estimate)          35.10        the typical view's 6.78 under the workload, plus
                                                 the 2 mW of the specification for each SRAM
Total                               145.88       208.4 mA per rail at 0.70 V
=================================== ============ ===================================================

The activity comes from a simulation without cell delays, so glitch power is
not counted. No other corner was analysed, and the Liberty views carry no
power data, so the chip's own power analysis must take these figures.

The specification allows 3% static drop per rail from the supply to any cell
of the macro, 21.0 mV at 0.70 V. The limits give each level of the macro
1.5% of it, counted from the level's own supply pins, and the chip's grid from
its supply down to the M9 straps must fit in what the macro leaves.

==================================== ================= ================= =======================================
Share                                VDD               VSS               Worst place
==================================== ================= ================= =======================================
Top level (limit 1.5%)               1.250%, 8.75 mV   1.313%, 9.19 mV   VDD at a clock buffer in the west
                                                                         column (29.48, 34.02), VSS at the 32x46
                                                                         SRAM ``u_line_short_b``
Tile (limit 1.5%)                    0.312%, 2.18 mV   0.350%, 2.45 mV   clock buffers at (21.28, 41.85) and
                                                                         (20.14, 41.58) in the tile
Macro, both levels                   1.562%, 10.93 mV  1.664%, 11.64 mV
Left to the chip                     1.438%, 10.07 mV  1.336%, 9.36 mV
==================================== ================= ================= =======================================

The shares left to the chip hold for this layout only. A later layout of the
macro may use up to the 1.5% of each level, so the chip must read the drop
again from the sign-off run that the hand-off manifest names.

Clocks
------

``clk`` is the 1.25 GHz core clock (0.800 ns) and enters on M5 at the centre
of the south edge. ``s_axil_aclk`` (1.600 ns) enters on M7 on the north edge
and must be ``clk`` divided by two by the chip's clock generator, with its
rising edges on every second rising edge of ``clk``. Both SDC clocks start at
0. The crossings between the two clocks inside the macro are timed as
one-cycle paths of 0.800 ns and carry no synchronizers, so the two clocks
must be balanced at the macro pins:

========================================== =================================================
Item                                       Limit
========================================== =================================================
skew between ``clk`` and ``s_axil_aclk``   30 ps either way, at the pins, at every corner
``s_axil_aclk`` phase                      rising edge on every second rising edge of ``clk``
========================================== =================================================

The macro's constraints add the 30 ps to the setup and hold uncertainty of
every crossing, in both directions. A larger skew at the pins is not covered
and cannot be repaired at integration. The two pins are 200 um apart across
the macro, which the chip's clock nets must go around. This is the one rule
for the chip's clock tree at the macro: the two pins within 30 ps of each
other. The insertion delays below differ between the clocks by more than
that (35.7 ps at SS), so the chip must not balance each pin to its own
insertion delay.

The insertion delay from each pin to the macro's registers is given below as
the mean clock arrival at the top level's own registers, which sign-off
reports for each clock and corner. It serves only as the reference from
which the port budgets count ("Port timing"). The tiles' registers are
clocked together with the top's, because the top's tree reaches each tile's
clock pin earlier by the tile's own insertion delay. The spread of the
arrivals is in the Liberty views as their minimum and maximum clock tree
paths.

========== ========== ========== ==========
Clock      SS ps      TT ps      FF ps
========== ========== ========== ==========
``clk``    308.0      232.7      190.3
``aclk``   343.7      249.4      194.1
========== ========== ========== ==========

The figures are those of the release 3.3 sign-off run r53 and are the same
in ``func`` and ``shift``. The port registers lie within 40 ps of the mean of
their clock. The symbol registers of the carrier inputs are clocked one tree
level ahead of the mean, so that each input needs at most one delay cell for
hold.

Resets
------

Both resets are asynchronous and active low. Each is asserted at its port
without a clock and released through a synchronizer inside the macro, so the
chip may assert and release them at any time. The clocks must run during a
reset.

================== ============================== =====================================
Reset              Minimum length                 Resets
================== ============================== =====================================
``rst_n``          8 ``clk`` cycles               core and tiles
``s_axil_aresetn`` 4 ``s_axil_aclk`` cycles       AXI4-Lite slave only
================== ============================== =====================================

While the core is in reset, the AXI4-Lite slave does not accept a transfer,
so a master waits rather than receiving an error. While ``s_axil_aresetn``
is low, ``s_axil_bvalid`` and ``s_axil_rvalid`` are low, and a response that
is open when it falls is dropped.

Port timing
-----------

Each budget is the external delay that the chip may spend on a port path,
counted from the mean clock arrival at the macro's port registers. The
minimum external delay of every port is 0.

====================================== ======= ======== ========================
Ports                                  Mode    Clock    External delay
====================================== ======= ======== ========================
carrier recovery, in and out           func    ``clk``  520 ps
demapper, out                          func    ``clk``  360 ps
AXI4-Lite, in and out                  func    ``aclk`` 720 ps
``scan_in``, ``scan_out``, chain 3     func    ``aclk`` 720 ps, not timed
``scan_in``, ``scan_out``, the others  func    ``clk``  520 ps, not timed
every data and scan port               shift   its own  2.0 ns
``rst_n``, ``s_axil_aresetn``          both             800 ps inside the macro
``s_axil_aresetn`` to the valids       func    ``aclk`` 720 ps each side, 160 ps
                                                        inside the macro
``s_axil_aresetn`` to the valids       shift   ``aclk`` 2.0 ns each side, 1.0 ns
                                                        inside the macro
====================================== ======= ======== ========================

The budgets keep the share of the period that they had at 1.125 GHz: 65% of
the ``clk`` period for carrier recovery and 45% for the demapper, and 45% of
the ``aclk`` period for AXI4-Lite.

Counting from the mean arrival means that the reference is the clock edge as
it reaches the macro's port registers, not the edge at the macro's clock pin.
When the chip clocks its own registers at the same time as the macro's port
registers, the budget is its whole path: from its launching register to the
macro pin for an input, and from the macro pin into its capturing register,
setup included, for an output. A chip register clocked later or earlier
than the macro's pin edge plus the insertion delay of "Clocks" gains or
loses that difference. The chip's tree still holds the two clock pins
within 30 ps of each other, and the insertion delays enter only this
reckoning of the budgets. The minimum of 0 means that the chip's data must
not change before the edge reaches the port registers. A chip whose
launching registers are clocked no earlier than the macro's meets it with
any path.

The committed constraints resolve the reference from the layout's clock tree
with a script of the sign-off installation (``sdc.tcl``). The hand-off SDC has
it resolved to a reference pin inside the macro, so a timer at the chip's
level reads it with nothing but the hand-off files and the kit's Liberty. The
budgets hold for inputs driven no weaker than ``BUFx4_ASAP7_75t_L`` and for
outputs loaded with at most 4 fF, which the constraints assume.

The reset ports are bounded inside the macro to 800 ps, one ``clk`` period,
from the pin to the synchronizer flops in both modes, and need no timing from
the chip there. ``s_axil_aresetn`` also gates ``s_axil_bvalid`` and
``s_axil_rvalid`` without a register, so that both are low while it is low.
That path is bounded inside the macro to what an ``aclk`` cycle leaves after
the AXI4-Lite budget on each side, so the valids are low at the next
``aclk`` edge when the chip asserts the reset within the input budget after
an edge. The ``func`` views carry it as a combinational arc. In ``func`` the scan ports carry no data. The constraints give them
the budget of their chain's clock, chain 3 on ``aclk`` and the others on
``clk``, so that no crossing is left unbounded, and their paths are not
timed.

A chip that times the macro by its views reads the views of the mode that it
checks, from the hand-off set ("Hand-off set"). Both modes describe the same
cell, ``vnle_top``, in libraries of their own names (``vnle_top_ss`` and
``vnle_top_shift_ss`` at SS), so each timing session or scenario of the chip
reads one mode's views.

=========== ==================================== ==================================================
Mode        Views                                Arcs
=========== ==================================== ==================================================
``func``    ``vnle_top_ss.lib``, ``_tt.lib``,    setup and hold of every data input, clock to output
            ``_ff.lib``                          of every data output, none on ``scan_in`` or
                                                 ``scan_en``
``shift``   ``vnle_top_shift_ss.lib``,           as in ``func``, and setup and hold of every
            ``_tt.lib``, ``_ff.lib``             ``scan_in`` bit on the clock of its chain and of
                                                 ``scan_en`` on both clocks
=========== ==================================== ==================================================

The ``func`` views time the macro with ``scan_en`` at 0 and leave the paths
from ``scan_in`` untimed, so they give the chip no check of its paths into
the chains. The ``shift`` views time ``scan_en`` as an input, with the
2.0 ns budget of the other shift inputs on both clocks, because it reaches
the flops of every chain, those of chain 3 on ``s_axil_aclk`` among them.
The views of both modes give the clock to output of every ``scan_out`` bit.
The top's shift views are written with the tiles' shift views in place, so
the arcs of chains 4 to 35 run through the tiles. A chip that times the
top's netlist with the tiles as macros reads ``vnle_tile_shift_ss.lib`` and
the others for them in ``shift``.

Scan
----

The macro has 36 scan chains on ``scan_in[35:0]`` and ``scan_out[35:0]``,
with ``scan_en`` high in shift. ``scan_en`` must be low in functional
operation, and the functional constraints time the macro with it at 0. In
shift the chip must drive both ``clk`` and ``s_axil_aclk`` with the same
5.0 ns (200 MHz) shift clock, because chain 3 holds the ``s_axil_aclk``
flops. Chains 0 to 3 are the top level's, and chain ``4 + 4t + k`` is chain
``k`` of tile ``t``, with ``t`` counting ``u_tile_a0`` to ``u_tile_a3`` and
then ``u_tile_b0`` to ``u_tile_b3``.

=============== ========== ====== ======== ================================================ ===============================================
Chains          Clock      Flops  Inverted First flop (next to ``scan_in``)                 Last flop (next to ``scan_out``)
=============== ========== ====== ======== ================================================ ===============================================
0               ``clk``    1,551  yes      ``u_input_stage.port_sym_b[63]``                 ``u_input_stage.port_sym_a[1]``
1               ``clk``    1,552  no       ``u_window_sums_b.short_upper[11]``              ``u_coef_engine_a.g_part[0].upper[1]``
2               ``clk``    1,552  no       ``u_output_stage.dm_sym_b[52]``                  ``u_output_stage.dm_sym_a[48]``
3               ``aclk``   73     yes      ``u_axil_slave.write_data[8]``                   ``u_axil_slave.s_axil_bvalid``
``4 + 4t``      ``clk``    384    no       ``u_phase.pe_term[0]``                           ``reset``
``4 + 4t + 1``  ``clk``    384    no       ``u_gradient.grad_err[17]``                      ``u_gradient.grad_err[11]``
``4 + 4t + 2``  ``clk``    384    no       ``u_terms.x_cur[10]``                            ``u_terms.x_cur[11]``
``4 + 4t + 3``  ``clk``    384    no       ``coefficient[6].value[5]``                      ``u_gradient.grad_sign[13]``
=============== ========== ====== ======== ================================================ ===============================================

The table gives release 3.3, whose tiles' chains are 3.1's. The top holds 4,655 ``clk`` flops and 73
``aclk`` flops, and each tile 1,536, so the chains hold 17,016 flops in all.
Tile flops are named within their tile, and every tile has the same chains.
Both levels are stitched by location, so the order between the first and the
last flop is that of the scan-inserted netlists of the hand-off set
(``vnle_top.v``, ``vnle_tile.v``), from which test patterns are generated. The lengths are those of the
scan-inserted netlists, as the project's chain trace (``make scan-top``, run
on each release's own build) reads them. A chain marked inverted returns the
complement of the bit shifted in, because its flops and inverters invert an
odd number of times. The four flops of the two reset synchronizers are not on
any chain, and neither are the spare flops (104 at the top and 10 in each
tile), whose clock, data and scan inputs are tied low.

In releases 2.1 and 2.2 the top had 4,654 ``clk`` flops, chain 0 held 1,550
of them and was not inverted, and the chains held 18,215 flops. Release 3.0
adds the PHASE_OFF flop to a top ``clk`` chain, and its tiles' chains were
421 (inverted), 422, 421 (inverted) and 422 flops long, 1,686 in each tile.
Release 3.1 takes 150 flops out of each tile (152 product flops less, two
flops more for the coefficient loads), so each tile chain holds 384 flops
and none inverts, and the macro's chains hold 17,016 flops. The top's chains
keep 3.0's lengths and inversion. Both levels are stitched again by location,
so the order of every chain changes, and test patterns must be generated
again from 3.1's scan-inserted netlists.

Metal revisions
---------------

The macro is prepared for changes in the metal layers alone. Each level
carries spare cells in clusters, fixed in its rows with their inputs tied low
and their outputs open: 10 clusters of 13 cells in each tile and 52 clusters
of 14 cells at the top, 1,768 cells of the macro in all. They take no part in
the function, the timing or the scan chains, and they leak about 1.9 uW at
TT. The top-level floorplan ("Spare cells", "Metal-only changes") gives
their grid, their kinds and how a change takes them.

INFO bits 7:4 give the revision of the macro (``REVISION``, read-only). It is
5 in release 3.3, so INFO reads 0x58. It changes with every build that
software or a tester must tell apart, a metal revision as well as a new mask
set that stitches the scan chains again, so software can read the build
there and a tester can check it before it applies the build's patterns.
Each bit comes from a pair of tie cells at the centre of the spine, and a
metal revision sets a bit by moving its net to the other cell of the pair.
Every pair keeps both cells, so a metal revision of 3.3 can take the next
value, 6. The specification gives the value of every release ("Revision").

A metal-only change keeps everything that the chip's base layers hold: the
macro's outline, its pins with their layers, shapes and order, the cells and
fill of both levels in their places, and the taps. It may change the wires
and vias of the routing layers, so the netlist, the parasitics, the Liberty
views and the test patterns of a metal revision are new, while the LEF
abstract of the macro stays as released. A change that takes a spare flop
into a scan chain lengthens that chain by one and inverts it once more, and
the chain table above then changes with it.

Hand-off set
------------

``make handoff`` collects the views of both levels in one folder, with a
manifest that lists each file with its checksum, the commit it was built from
and the sign-off run that judged each level's layout. Releases 3.0 and 3.1 have
one set each, where 2.2 had a second set for its metal change.

============= ======================================= =========================================
View          Top level                               Tile
============= ======================================= =========================================
Layout        ``vnle_top.gds``                        ``vnle_tile.gds``
Abstract      ``vnle_top.lef``                        ``vnle_tile.lef``
Timing, func  ``vnle_top_ss.lib``, ``_tt.lib``,       ``vnle_tile_ss.lib``, ``_tt.lib``,
              ``_ff.lib``                             ``_ff.lib``
Timing, shift ``vnle_top_shift_ss.lib``, ``_tt.lib``, ``vnle_tile_shift_ss.lib``, ``_tt.lib``,
              ``_ff.lib``                             ``_ff.lib``
Netlist       ``vnle_top.v``, scan-inserted           ``vnle_tile.v``, scan-inserted
Parasitics    ``vnle_top.spef``                       ``vnle_tile.spef``
Constraints   ``vnle_top.func.sdc``,                  ``vnle_tile.func.sdc``,
              ``vnle_top.shift.sdc``                  ``vnle_tile.shift.sdc``
============= ======================================= =========================================

Release 3.0 takes the place of 2.2 in the chip without a change to the
chip's floorplan. It is a revision of every layer that builds 2.2's function
into the source, where 2.2 made it in the metal of 2.1's layout. Its ports
behave as 2.2's cycle for cycle, apart from INFO, which reads 0x28 in place
of 0x18, and the top's scan chains in ``shift`` (see "Scan"). Against 2.1 it
also adds PHASE_OFF in CONTROL bit 1 (interface description, "PHASE_OFF").
While PHASE_OFF is 1, ``cr_phase_valid`` stays low and the phase errors keep
advancing, so carrier recovery must take a phase error only with its valid.
PHASE_OFF resets to 0, and while it is 0 the ports behave as 2.1's, INFO and
the chains aside. Every write to CONTROL at 0x00 with strobe 0 sets it from
bit 1, also a write meant only for FREEZE of carrier A, so software written
for 2.1 that writes 0x0 or 0x1 there clears it.

At its own commit (``276a5f6``) release 3.0 was held to the interface of
release 2.2 with 2.2's tile equal in every view: the top's ``clk`` chains,
their flop order, the values of the top's Liberty arcs and its written
constraints were the only changes. The chip therefore saw new chains at the
top, new values in the top's timing views and new constraints written from
the new layout, and read 2.2's tile views unchanged.

Release 3.1 takes the place of 3.0 with both levels laid out again for tile
power, without a change to the chip's floorplan. Its ports behave as 3.0's
cycle for cycle, apart from INFO, which reads 0x38 in place of 0x28, and the
scan chains in ``shift`` (see "Scan"). Each tile draws 8.21 mW on the
sustained workload at TT in place of 8.91 mW. The chip reads new timing
views and a new abstract of the tile, whose outline and pins are 3.0's, and
must generate its test patterns again. ``make handoff-compare-3.0`` holds
the set to the interface of release 3.0 (``checks/interface/vnle_top-3.0.json``, written
from a rebuild of 3.0's commit). It fails unless these are equal: the LEF
outline, the 458 signal pins with their layers, shapes and order, the top's
whole LEF apart from comments, the 33 netlist ports, the register map, the
Liberty arcs, and the tile abstract's outline and 415 signal pins with their
layers, shapes and order. The top's ``clk`` chains and each tile's chains may
change their flop count and must then stay within one flop of each other,
while the ``aclk`` chain keeps its length and inversion. It lists as changed
the tile's views, GDS and final DEF, INFO (0x38 in place of 0x28), the flop
order of every chain, the values of the Liberty arcs and the top's written
constraints. ``make handoff-compare`` still holds the set to the interface of
release 1.1 as well.

Release 3.2 (commit ``5895cd2``, SIGNOFF PASS at both levels in run r50)
takes the place of 3.1 with the top laid out again and 3.1's tile unchanged
in every view. Its ports behave as 3.1's cycle for cycle,
apart from INFO, which reads 0x48 in place of 0x38, and the scan chains in
``shift``. The top's symbol registers of the carrier inputs load at every
clock edge, which nothing outside the macro can see. The chip reads new
timing views and a new netlist of the top, 3.1's views of the tile, and must
generate its test patterns again. ``make handoff-compare-3.1`` holds the set
to the interface of release 3.1 (``checks/interface/vnle_top-3.1.json``,
written from a rebuild of 3.1's commit ``1d10ccf``): the macro's LEF
outline, signal pins with their layers, shapes and order, the top's LEF
apart from comments, the netlist ports, the register map and the Liberty
arcs must be equal, the tile's views, GDS content, final DEF and abstract
must be 3.1's own, and every chain keeps its length and inversion. It lists
as changed the top's netlist, the values of the Liberty arcs, the top's
written constraints, the flop order of the chains and INFO.

Release 3.3 takes the place of 3.2 with the top laid out again and 3.1's
tile unchanged in every view it had. Its ports behave as 3.2's cycle for
cycle, apart from INFO, which reads 0x58 in place of 0x48, the scan chains
in ``shift``, and ``s_axil_bvalid`` and ``s_axil_rvalid``, which are low
while ``s_axil_aresetn`` is low ("Resets"). The set adds the ``shift``
timing views of both levels. The chip reads new timing views and a new
netlist of the top and must generate its test patterns again. ``make
handoff-compare-3.2`` holds the set to the interface of release 3.2
(``checks/interface/vnle_top-3.2.json``, written from the layouts of commit
``3e4e107``, which are release 3.2's) with the rules of the 3.1 comparison.
It lists as changed, besides those, the new arcs from ``s_axil_aresetn`` to
the two valids in the ``func`` views and each ``shift`` view with the scan
inputs that it times, and fails on any other arc that comes or goes.

The timing views are extracted from the final layout and its parasitics,
one view for each mode and corner of the kit, each written in a session of
its own and without the constraints' driving cell. The ``func`` views come
from the ``func`` constraints at the 0.800 ns core clock, and the ``shift``
views from the ``shift`` constraints at the 5.0 ns shift clock, with
``scan_en`` timed as an input ("Port timing"). The ``func`` views keep
their file names, so the chip reads 3.3's views in place of 3.2's. The sets
of release 3.2 and earlier hold no ``shift`` views. The corners are these:

====== ========= ============
Corner Supply    Temperature
====== ========= ============
SS     0.63 V    100 C
TT     0.70 V    25 C
FF     0.77 V    0 C
====== ========= ============

The kit has one set of extraction rules, so one SPEF serves every corner. The
top's netlist holds the tiles and the SRAMs as instances. The SRAMs
(``fakeregfile_32x46`` and ``fakeregfile_128x64``) are the kit's, which has
their LEF and a typical Liberty view but no layout. Their cells in the GDS
are therefore empty, and the chip takes their views from the kit.

Estimates
---------

The SRAMs have only a typical Liberty view and an estimated power, so these
figures are estimates:

* The timing of every path to or from an SRAM at SS and FF, where the SRAMs'
  own delays take the typical view with a 10% derate each way. No port path
  passes through an SRAM.
* The power of each SRAM, its typical view's power under the workload plus
  the 2 mW of the specification (35.10 mW of 145.88 mW in release 2.0), and
  with it the total power.
* The static drop of both rails, which rests on that power. The top level's
  worst VSS drop lies at an SRAM, so that figure rests on the estimate most
  directly.
