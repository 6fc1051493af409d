Release 1.2 without route overflow
==================================

Release run r19 signed off with one open process item: the last global route
before detailed routing, at the end of the second repair round, left one M2
edge one track over its adjusted capacity, in the spine beside carrier B's
coefficient engine::

    violation type: Horizontal congestion
      comment: capacity:15 usage:16 congestion:1
      bbox = (216.0300, 72.9600) - (216.6000, 73.5300)

The global routes after placement and after the tree had none; the first
repair round left two edges and the second one. The 55 cells within 2 um of
that edge are mostly full adders (``FAx1``) of the coefficient engine's
gradient sums, with their five pins on M1, and rebuffers and slew buffers
among them: the repair rounds put cells into a cluster of pin-dense adders
whose M2 access was already full.

=====  ================================================ ======= ======= ====== ====== ============ ========
trial  change                                           cells   um2     setup  hold   sign-off     overflow
                                                                        (flow) (flow) setup/hold   (route)
=====  ================================================ ======= ======= ====== ====== ============ ========
D      release r19                                      40,494  5,620.9 +25.3  +8.1   +34.2/+6.8   0, 2, 1
E      a free site beside each adder in every placement 41,945  5,795   +40.5  +8.2   not kept     1, 0, 0
F      a free site beside each adder in the route       40,519  5,618.1 +24.8  +8.1   +37.5/+5.8   0, 0, 0
       stage's legalization only
=====  ================================================ ======= ======= ====== ====== ============ ========

The overflow column gives the route stage's global routes after the tree,
after round 1 and after round 2, in edges over capacity.

E. Padding the adders from the first placement on changed the placement:
the global route after placement (``make groute-top``) then had one edge
over, the placement's setup repair rebuilt 4,284 cones against 1,294, and the
top had 1,450 more cells. Rejected.

F. Padding only in the repair rounds' legalization, after the tree, left
the placement and the tree as in D and gave no overflow in any global route
of the route stage, with detailed routing clean. Sign-off read +37.5 ps of
setup and +5.8 ps of hold, 2.3 ps under the flow's +8.1 ps, as in r18, so the
hold goal of 5 ps holds by 0.8 ps. Flat timing: +24.76 ps at SS and +8.09 ps
at FF. Top cells at TT: 33.80 mW in the class report.

Release run
-----------

``make signoff-clean CLEAN_COMMIT=dd5bcc8`` ran ``make signoff`` on the
commit with trial F's flow in a fresh clone beside the working checkout, and
ended with exit status 0 in 24 minutes: SIGNOFF PASS at the tile and the top
with the lock compared and the top's nine goals met, and every check of the
project's own passing, the equivalence of the final top netlist with the RTL
among them, which ``make signoff`` now runs (``equiv-top-final``). The top's
final DEF is byte-identical to trial F's, and the tile's to release 1.1's.

::

    SIGNOFF PASS vnle_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... cell_area_um2=5618.1 wire_length_um=5.6743e+05 power_mw=133 period_ns=0.889
             setup_slack_ns=0.037471 hold_slack_ns=0.005786 ...
    SIGNOFF PASS vnle_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS scan shift: 36 chains, 1616 shifts at 5.0 ns
    PASS four-state reset: 859 cycles, no unknown control output
    func   ss     setup     24.76 ... PASS
    func   ff     hold       8.09 ... PASS
    PASS total cell count: 40,519 at the top and 8 x 13,464 in the tiles, 148,231 in all
    PASS IR drop on VDD: 0.997% at the top and 0.331% in a tile, 1.328% (limit 3%)
    PASS IR drop on VSS: 1.213% at the top and 0.319% in a tile, 1.533% (limit 3%)
    PASS clock-pin slew of vnle_top, mode func, corner ss: worst 52.7 ps at aclk_delay55635/A on aclk (limit 60)
    Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 12
    PASS the interface of the set equals that of 1.1

The planted cases failed as in r19 (flat timing's 900 ps bound, the targets
check's unknown master, the six interface differences, the bad hand-off
set). The hand-off set, timed alone, gives the top +24.76 ps setup at SS and
+8.09 ps hold at FF. After the run, ``make groute-top`` in the same clone
found no overflow in the global route after placement. Sign-off notes that
633 of the top's 17,662 compare points rest on random simulation rather than
a proof; the equivalence tool's own check of the same netlist is a full
proof (exit 0). The manifest::

    commit   dd5bcc88ba112a68f337e9683c45b52986eb3901 (working tree clean)
    level      final layout          sign-off run               verdict  run date              GDS signed off
    vnle_top   2026-12-25 19:03 UTC  build/signoff/vnle_top     PASS     2026-12-25 19:21 UTC  yes
    vnle_tile  2026-12-25 19:01 UTC  build/signoff/vnle_tile    PASS     2026-12-25 19:07 UTC  yes

Against r19 the top has 25 more cells, 2.8 um2 less area, the same power
within 0.03 mW, 3.3 ps more setup and 1.0 ps less hold at sign-off, and no
global route over capacity.

Classes of the release layout
-----------------------------

``make classes-top`` on the release layout (trial F), against release 1.1
(r17): cells, area (um2) and power at TT (mW).

===================================== ======= ======= ===== ======= ======= =====
class                                 release 1.1           release 1.2
------------------------------------- --------------------- ---------------------
\                                     cells   um2     mW    cells   um2     mW
===================================== ======= ======= ===== ======= ======= =====
flops as synthesized                    2,925  1066.2  5.82   3,241  1181.4  6.33
flops, sized up or down                 1,802   716.5  5.30   1,486   602.7  4.76
clock gates                                66    18.3  0.19      66    18.3  0.19
logic as synthesized                   16,504  1764.2  5.09  21,650  2469.5  7.51
logic, sized up or down                 3,238   363.6  2.26   3,208   309.0  1.86
rebuilt cones                          15,243  1812.7  6.84   1,294   152.5  0.46
port buffers                              119    11.4  0.10     255    26.1  0.32
repair buffers, placement and setup     5,556   544.1  5.61   2,890   267.2  3.37
repair buffers, slew and capacitance      267    22.0  0.41   3,603   328.5  2.73
repair buffers, wire length               593    47.0  0.40     450    40.0  0.69
hold buffers                            4,023   341.0  1.44   1,622   115.5  0.29
clock tree and aclk delay                 476   103.3  5.55     446    92.9  5.30
status logic (1.1: edit)                1,628   176.5  0.42       4     1.5  0.01
tie cells                                 304    13.3  0.00     304    13.3  0.00
total                                  52,744  7000.0 39.46  40,519  5618.1 33.80
===================================== ======= ======= ===== ======= ======= =====

Commit 41f2e9b, after the release, shares the workload-activity reading, the
mean clock arrival and the library-cell lookup between the top's scripts;
rebuilt from the tree stage, its final DEF, SPEF and netlist are
byte-identical to this run's, and its drop log equals it.
