Integration notes
=================

Dorking-VNLE is delivered as one hard macro, ``vnle_top``, with the eight
``vnle_tile`` copies and the four SRAMs inside it. The chip sees only the top
level's views (GDS, LEF, Liberty at SS and FF, the scan-inserted netlist and
the SDC). This page lists what the chip must provide at the macro's pins.

Clocks
------

``clk`` is the 1.125 GHz core clock (0.889 ns) and enters on the south edge at
the centre. ``s_axil_aclk`` enters on the north edge and must be ``clk``
divided by two by the chip's clock generator, with its rising edges on every
second rising edge of ``clk``. The crossings between the two clocks inside the
macro are timed as one-cycle paths and carry no synchronizers, so the two
clocks must be balanced at the macro pins:

========================================== ========
Item                                       Limit
========================================== ========
skew between ``clk`` and ``s_axil_aclk``    30 ps either way, at SS and at FF
``s_axil_aclk`` phase                       rising edge on a rising edge of ``clk``
========================================== ========

The macro's timing includes the 30 ps in the setup and hold uncertainty of
every crossing, in both directions. A larger skew at the pins is not covered
and cannot be repaired at integration.

Resets
------

Both resets are asynchronous and active low. Each is synchronized inside the
macro, so the chip may release them at any time.

================== =============== =====================================
Reset              Minimum length  Note
================== =============== =====================================
``rst_n``          8 ``clk`` cycles  core and tiles
``s_axil_aresetn`` 4 ``s_axil_aclk`` cycles  AXI4-Lite slave only
================== =============== =====================================

The clocks must run during a reset. While the core is in reset, the AXI4-Lite
slave does not accept a transfer, so a master waits rather than receiving an
error.

Scan
----

The macro has 36 scan chains on ``scan_in[35:0]`` and ``scan_out[35:0]``,
with ``scan_en`` high in shift. In shift the chip must drive both ``clk`` and
``s_axil_aclk`` with the same 5.0 ns shift clock, because chain 3 holds the
``s_axil_aclk`` flops. The chains use scan flops with an inverting output, so
a bit leaves a chain inverted once for each flop it has passed.

Port timing
-----------

Port budgets are given from the mean clock arrival at the macro's port
registers, as the external delay that the chip may spend.

============================== ======== ================
Interface                      Clock    External delay
============================== ======== ================
carrier recovery, in and out   ``clk``  0.578 ns
demapper, out                  ``clk``  0.400 ns
AXI4-Lite, in and out          ``aclk`` 0.800 ns
every port in shift            shift    2.0 ns
============================== ======== ================

Power
-----

The supply pins are on M9. Static IR drop inside the macro is held to 1.5% per
rail at the top level and 1.5% inside each tile, with each SRAM counted at
2 mW. The chip's own drop to the macro's pins comes on top.
