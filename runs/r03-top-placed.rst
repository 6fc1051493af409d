Top placed and globally routed with the placed tile
===================================================

The top was synthesized with the eight tiles as hard macros read through the
placed tile's abstract and SS and FF timing views, then floorplanned as in
the top-level floorplan, placed, repaired and globally routed.

======================================= ==================
Figure                                  Value
======================================= ==================
Top's own cells after placement         46,159 (12,162 repair buffers)
Top's own flops                         4,723 (chains 1550, 1550, 1550, 73)
Setup WNS / TNS at SS, placed           +58.7 ps / 0
Setup WNS / TNS at SS, global route     +42.0 ps / 0
Hold WNS at FF before the tree          -14 ps
Global-route overflow                   3 gcell edges, one track each
======================================= ==================

The worst setup paths at global route are the demapper output registers to
their ports (+42 ps, 7 stages), the read mux of the core registers (+48.5 ps)
and the 512-symbol running sums (+50 ps). None fails.

Spine
-----

The spine was sized at 83.16 um from the wire count of its busiest section
(1,268 wires beside column 1 at no more than 60% of the adjusted M4 and M6
tracks). The router's own count at each section's middle was:

======= ======= ============ ===================
Section M4+M6   of adjusted  busiest gcell column
======= ======= ============ ===================
0       514     22.6%        736
1       785     34.5%        1,425
2       1,249   54.9%        1,446
3       432     19.0%        1,286
======= ======= ============ ===================

The placer put the coefficient engines beside column 2, not column 1, so
section 2 carries the most wires, still under 60%.

Overflow
--------

The three remaining overflows sit within about 6 um of the tile pin edges
beside columns 1 to 3 and at tile corners by the channel mouths. The gcells of
0.57 um do not line up with the tile edges, so the gcell rows along the pin
edges lose capacity to the blockage. Leaving M7 capacity beside the tile edges,
keeping pins clear of the supply straps, routability-driven placement at a
density of 0.45 and M5 straps every 21.6 um brought the count from about 66
to between one and six. A taller spine (86.4 um), wider keep-outs and more
router iterations did not clear the last ones, and a fence holding the
coefficient engines at the centre made it worse (14 overflows, +3.9 ps). The
overflow is open.
