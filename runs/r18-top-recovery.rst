Power and area recovery of the top
==================================

Trials of the top's flow on the folded RTL of release 1.2, each a whole make
run from synthesis or the stage that changed to the final layout (about two
minutes on four threads), judged by the flow's own reports, the class report
of r17 (``make classes-top``) and, for the last two, sign-off's slack and
electrical checks (``signoff run signoff/vnle_top.toml --only
slack,electrical``). The tile was not touched. Every trial routed with no
overflow but those named, and every detailed route was clean.

===== ========================================== ======= ======= ====== ====== ========== ====== =====
trial change                                     cells   um2     setup  hold   sign-off   hold   top
                                                                 (flow) (flow) setup/hold cells  mW
===== ========================================== ======= ======= ====== ====== ========== ====== =====
base  released flow, status logic synthesized    53,808  6,971   +45.5  +7.4   -          4,752  -
A     route repair on failing paths, 25 ps       43,948  5,860   +18.7  +5.9   -          4,820  -
      margin, delay cells, placer keeps no
      buffers
B     A, hold pads no met end, inputs' gate and  -       -       -17.3  +5.1   -          -      -
      registers four levels up the tree
C     B with the lead held by setup, wire        -       -       -      -      -          -      -
      estimate, chains stitched again after the
      tree (three variants)
C'    C without the second stitch                40,496  5,620   +25.2  +5.1   +34.2/+2.9 1,278  33.6
D     C', hold margin 8 ps, lead after the tree  40,494  5,621   +25.3  +8.1   +34.2/+6.8 1,597  33.8
      stage's setup repair
===== ========================================== ======= ======= ====== ====== ========== ====== =====

Cells are placed cells without taps and fill, um2 the area of those cells,
hold cells the cells put in by hold repair, and mW the top's own cells at TT
under the workload, from the class report on each trial's final netlist and
its own workload run, and for base and A a count of the final database by
cell name, which reads 12 cells more than sign-off's count on trial D. The
area leaves out the taps (150.3 um2), as sign-off's ``cell_area_um2`` does.

Base. The folded RTL on the released flow reproduced the classes of r17:
14,980 rebuilt cones and 8,276 rebuffers after the route stage's sizing, and
4,752 hold cells.

A. Repair on the global routes and on the extracted wires now changes only
the cells of failing paths (``repair_setup_focus`` in tools/pnr_options.tcl)
and keeps the logic (``-skip_pin_swap -skip_gate_cloning``), and runs only
where an end misses the margin. The margin went from 35 to 25 ps. The placer
keeps none of its repairs (``-keep_resize_below_overflow 0``). Hold repair
may take the kit's delay cells. Rebuilt cones fell to 4,134 and the area to
5,860 um2, but the hold cells stayed at 4,820: with 41 ends failing, the
route stage's hold repair padded 2,600 more that met the margin
(``RSZ-9495``). The worst path became a carrier input through four delay
cells, 187 ps at SS::

    cr_sym_a[28] (in)                               925.8
    hold56014/Y (HB2xp67_ASAP7_75t_L)   46.0        971.7
    hold60049/Y (HB3xp67_ASAP7_75t_L)   59.1       1030.9
    hold60050/Y (HB2xp67_ASAP7_75t_L)   41.6       1072.5
    hold60926/Y (HB2xp67_ASAP7_75t_L)   40.5       1113.0
    slack (MET)                                      18.7

At FF the same input met hold by +33 ps with its four cells, against -36 ps
without: the reference pin of the port budget reads 183.5 ps early-derated
and the register 214.1 ps late-derated.

B. Hold repair pads no end that meets its margin (``repair_hold_missed``),
which cut the hold cells to about 1,450. A first lead step hung the port
clock gate and the valid registers four levels up the tree (87.8 ps ahead of
the mean at SS). The gate's enable is ``cr_valid`` with the same 311 ps as
the symbols, so its clock-gating check failed by 17.3 ps and ``en_column[2]``
by 13.7 ps, and the setup repair, which works on the worst end, left the
coefficient engine's delta paths at -6.5 ps. Rejected.

C. The lead step moved to after the port budgets are read, one level at a
time, taking back any move that leaves a setup check of the inputs under the
margin; signal wires were estimated from the long routed nets of r17; and the
scan chains were stitched again after the tree, leaf by leaf, to cut the hold
cells on the scan inputs (43% of them in r17). All three variants of the
second stitch (chain ends where the snake ends, at the flops nearest the
ports, output port buffers beside their pins) stopped the route stage at
global routing (``GRT-0116``): 59 to 62 gcell edges over in the bottom gcell
row under tile 1, at x 173 to 194 um, where the top's scan ports sit on M7.
The router reached those pins along the edge row, which has no horizontal
capacity there, instead of coming down M7 over the tile as release 1.1 did
(``_04358_``: M5 to y 59.3 um, then M7 to the pin). The second stitch was
dropped; the chains are stitched once after the first placement, as before.

C'. With the one stitch, the layout routed with no overflow. Sign-off read
setup +34.2 ps, 9 ps over the flow, and hold +2.9 ps, 2.2 ps under it, at
``u_input_stage.square_sums_b[24]`` into the 128x64 SRAM of carrier b.

D. The hold margin went from 5 to 8 ps, and the lead step moved to after the
tree stage's setup repair, where the input paths are already buffered. The
port gate took one level (15.2 ps ahead of the mean at SS); each valid
register stopped at its first level with its own setup check at 2 to 47 ps,
so the carrier inputs keep about one delay cell each (141 cells on 128 symbol
bits and the valid), against 605 in 1.1. Sign-off read +34.2 ps and +6.8 ps.

Classes after the recovery
--------------------------

Trial D against release 1.1 (r17), cells, area (um2) and power at TT (mW):

===================================== ======= ======= ===== ======= ======= =====
class                                 release 1.1           trial D
------------------------------------- --------------------- ---------------------
\                                     cells   um2     mW    cells   um2     mW
===================================== ======= ======= ===== ======= ======= =====
flops as synthesized                    2,925  1066.2  5.82   3,237  1180.0  6.32
flops, sized up or down                 1,802   716.5  5.30   1,490   604.2  4.77
clock gates                                66    18.3  0.19      66    18.3  0.19
logic as synthesized                   16,504  1764.2  5.09  21,604  2466.6  7.50
logic, sized up or down                 3,238   363.6  2.26   3,254   314.1  1.89
rebuilt cones                          15,243  1812.7  6.84   1,294   152.8  0.46
port buffers                              119    11.4  0.10     255    26.1  0.32
repair buffers, placement and setup     5,556   544.1  5.61   2,890   268.7  3.38
repair buffers, slew and capacitance      267    22.0  0.41   3,603   328.6  2.73
repair buffers, wire length               593    47.0  0.40     450    40.2  0.68
hold buffers                            4,023   341.0  1.44   1,597   113.8  0.29
clock tree and aclk delay                 476   103.3  5.55     446    92.9  5.29
status logic (1.1: edit)                1,628   176.5  0.42       4     1.5  0.01
tie cells                                 304    13.3  0.00     304    13.3  0.00
total                                  52,744  7000.0 39.46  40,494  5620.9 33.83
===================================== ======= ======= ===== ======= ======= =====

The status logic of trial D is synthesized with the top; its four registers
are counted here and its gates with the logic. The slew buffers replace the
placer's rebuffers, since the placer keeps none. Of the hold cells, 806 are
on scan inputs, 272 on the row bus and input-stage registers, 141 on the
carrier inputs and 184 at SRAM pins.

Still to recover, not done: 2,200 sized-up logic cells and 1,152 sized-up
flops lie on paths with over 60 ps of setup slack at SS (r17's class report
on trial D), worth about 86 um2; the flow runs no power recovery step.

Not run on the trials: the tile (unchanged), DRC and LVS, equivalence, the
drop, the scan and four-state simulations and the hand-off checks, which the
release runs r19 and r20 cover.
