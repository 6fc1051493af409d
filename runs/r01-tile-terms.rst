Tile size against the number of second-order terms
===================================================

The tile was synthesized at the slow corner (SS, LVT, 889 ps clock) for each
legal value of ``SECOND_ORDER_TERMS``, before scan, clock tree and repair, to
choose the value that comes nearest the plan's 27,000 cells per tile.

== ====== ===== ========== ======================
K  Cells  Flops Area (um2) Worst slack, estimate
== ====== ===== ========== ======================
4  9,261  1,295 1,179.4    +4 ps
5  9,573  1,397 1,256.6    +2 ps
6  10,212 1,492 1,343.1    +3 ps
7  10,983 1,587 1,428.9    +8 ps
8  11,547 1,682 1,512.0    +3 ps
== ====== ===== ========== ======================

Every value lies far below the plan, because the kit's full-adder and
majority cells build the multipliers with few cells. K = 8 comes nearest and
was chosen. The tile is about 11,500 cells before scan and repair, so the
design as a whole is well under the 235,000 cells that the requirements
estimate. Nothing was added to reach a size.

The worst path at K = 6 ran through a 10x17 product of the third-order kernel
(16 cells, about nine full adders), and before repair through a 10x10 product
whose term register drove 22 loads.
