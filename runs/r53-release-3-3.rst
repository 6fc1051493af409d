Release 3.3 signed off PASS
===========================

``make signoff-clean CLEAN_COMMIT=fa60200`` cloned the commit beside the
working checkout, built both levels from their sources to GDS, views of both
modes and the hand-off set in an empty build folder, signed off both levels
and ran every check of the project's own. It took 52 min 34.8 s and exited
0. The lock beside the checkout leaves the testbench, the vectors of the
five runs with a slave reset and the INFO expectation files of ``phase_off``
and ``registers`` out while the response valids and REVISION move; the
other 46 files were compared equal.

.. code-block:: text

    SIGNOFF PASS vnle_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS vnle_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS the interface of the set equals that of 3.2, with 28 CHANGED lines
    PASS the interface of the set equals that of 1.1, with 56 CHANGED lines and 5 items unchecked for want of an entry in the digest
    func   ff     hold       8.11      0.00        54.83         8.69          8.17        8.11        8.41     28.23 PASS
    PASS total cell count: 44,972 at the top and 8 x 13,429 in the tiles, 152,404 in all, 65% of the planned 235,000

============================ =================== ===================
Figure                       ``vnle_tile``       ``vnle_top``
============================ =================== ===================
Setup at SS / hold at FF     +38.19 / +7.72 ps   +26.28 / +8.09 ps
Power at TT, workload        8.207 mW            139.80 mW
Cell area                    1,950.5 um2         6,248.0 um2
Synthesized cells            12,227              33,705
Coverage, lines / branches   136 / 21, all       382 / 140, all
Mutants, all / control       30 of 30, 19 of 20  30 of 30, 20 of 20
Gate-level runs              24 of 24            24 of 24
Record                       17 of 17 items      18 of 18 items
============================ =================== ===================

The record check compared every figure with runs/signoff.csv as r52 wrote
it. Sign-off's netlist-to-RTL check of the top proved 4,103 of the 4,734
registers' next states and left 631 of its 17,665 compare points on 20,000
random cycles; the project's equivalence check of the final top netlist is a
full proof (EQUIVALENT).

The seed draws of mutants ran on the same sources beside the run, with
release 3.2's counts and survivors: seed 2 top 30 of 30 and 20 of 20, tile
29 of 30 (mutant 5) and 19 of 20 (97); seed 3 top 29 of 30 (18) and 20 of
20, tile 30 of 30 and 19 of 20 (117).

Files against the working build
-------------------------------

The clean build was compared with the working checkout's build of run r52.
Byte-equal: both levels' synthesized and final netlists and final
databases, the top's DEF of every stage from floorplan to final, the tile's
final DEF, and every file of the hand-off set except the manifest, the two
GDS files and the top's SPEF. The top's SPEF differs in its date line alone.
The two GDS files differ in their date records alone: ``python3
checks/handoff_compare.py checksum`` gives both the same content checksum
(``1d070f07...`` for the top, ``92e6a89d...`` for the tile, which is also
3.2's).

CI passed at ``fa60200`` from a fresh clone with an empty HOME (``env
HOME=/var/tmp/ci-home bash .ci/run``) in 12 min 46 s.
