Top overflow and static drop
============================

Two faults were left after the first routed top (r06): four to ten
overflowed gcell edges in global route, all within about 10 um of a tile pin
edge, and a static drop of 9.3% (VDD) and 8.6% (VSS) against 1.5%.

Cause
-----

In front of each tile pin edge the tiles' M5 pins turn onto M4 and M6 while
the broadcast and row-bus wires run along the edge, so the horizontal layers
there are full. The spine's M5 straps stacked vias down to every rail in that
band, and each strap column lost M4 tracks. Most overflowed edges sat on those
columns, and a trial route without the spine's M3 to M5 power shapes fell
from six overflowed edges to one. The tile's pins were also packed at about
10.5 per um over the outer quarters of its edge and sparse between.

The drop was worst at the 32x46 SRAM ``u_line_short_b``, fed through a sparse
M5 macro grid, and the spine's M5 straps every 21.6 um were four times sparser
than the tile's.

Fix
---

* The tile's 414 signal pins keep the pin placer's order but sit on evenly
  spaced M5 tracks, 7.4 per um along the whole edge. The tile's floorplan
  check and sign-off still pass (SIGNOFF PASS, setup +36.2 ps, hold +8.8 ps).
* The top's rows stop 10.8 um short of each tile pin edge, so that band holds
  no cells, rails or via stacks, and the straps keep out of it.
* M5 straps every 5.4 um, six M6 pairs in the spine, M7 every 5.4 um, M8 and
  M9 every 10.8 um with the M9 straps as the supply pins, and M5 to M7 every
  1.08 to 2.16 um over the SRAMs.

Strapping the rails on M3 instead was tried and left 19 router violations.

Figures
-------

=================================== ================= =================
Figure                              Before            After
=================================== ================= =================
Overflowed edges after placement    4                 0
Overflowed edges after the tree     4                 0
Overflowed edges after repair       10                1
Sign-off drop, VDD / VSS            9.32% / 8.64%     1.19% / 1.21%
Setup WNS at SS, routed             +13.75 ps         +35.47 ps
Hold WNS at FF, routed              +5.9 ps           +5.71 ps
Router DRC                          0                 0
=================================== ================= =================

The edge left after repair (x 264.5 um, y 73.0 um, capacity 18, usage 19)
lies where the first M6 pair above the south band crosses an M5 strap column.
The router reports free tracks on it and the detailed route is clean. It is
listed as open. The drop after the fix was read by ``--only grid,ir,power``
with the tiles counted at no power, because the tile's own sign-off run had
not been repeated yet. The whole run of r08 counts them.
