Tile placed at eight second-order terms
=======================================

The tile was synthesized at eight terms (11,702 cells, 1,686 flops), given a
square floorplan at 58% utilization after the scan-flop swap, and placed with
timing-driven placement, four location-ordered scan chains and design repair.
Timing is read at SS 0.63 V 100 C with 5% OCV derates, 27 ps setup
uncertainty and ideal clocks, and hold at FF with 8 ps.

============================ ============= =============
Figure                       Six terms     Eight terms
============================ ============= =============
Core                         52.6 x 52.9   55.8 x 56.2 um
Abstract                     54.8 x 55.1   57.9 x 58.3 um
Utilization after repair     61.0%         60.2%
Setup WNS at SS              +36.7 ps      +20.3 ps
Setup TNS at SS              0             0
Hold WNS at FF               -1.9 ps       -1.8 ps
Scan chains                  4 x 374       421, 422, 421, 422
============================ ============= =============

The worst setup paths run from the term registers of cycle 7 through the
10x10 products of cycle 8 (24 stages), so the stage split of the specification
holds with margin once repair has sized the term registers' drivers. ``en``
reaches every clock-gate enable with 260 ps to spare against its 450 ps
budget. The hold misses are all on ``coef_second`` inputs, which have a zero
input delay and ideal clocks, and are left to hold repair after the tree.

The placed netlist was proved equal to the RTL with ``scan_en`` held at 0 and
the scan outputs removed, and the floorplan check passed all twelve items. The
check was seen to fail once on a copy of the DEF with one pin moved to the
south edge.
