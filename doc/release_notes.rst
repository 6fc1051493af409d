Release notes
=============

Release 1.0
-----------

Release 1.0 of Dorking-VNLE is commit ``1c37c24``. ``make signoff-clean``
built it from a fresh clone beside the working checkout and gave SIGNOFF PASS
at ``vnle_tile`` and at ``vnle_top``, with the locked limits compared, and
every check of the project's own passed, the load test of the hand-off set
among them (run r13, 2026-12-25). The hand-off manifest of that run names the
commit and both sign-off runs.

Delivered
~~~~~~~~~

``make handoff`` writes the hand-off set into build/handoff/. It holds, for
``vnle_top`` and for ``vnle_tile``:

========================== =====================================================
File                       Content
========================== =====================================================
``LEVEL.gds``              layout, the top with the tiles' layouts merged
``LEVEL.lef``              abstract, with pins, obstructions and M9 or M6 supply
                           pins
``LEVEL_ss.lib``,          timing views at SS, TT and FF, each written with only
``LEVEL_tt.lib``,          its own corner loaded, with the outline as the area
``LEVEL_ff.lib``
``LEVEL.v``                scan-inserted netlist of the final layout
``LEVEL.spef``             parasitics of the final layout
``LEVEL.func.sdc``,        constraints of each mode, written from the final
``LEVEL.shift.sdc``        layout with the port budgets tied to their reference
                           pins, so that they read with nothing but the set and
                           the kit's Liberty
``MANIFEST.txt``           each file's checksum, the commit and the sign-off run
========================== =====================================================

The integration notes give what the chip must provide at the macro, and the
interface description gives the ports and registers.

Sign-off
~~~~~~~~

The figures are those of run r13.

========================================= ===================================
Figure                                    Value
========================================= ===================================
Tile setup at SS / hold at FF, sign-off   +36.2 ps / +8.8 ps
Top setup at SS / hold at FF, sign-off    +37.0 ps / +7.4 ps
Flat timing, func, SS / FF                +30.65 ps / +7.55 ps
``en`` into the column-3 tiles            196.7 ps of its 450 ps budget
Worst clock-pin slew at SS                44.2 ps tile, 51.3 ps top (60 ps)
Static drop of both levels                1.19% VDD, 1.53% VSS (3%)
Power at TT under the workload            137.8 mW (estimate)
Hand-off set timed alone, top             +36.19 ps setup at SS, +7.60 ps
                                          hold at FF
Flow's drop under the workload, top       0.95% VDD, 1.30% VSS
Cells                                     158,828 (51,116 + 8 x 13,464)
========================================= ===================================

Open items
~~~~~~~~~~

* The cell count is below the estimate of about 235,000, because every
  accepted number of second-order terms gives a tile of about half the planned
  27,000 cells. The design was neither padded nor cut.
* The global route after the first of the top's two repair rounds still has
  one edge one track over its adjusted capacity. The route that detailed
  routing starts from has none (r10).

Estimates
~~~~~~~~~

The SRAMs have only a typical view. Paths through them carry a 10% derate each
way at every corner, their power is that view's under the workload plus the
2 mW that the specification counts for each SRAM, and the power and drop
figures that include them are estimates. The power of each tile copy at the
top is that of the tile's own run under the same workload.
