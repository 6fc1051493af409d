Release 2.2 metal change: plan
==============================

Release 2.2 adds PHASE_OFF (CONTROL bit 1) and moves REVISION to 1 in the
metal layers of release 2.1's routed top, from the spares that 2.1 placed
(doc/floorplan.rst, "Spare cells" and "Metal-only changes"). This plan was
made from 2.1's routed layout as make rebuilds it, before the edit. Its
timing figures come from ``make eco-plan`` (``flow/eco/plan.tcl``), which
times the assembled macro, both levels' netlists with their extracted
parasitics, one mode and corner a session, as flat timing does. The edit
itself is ``flow/eco/edit.tcl`` and ``flow/eco/route.tcl``, with its settings
in ``flow/eco/settings.mk``.

Logic
-----

The register file holds every net the change reads, so the change needs
one cluster there (cluster 30, at x = 244 to 247 um, y = 119.6 um), one spare
buffer of cluster 25 and one gate of cluster 22 near ``cr_phase_valid``'s
next-state logic. The spare flop has only an inverted output, so it holds
PHASE_OFF and drives its complement, ``eco_phase_off_n``.

.. list-table::
   :header-rows: 1

   * - Function
     - Spare
     - Connection
   * - PHASE_OFF register
     - ``spare_c30_flop0`` (SDFHx1)
     - CLK on the clock leaf, D from the clear gate, QN drives
       ``eco_phase_off_n``; SE and SI stay tied, so the flop is off the chains
   * - hold or load
     - ``spare_c30_ao0`` (AO22)
     - (load enable and write data bit 1 inverted) or (load enable inverted
       and ``eco_phase_off_n``)
   * - core reset clear
     - ``spare_c30_nor0`` (NOR2)
     - NOR of the core reset and the AO22, into D
   * - read decode of offset 0
     - ``spare_c30_nand0`` (NAND2)
     - NAND of "offset bits 3:0 zero" and "offset bits 6:4 zero"
   * - CONTROL bit 1 read term
     - ``spare_c30_oai0`` (OAI21), ``spare_c30_inv0`` (INV)
     - the inverted part value of read bit 1 is ANDed with (not offset 0 or not
       PHASE_OFF) and fed to ``read_data[1]``'s multiplexer in place of the old
       net
   * - wire west
     - ``spare_c30_buf0``, ``spare_c25_buf0`` (BUFx2)
     - ``eco_phase_off_n`` to cluster 22, 115 um
   * - ``cr_phase_valid`` gate
     - ``spare_c22_ao0`` (AO22, B inputs left tied)
     - ``cr_phase_valid``'s next state AND ``eco_phase_off_n``, ahead of the
       buffer that carries it west
   * - REVISION 1
     - ``g_revision[0]`` tie pair
     - the net of INFO bit 4 moves from ``u_tie_low`` to ``u_tie_high``

The netlist already has a net for each term, so no term is built from spares
beyond the offset-0 NAND. The edit finds each by its relation to a named
register (for example, the enable is the input of ``freeze_a``'s AO33
whose inverter is also an input, and it must come from write strobe 0) and
stops if the structure differs.

Existing nets touched
---------------------

Places are the drivers' lower-left corners in um. Lengths are the routed
length before the change and the estimated length after it (half the
perimeter of the new pins' box added to the old route).

.. list-table::
   :header-rows: 1

   * - Net
     - Meaning
     - Driver, place
     - Loads
     - Length now
     - Estimate
   * - ``_35464_``
     - load enable of FREEZE A
     - AND4x1 ``_62364_``, (237.6, 111.5)
     - 2
     - 0.6
     - 17
   * - ``_35465_``
     - its complement
     - INVx1 ``_62365_``, (238.0, 111.8)
     - 1
     - 0.3
     - 16
   * - ``_00882_``
     - write data bit 1, inverted
     - ``write_data_sampled[1]``, (206.2, 125.8)
     - 1
     - 0.3
     - 45
   * - ``net45598``
     - core reset, nearest copy
     - BUFx3 ``load_slew45598``, (231.3, 110.4)
     - 3
     - 59.9
     - 85
   * - ``_07328_``
     - read offset bits 3:0 zero
     - AND4x2 ``_37429_``, (237.2, 123.7)
     - 4
     - 18.3
     - 32
   * - ``_07376_``
     - read offset bits 6:4 zero
     - AND3x1 ``_37477_``, (237.8, 110.7)
     - 5
     - 5.1
     - 23
   * - ``_07453_``
     - read part bit 1, inverted
     - AND4x1 ``_37553_``, (237.6, 108.0)
     - 1
     - 18.5
     - 21
   * - ``_35478_``
     - ``cr_phase_valid`` next state
     - AND3x2 ``_62378_``, (167.6, 105.0)
     - 1
     - 36.6
     - 19, then 27 from the gate
   * - ``_07577_``
     - INFO bit 4
     - TIELO of ``g_revision[0]``, (199.8, 99.4)
     - 1
     - 48.6
     - 49, from the TIEHI beside it
   * - ``clknet_leaf_59_clk``
     - clock leaf of the flop
     - BUFx4 ``clkbuf_leaf_59_clk``, (235.7, 124.5)
     - 12
     - 12.4
     - 26

The new nets are short inside cluster 30 (under 3 um each), 15 um from
the inverter to ``read_data[1]``'s multiplexer, and 62 um and 52 um on the
two legs west.

Clock leaf
----------

The flop must sit on a leaf of the free-running core clock, never behind a
gate enabled by ``en`` (a flop there misses its reset and writes made during
a stall). The edit fails if its leaf has anything but buffers between it and
``clk``; ``make eco-edit-negative`` shows it refusing
``cr_phase_err_a``'s leaf, which is behind ``u_phase_sum.u_error_gate``.
The leaves near the flop (at 244.3, 119.6 um) at SS for slew and FF for the
worst hold slack of their sinks' data pins, the same in both modes:

.. list-table::
   :header-rows: 1

   * - Leaf
     - Driver
     - Sinks
     - Slew at SS
     - Worst sink hold at FF
     - Nearest sink
   * - ``clknet_leaf_59_clk``
     - BUFx4
     - 12 registers
     - 32.7 ps
     - 15.6 ps
     - 13.3 um
   * - ``clknet_leaf_56_clk``
     - BUFx4
     - 8 registers
     - 32.2 ps
     - 13.9 ps
     - 11.9 um
   * - ``clknet_leaf_65_clk``
     - BUFx4
     - 7 registers
     - 32.7 ps
     - 12.6 ps
     - 11.3 um
   * - ``clknet_leaf_30_clk``, ``_35_``, ``_29_``, ``_45_``
     - BUFx12f
     - clock gates only
     - 8 to 15 ps
     - over 100 ps
     - 2.5 to 11.7 um

The leaves that feed clock gates lie closest, but they sit a gate and a
buffer ahead of the registers, so a flop there would launch the short
read-back path tens of picoseconds early. Leaf 59 has the most hold to spare
of the three register leaves and also clocks ``read_data[1]``, so the
read-back path launches and captures on one leaf. A 13 um branch with the
SDFHx1 clock pin adds about 2.9 fF to the BUFx4, which by the review's
figure of 14.6 ps for 5.1 fF raises its slew to about 41 ps, well under the
top's 53.1 ps worst and the 60 ps limit, and delays its other sinks by about
1.8 ps at FF. The edit times every sink of the leaf at FF in both modes on the
global routes and stops under 5 ps. The hold cell of cluster 30
(``spare_c30_hold0``) stays in reserve.

Timing budget
-------------

Each path that the change lengthens keeps at least 15 ps of flat setup at
SS and 5 ps of hold at FF. The added delay is budgeted at 0.46 ps/um of wire
at SS (doc/floorplan.rst, "Spare cells") and about 20 ps a gate. Added delay
only raises hold on a lengthened path, so its hold budget is its hold today.
Worst paths through each touched net, flat, in 2.1 (shift mode reads the same
hold and over 4 ns of setup):

.. list-table::
   :header-rows: 1

   * - Through
     - Setup at SS
     - Added, budgeted
     - Setup left
     - Hold at FF
   * - load enable and complement
     - +426.0 ps
     - 10 ps (16 um branch)
     - +416 ps
     - +51.9 ps
   * - write data bit 1
     - +236.7 ps
     - 25 ps (45 um branch)
     - +212 ps
     - +36.3 ps
   * - core reset copy
     - +230.6 ps
     - 15 ps (25 um branch)
     - +216 ps
     - +67.6 ps
   * - read offset decodes
     - +163.6 ps
     - 10 ps
     - +154 ps
     - +104.2 ps
   * - read part bit 1 into ``read_data[1]``
     - +135.2 ps
     - 50 ps (OAI21, INV, 18 um)
     - +85 ps
     - +29.7 ps
   * - ``cr_phase_valid`` next state
     - +396.6 ps
     - 25 ps (AO22, 10 um)
     - +372 ps
     - +55.9 ps

New paths: the load logic into the flop (about 150 ps of logic from the write
registers, with 800 ps), the read-back path (flop, OAI21, INV, OAI22 on one
leaf, about 40 ps at FF against a hold time of about 10 ps), and the wire
west (flop, two BUFx2 and the AO22 over 115 um, about 150 ps at SS). None
comes near either bound. The run record of the change gives every figure
after the edit.

Scan
----

The PHASE_OFF flop stays off the chains: its SE and SI stay on the cluster's
tie net, so it captures D in every cycle, in shift as in function, and the
chains keep their lengths and inversion. Its own faults and those of its
load logic (the AO22 and NOR2) are not covered by the chains' patterns, since
no chain loads or reads it. Its read-back and valid gates are observed
through ``read_data[1]`` and ``cr_phase_valid``, which are on chains, but
the flop's state is not controlled, so those faults count as untested too.
During shift the flop follows the load logic, whose inputs change as the
chains shift, so its value after shift is unknown. That is harmless because
every use of the macro after test starts with the core reset, which clears
PHASE_OFF, as it clears FREEZE and every other register that the interface
gives a reset value.
