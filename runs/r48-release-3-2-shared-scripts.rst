Release 3.2 signed off again with shared scripts
================================================

After r47 the top's scripts and the side-by-side benches were rearranged
so that each procedure and each block of checking code stands once:

* ``flow/top/clock_nets.tcl`` holds ``clock_driver``, which the port lead
  (clock-tree stage) and the port table had each defined.
* ``flow/top/parasitics.tcl`` reads the routed parasitics, the constraints
  and the parasitics again, for the routed stages' timing, the views, the
  port table and the threshold trace.
* ``flow/correlate.py`` reads both of a session's tables with one function.
* ``checks/compare/vnle_input_compare_pair.sv`` holds 3.1's input stage and
  the candidate side by side, for the simulation and for the proof.
* ``checks/compare/vnle_compare_common.sv`` holds the random spans and the
  value comparison that the tile's and the input stage's benches share.

The clock-tree stage's inputs changed, so the top was laid out again from
its placement in the working checkout. The clock-tree, routed, repaired and
final DEFs, the final netlist, the LEF and the three Liberty views are
byte-equal to those of r47, and the final SPEF differs in its date line
alone. The port table, the correlation report of r46's layout and the
threshold trace give the same figures. Every side-by-side run, planted fault
and proof of the two benches printed the same counts and verdicts as before
(the tile's runs now also name ``K`` in their first line).

``make signoff-clean CLEAN_COMMIT=02de505`` then built both levels from a
fresh clone, with an empty build folder, and ran the whole ``make
signoff``. It took 45 min 44 s (four threads a tool session).

Verdicts::

    SIGNOFF OPEN vnle_tile (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN vnle_top (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels, goals; not applicable: frozen, antenna, rebuilt, faults

The open items are the rows of ``signoff/pending``, as in r47: the locked
testbench holds INFO to 0x38 and release 3.2 reads 0x48. ``make bench-info``
passed in the clone. Every check of the project's own passed, the same list
as in r47. The figures equal r47's to the last digit that sign-off reports:

=============================== ============ ============
Figure                          Tile         Top
=============================== ============ ============
Setup at SS                     +38.19 ps    +30.26 ps
Hold at FF                      +7.72 ps     +6.91 ps
Power at TT, workload           8.207 mW     139.28 mW
Placed cells / cell area        13,429 /     44,179 /
                                1,950.5 um2  6,184.5 um2
Flat timing, SS / FF            -            +27.75 / +6.35 ps
=============================== ============ ============

Nothing in this run was left out or waived beyond the pending rows.
