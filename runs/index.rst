Runs
====

Each row is one run of the flow that decided something. Times are in ps at
SS (setup) and FF (hold), with ideal clocks before the clock tree. Area is the
standard-cell area of the level, without macros.

==== =================== ================= ======== ====== ========= ========== ====== ==========
Run  Level               Stage reached     WNS      TNS    Hold WNS  Overflow   DRC    Area um2
==== =================== ================= ======== ====== ========= ========== ====== ==========
r01  tile, K = 4 to 8    synthesis         +2..+8   n/a    n/a       n/a        n/a    1,179-1,512
r02  tile, K = 6         placement         +36.7    0      -1.9      n/a        n/a    1,697
r02  tile, K = 8         placement         +20.3    0      -1.8      n/a        n/a    1,905
r03  top                 placement         +58.7    0      -14       n/a        n/a    6,143
r03  top                 global route      +42.0    0      -12.6     3 edges    n/a    6,143
r04  tile                clock tree        +21.0    0      +8.1      n/a        n/a    2,018
r04  tile                final, extracted  +31.5    0      +8.9      0          0      2,027
r05  tile                sign-off          +37.0    0      +8.5      0          0      2,009
r06  top                 sign-off          +11.2    0      +5.6      10 edges   0      6,143
r07  tile, pins spread   sign-off          +36.2    0      +8.8      0          0      2,002
r07  top, new grid       final, extracted  +35.5    0      +5.7      1 edge     0      6,495
r08  top                 sign-off          +37.3    0      +5.2      1 edge     0      6,495
r09  both, clean clone   sign-off          +37.3    0      +5.2      1 edge     0      6,495
r10  both, frozen RTL    sign-off          +37.0    0      +7.4      0 edges    0      6,824
r11  both, clean clone   sign-off          +37.0    0      +7.4      0 edges    0      6,824
r12  both, candidate     sign-off          +37.0    0      +7.4      0 edges    0      6,824
r13  both, release 1.0   sign-off          +37.0    0      +7.4      0 edges    0      6,824
r14  top, status edit    edit, extracted   -204.8   -467   +7.5      n/a        0      n/a
r14  top, status edit    sign-off, partial +36.9    0      +7.4      3 edges    0      7,000
r14  top, edit padded    sign-off, partial +37.0    0      +7.4      1 edge     0      7,000
r15  all, release 1.1    sign-off          +37.0    0      +7.4      1 edge     0      7,000
r16  both, status folded RTL checks        n/a      n/a    n/a       n/a        n/a    n/a
r17  top, release 1.1    class report      n/a      n/a    n/a       n/a        n/a    7,000
r18  top, base           final, extracted  +45.5    0      +7.4      0 edges    0      6,971
r18  top, trial A        final, extracted  +18.7    0      +5.9      not kept   0      5,860
r18  top, trial B        final, extracted  -17.3    -112   +5.1      n/a        0      n/a
r18  top, trial C        global route      n/a      n/a    n/a       59 edges   n/a    n/a
r18  top, trial C'       sign-off, partial +34.2    0      +2.9      1 edge     0      5,620
r18  top, trial D        sign-off          +34.2    0      +6.8      1 edge     0      5,621
r19  both, release 1.2   sign-off          +34.2    0      +6.8      1 edge     0      5,621
r20  top, trial E        final, extracted  +40.5    0      +8.2      1 edge     0      5,795
r20  top, trial F        sign-off          +37.5    0      +5.8      0 edges    0      5,618
r20  both, release 1.2   sign-off          +37.5    0      +5.8      0 edges    0      5,618
r21  tile, 1.2 at 800 ps sign-off, timing  +32.6    0      +8.5      n/a        n/a    2,059
r21  top, 1.2 at 800 ps  sign-off, timing  +30.3    0      +7.1      n/a        n/a    6,321
r22  tile, trial T5      final, extracted  +35.3    0      +8.1      n/a        0      2,004
r22  top, trial T12      final, extracted  +26.3    0      +8.1      n/a        0      6,213
r23  both, 1.2 rebuilt   sign-off          +37.5    0      +5.8      0 edges    0      5,618
r24  top, first 2.0      sign-off, failed  +29.4    0      +7.1      n/a        0      6,230
r25  top                 sign-off          +20.7    0      +5.1      n/a        0      6,236
r26  top, trial T20      sign-off, timing  +26.2    0      +5.4      2 edges    0      n/a
r27  both                sign-off          +29.7    0      +5.7      0 edges    0      6,094
r28  top, candidate      sign-off          +29.9    0      +6.5      0 edges    0      6,093
r29  both, release 2.0   sign-off          +29.9    0      +6.5      0 edges    0      6,093
r30  tile, trial t1      sign-off, timing  +39.1    0      +7.1      0 edges    n/a    1,963
r30  top, trial t1       final, extracted  +25.3    0      +8.1      0 edges    n/a    n/a
r30  tile, candidate     sign-off          +41.8    0      +7.3      0 edges    0      1,949
r30  top, candidate      sign-off          +26.8    0      +6.9      1 edge     0      5,944
r31  both, release 2.1   sign-off          +26.8    0      +6.9      1 edge     0      5,944
r32  both, 2.0 rebuilt   sign-off          +29.9    0      +6.5      0 edges    0      6,093
r33  top, 2.2 edit 1     sign-off          +27.5    0      +6.9      none new   0      5,944
r33  top, 2.2 candidate  sign-off          +27.5    0      +6.9      none new   0      5,944
r34  all, release 2.2    sign-off          +27.5    0      +6.9      none new   0      5,944
r35  all, 2.2 again      sign-off          +27.5    0      +6.9      none new   0      5,944
r36  top, trial t30-a    sign-off, timing  +41.0    0      +6.7      3 edges    0      n/a
r36  top, trial t30-g12  sign-off, failed  +33.1    0      +6.5      2 edges    0      6,256
r36  top, trial t30-g5   final, extracted  +24.96   0      +8.11     2 edges    0      n/a
r36  top, candidate      sign-off          +35.2    0      +5.8      1 edge     0      6,256
r37  all, 2.2 rebuilt    sign-off          +27.5    0      +6.9      none new   0      5,944
r38  both, release 3.0   sign-off          +35.2    0      +5.8      1 edge     0      6,256
r39  both, 3.0 rebuilt   sign-off          +35.2    0      +5.8      1 edge     0      6,256
r40  tile, 3.0 again     final, extracted  +30.66   0      +8.08     0 edges    0      1,950
r40  tile, trial F1      final, extracted  +33.36   0      +8.07     0 edges    0      1,943
r40  tile, margin 10     final, extracted  +22.47   0      +8.07     0 edges    0      1,949
r40  tile, F1, margin 10 final, extracted  +24.26   0      +8.10     0 edges    0      1,943
r40  tile, C1 and C2     final, extracted  +28.5    0      +8.1      0 edges    0      1,947
r41  both, REVISION 3    sign-off          +20.8    0      +6.2      1 edge     0      6,209
r42  tile, C1 and C2     sign-off          +38.2    0      +7.7      1 edge     0      1,951
r42  top, 3.1 candidate  sign-off          +15.9    0      +6.7      1 edge     0      6,328
r43  both, release 3.1   sign-off          +15.9    0      +6.7      1 edge     0      6,328
r44  top, 3.1 read again timing by class   +15.9    0      +6.7      n/a        n/a    6,328
r45  top, 3.2 trials     final, extracted  +25.8    0      +6.95     2 edges    0      6,185
r46  both, 3.2 candidate sign-off          +30.26   0      +6.91     2 edges    0      6,185
r47  both, release 3.2   sign-off          +30.26   0      +6.91     2 edges    0      6,185
r48  both, 3.2 again     sign-off          +30.26   0      +6.91     2 edges    0      6,185
r49  tile, K = 4 to 7    proofs only       n/a      n/a    n/a       n/a        n/a    n/a
r50  both, release 3.2   sign-off          +30.26   0      +6.91     2 edges    0      6,185
r51  top, 3.3 sync mask  sign-off, partial +34.16   0      +8.06     n/a        n/a    n/a
r51  top, 3.3 port gate  sign-off, partial +26.28   0      +8.09     2 edges    n/a    6,246
r52  both, 3.3 candidate sign-off          +26.28   0      +8.09     2 edges    0      6,248
r53  both, release 3.3   sign-off          +26.28   0      +8.09     2 edges    0      6,248
==== =================== ================= ======== ====== ========= ========== ====== ==========

Records: r01-tile-terms.rst, r02-tile-placed.rst, r03-top-placed.rst,
r04-tile-routed.rst, r05-tile-signoff.rst, r06-top-signoff.rst,
r07-top-overflow-ir.rst, r08-top-signoff.rst, r09-clean-signoff.rst,
r10-closure-frozen-rtl.rst, r11-clean-closure.rst, r12-release-candidate.rst,
r13-release.rst, r14-status-eco.rst, r15-release-1-1.rst,
r16-release-1-1-fold.rst, r17-top-classes.rst, r18-top-recovery.rst,
r19-release-1-2.rst, r20-route-overflow.rst, r21-speed-grade-baseline.rst,
r22-speed-grade-closure.rst, r23-rebuild-1-2.rst, r24-power-goal.rst,
r27-speed-grade-signoff.rst, r28-speed-grade-candidate.rst,
r29-release-2-0.rst, r30-spares-candidate.rst, r31-release-2-1.rst, r32-rebuild-2-0.rst,
r33-phase-off-change.rst, r34-release-2-2.rst, r35-release-2-2-final.rst,
r36-full-layer-candidate.rst, r37-rebuild-2-2.rst, r38-release-3-0.rst,
r39-rebuild-3-0.rst, r40-tile-power-analysis.rst, r41-revision-3-signoff.rst,
r42-tile-power-changes.rst, r43-release-3-1.rst,
r44-top-margin-analysis.rst, r45-top-capture-layouts.rst,
r46-release-3-2-candidate.rst, r47-release-3-2.rst,
r48-release-3-2-shared-scripts.rst, r49-tile-proof-every-k.rst,
r50-release-3-2-pass.rst, r51-top-reset-valid-layouts.rst,
r52-release-3-3-candidate.rst, r53-release-3-3.rst. Runs r25 and
r26 are recorded in r24.
Overflow after the tree counts the global route after repair; the detailed
route of every routed run was clean. Sign-off rows
give sign-off's own slack. The status edit's overflow is that of its
incremental global route, counted in edges over their adjusted capacity, and
its first row is the flow's own timing of the first trial. The r15 row gives
the changed top. The tile and the 1.0 top of that run equal r13. The r16 row
checks the RTL alone, with the status logic in the sources. The r18 trial D
row is a whole sign-off of the top in the working checkout, which failed only
the levels check, since the tile's report there came before the fold; the
r20 trial F row's run also read a stale GDS (drc and lvs) and stands as a
trial. Trial E's overflow is that of the global route after placement.
From r21 the rows are at 800 ps. The r21 rows time the layouts of release
1.2's scripts with ``signoff run --only timing``; the r22 rows give the
flow's own last figures of the adopted trials, and the r26 row the
``--only slack,electrical,clocks`` run of its top. The r24 row failed the
power goal alone (150.78 mW against 150.0). The overflow of r26 is that of
the route stage's first repair round, and r25's was not read. The tile of
r24 to r26 had one M5 edge a track over its adjusted capacity in its first
global route; from r27 to r29 no global route of either level is over
capacity. The r28 row reuses r27's tile. From r30 the areas hold the spare
cells. The edge over capacity of r30's top candidate and of r31 is that of
the global route after the first repair round on the routes; the route that
detailed routing starts from had none.
The incremental global route of r33's edit stored no congestion marker of
its own; the one marker in the database is that of 2.1's route.
The r36 t30-g12 row is its whole ``--record`` run, which failed the clocks
check (a port register 43.4 ps ahead of the mean, against 40 ps) and the
levels check (the tile's run predated the fold). The r36 overflow is that of
the route that detailed routing starts from, in
edges one track over the router's adjusted capacity with free tracks. The
t30-a row is an ``--only slack,electrical`` run, the t30-g5 row the flow's
own last figures, and the candidate row the ``--record`` run. The r37 row is
release 2.2 rebuilt in a clone with no lock beside it, with r35's figures.
The r39 row is release 3.0 rebuilt in a clone with no lock beside it, with
r38's figures. The r41 row is the whole sign-off of REVISION 3 with 3.0's
tile, whose tile figures are 3.0's.
The r40 rows are the flow's own figures of the tile trials, one layout each;
the record gives the trials judged at the tree and the global routes, and
the C1 and C2 row's RTL lived outside the source tree. Their area is the
flow's design area less the taps, rounded to the micron. The r42 rows are
the ``--record`` runs of release 3.1's candidate; the record gives the
layouts that judged each change. Their overflow is that of the last global
route before detailed routing: one edge over the router's adjusted capacity
with free tracks in the tile, and one edge one track short at the top; the
detailed route was clean at both levels. The r43 row is the release run of
3.1 from a clean clone, with the top's figures; its tile's equal r42's.
The r44 row reads 3.1's layout again with no new layout. The r45 row gives
the lowest final setup and hold of the three layouts of 3.2's sources and
the candidate's area; its overflow is that of the candidate's last global
route before detailed routing, two edges short of tracks. The r46, r47, r48 and r50 rows give the top's figures; the
tile's equal 3.1's. r46 to r48 signed off OPEN on the locked testbench's old INFO constant, and r50, the
release run of 3.2 on the locked REVISION 4 testbench, PASS.
The r51 rows are ``--only`` sign-off runs of the two top layouts of 3.3
(slack and electrical for the synchronizer mask; slack, electrical,
constrained, exceptions, clocks and sdc for the port gate), with the top's
figures; the port gate's area is that of the first candidate's layout,
which is the same layout. The r52 row is the second candidate's ``--record``
run of the top, whose tile equals 3.1's. The r53 row is the release run of
3.3 from a clean clone, with the top's figures, PASS at both levels.
