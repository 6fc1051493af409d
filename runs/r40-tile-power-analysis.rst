Tile power by class, the tile power step and the trials of the plan
===================================================================

Release 3.0's tile draws 8.908 mW at TT on the sustained workload. This run
measured where that power goes, gave the tile flow a power figure before
detailed routing, and tried the changes that the plan of the next release
rests on. The flow's committed settings and the RTL stayed as in 3.0; every
trial was built in a folder of its own.

Power step
----------

``make power-tile`` writes the tile netlist of a stage, simulates the
workload with it in every tile of the RTL top, takes the activity at
``vnle_tb.dut.u_tile_a0`` from the tile's reset release (11.2 ns), and times
power at TT with the stage's parasitics. On 3.0's tile (build folder of the
working checkout, equal to 3.0's)::

    power, 4_cts: total 9.0275 mW, internal 5.3391, switching 3.6736, leakage 0.0148, clock 1.5234 mW at tt
    power, 5_1_groute: total 9.1443 mW, internal 5.4186, switching 3.6999, leakage 0.0258, clock 1.5274 mW at tt
    power, 6_final: total 9.0283 mW, internal 5.4137, switching 3.5888, leakage 0.0258, clock 1.4708 mW at tt
    power, 6_final against sign-off: 9.0283 mW, sign-off 8.9079 mW, offset +1.35%, within 2%

The offsets from sign-off are +1.34% after the tree (placement estimate),
+2.65% on the global routes and +1.35% on the final layout. Exchanging the
inputs in the same session split the final offset: sign-off's own activity
and parasitics give its figure to 0.0002%; the flow's extraction holds 11.4%
more wire capacitance than sign-off's (9.461 pF against 8.494 pF) and adds
1.04%; the simulator's activity adds 0.31%, because the tile's ``en`` rises
about 11 ns earlier after reset than in sign-off's run, so the gated clocks
count 28 more toggles. Every pin was annotated at every stage (99% required).
The step failed, as it must, without a sign-off report, with a tolerance of
1%, with the scope of another tile, with a tenth of the pins taken out of
the activity (90.08% annotated), on a netlist with an inverter changed into
a buffer (the bench failed), and without the global-routed database.

Classes
-------

``make classes-tile`` (build/classes/vnle_tile/classes.rpt) sums sign-off's
power of each instance by class, which gives sign-off's 8.9079 mW to the
last digit, and adds each cell's power with the clock nets alone toggling
(3.954 mW in all, 44%)::

    class                        cells  area (um2)  internal (mW)  switching (mW)  total (mW)  clock (mW)
    clock tree, buffers            103       20.86          0.560           0.823       1.383       1.412
    flops, SDFHx1                 1592      580.28          3.121           0.427       3.552       2.325
    logic, second order           3607      437.71          0.562           0.693       1.259       0.003
    logic, gain                   1144      131.25          0.266           0.329       0.596       0.001
    SLVT swaps                    1236      170.31          0.207           0.336       0.555       0.012
    logic, terms                   882      103.02          0.191           0.243       0.435       0.001
    repair, hold delay cells       555       41.44          0.051           0.028       0.079       0.000

    register                       flops  total (mW)  clock (mW)  toggles per cycle, mean
    u_second_order.products_real     160      0.3740      0.2301    0.306
    u_second_order.products_imag     160      0.3445      0.2323    0.241
    second_coefficients              160      0.2424      0.2402    0.005

Every tile clock gate is enabled by ``en`` (high in 98.7% of cycles) or
``en | rst``, so no existing enable can save anything. The power sits in the
flops' clock pins and the tree, in the coefficient registers that almost
never change, in the 320 product flops, and in the arithmetic; the repair
cells hold 3% and leakage 0.3%. The check fails on a missing input, on a
table line it cannot read, on an instance missing from either side, on a
sign-off figure that the table misses by 1%, on another tile's scope, on a
netlist that is not the layout's and on a cell in no class; each was seen.

Flow trials
-----------

Each trial is 3.0's RTL with one setting changed on make's command line, or,
for power recovery, a copy of the flow with ``repair_timing
-recover_power 100`` added to the repair on the routed tile. Power in mW,
setup the flow's worst slack at SS after the repair on the global routes.

==================================== ======= ========== ========== ============ ============
Trial                                Buffers 4_cts      5_1_groute 6_final      Setup, GRT
==================================== ======= ========== ========== ============ ============
3.0 (clusters of 24, BUFx4/8/12f)    103     9.0275     9.1443     9.0283       +22.6 ps
clusters of 16                       147     9.2854     9.3763     n/a          +23.6 ps
clusters of 32                       118     9.1336     9.2346     n/a          +23.0 ps
clusters of 48                       118     9.1383     9.2434     n/a          +21.1 ps
skew bound 40 ps                     103     9.0275     9.1443     n/a          +22.6 ps
BUFx12f alone                        128     9.4970     9.5988     n/a          +21.9 ps
BUFx4 and BUFx12f                    153     9.3700     9.4734     n/a          +25.9 ps
BUFx8 and BUFx12f (F1)               97      8.9720     9.0722     8.9556       +27.0 ps
setup margin 10 ps                   103     9.0275     9.1273     9.0132       +18.9 ps
F1 and margin 10 ps                  97      8.9720     9.0579     8.9386       +19.5 ps
power recovery on the routed tile    103     9.0275     9.1443     9.0283       +22.6 ps
==================================== ======= ========== ========== ============ ============

The final setup was +33.4 ps with F1, +22.5 ps with the 10 ps margin and
+24.3 ps with both. Power recovery resized no cell: the routed tile's cells
are the smallest that synthesis and repair could take. F1 was then built on
three more layouts of 3.0's RTL (below), where it changed the final figure
by -0.048, -0.274 and +0.014 mW against each layout's own baseline, a mean
of -0.095 mW over four layouts.

Layout spread and RTL trials
----------------------------

Renaming one register of the tile (the registered reset) moves it in the
name order and so gives another placement. Six layouts of 3.0's RTL read
9.028 to 9.202 mW at the final stage (mean 9.145 mW), and 3.0's own layout is
the lowest, so every RTL trial was built on three to six layouts, and its
sign-off figure estimated as the flow's final figure times 3.0's ratio
8.908 / 9.028. The trial RTL lived outside the source tree; each variant
passed the tile's twelve bench runs and the four-state reset check, and 165
workload runs of the power step printed BENCH PASS.

========= ======= ============= ============= ========== =========== ===============
Variant   Layouts 6_final mean  Change        After scan Utilization Sign-off
                                              swap um2               estimate, mean
========= ======= ============= ============= ========== =========== ===============
3.0       6       9.145         0             1,838.1    58.67%      9.023
C1        4       8.693         -0.452        1,880.5    60.03%, no  8.577
C2        3       8.827         -0.318        1,800.8    57.49%      8.709
C1 and C2 6       8.391         -0.754        1,834.9    58.57%      8.279 (8.139
                                                                     to 8.393)
ring      3       8.882         -0.263        1,853.0    59.15%, no  8.764
C1 and    4       8.403         -0.742        1,895.3    60.50%, no  8.291
ring
all three 6       8.222         -0.923        1,861.0    59.41%, no  8.113
========= ======= ============= ============= ========== =========== ===============

C1 clocks the coefficient registers only when their input changes, C2 adds
the second-order products in pairs before the cycle-8 register, and the
ring is the gradient's sign delay line as six rows with a write pointer;
the floorplan description ("Tile power recovery plan") gives them in full.
"no" marks a floorplan check that fails on utilization alone. On the final
layouts of C1 and C2 the worst setup is +28.5 ps and hold +8.1 ps, and the
per-term gate enables keep +33 to +81 ps at SS. A single gate for all 160
second-order coefficient flops missed setup by 39 ps after routing.

A four-state bench ran 3.0's tile beside each trial tile with random data,
stalls, resets in mid-run and coefficient changes, and compared every output
and every register that both keep at every edge. C1, C2 and both matched
everywhere, and the bench failed on planted faults in each. The ring did
not: after a reset in mid-run, its first five ``grad_sign`` values leave in
another order than 3.0's, so it is not planned. The placed netlists of C1
and C2 together, and of all three, were proved equal to their own RTL; no
trial was proved against 3.0's RTL formally, and none was signed off.

Outside the plan's variants, a cut of the third-order products in pairs
cost 115 um2 after synthesis, products added in fours saved nothing over
pairs, and gating the third-order product registers while their coefficient
part is zero saved 1.13 mW on this workload for 23.7 um2 more (59.43% with C1
and C2); a one-flag form of it fit the band but failed the four-state check
and could keep stale products after a random power-up.

Reading
-------

C1 and C2 together reach the target: about 8.28 mW at sign-off, 0.06 to
0.31 mW under 8.45 mW across six layouts, inside the band, with timing
close to 3.0's. No flow setting tried saves more than the layout spread,
except F1 on average. The estimates rest on 3.0's ratio of sign-off to
flow, which the next job's candidate must confirm in a sign-off run.
