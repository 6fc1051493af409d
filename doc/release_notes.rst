Release notes
=============

Release 3.3
-----------

Release 3.3 of Dorking-VNLE mends two faults of release 3.2 and takes its
place in the chip: the AXI4-Lite response valids are low while
``s_axil_aresetn`` is low, and the hand-off set carries timing views of the
``shift`` mode with the setup and hold of every scan input. The macro's
outline, pins, pin order and layers are 3.2's, the tile is 3.1's in every
view it had, and the top is laid out again. Release 3.3 is commit
``fa60200``. ``make signoff-clean CLEAN_COMMIT=fa60200`` built it from a
fresh clone beside the working checkout (run r53, 2026-12-27): SIGNOFF PASS
at both levels, 28 checks passed in the tile and 30 at the top (the
others not applicable, each with its reason), with the locked limits, testbench files and
vectors compared, every goal met, the record check passing and every check
of the project's own passing. The commits after it change run records and
documents, and ``6f5f85e`` folds the negative checks of the release
comparisons into one set of make macros with the same commands.

What changed
~~~~~~~~~~~~

* ``s_axil_bvalid`` and ``s_axil_rvalid`` are the slave's valid registers
  gated by ``s_axil_aresetn``, so both are low from the fall of the reset
  to its release, as AXI4 asks of a slave in reset (ARM IHI 0022, A3.1.2).
  A response that is open at the fall is dropped. In 3.2 a valid could stay
  high, or rise, for up to three ``aclk`` edges after the fall. The slave's
  registers, the readies and every other port behave as in 3.2, and the
  path from ``s_axil_aresetn`` to the two outputs is bounded to 160 ps from
  pin to pin in ``func`` (1.0 ns in ``shift``), which the ``func`` views
  carry as new combinational arcs.
* REVISION is 5, so INFO reads 0x58 at ``K`` = 8, and the revision pairs
  stand at 0 1 0 1. Against 3.2's vectors (``make case-diff-3.2``), the
  runs with a slave reset differ in their AXI4-Lite expectations, the INFO
  reads of ``phase_off`` and ``registers`` in their data, and the run
  ``reset_response`` is new; every other vector file is 3.2's.
* Testbench: both valids must be exactly 0 in every cycle with
  ``s_axil_aresetn`` low. On 3.2's RTL, ``reset_axi`` and
  ``reset_response`` fail on that check.
* Timing views: each level has ``shift`` views
  (``vnle_LEVEL_shift_ss.lib``, ``_tt.lib``, ``_ff.lib``) beside the
  ``func`` ones, with setup and hold on every ``scan_in`` bit and on
  ``scan_en`` from each clock (integration notes, "Port timing"). The
  ``func`` views keep their names and content rules.
* The top's routed repair times the ``clk`` inputs' hold with their minimum
  input delay lowered by 4 ps, so that flat timing, which counts the port
  budgets from the mean arrival of every register, keeps its 5 ps.
* Scan: the top's chains keep their lengths and inversion, and their order
  changes, so test patterns must be generated again from 3.3's
  scan-inserted netlist; the tiles' chains are 3.1's.
* Checks: ``make signoff`` compares the set with 3.2's interface (``make
  handoff-compare-3.2``), which lists the new arcs and views and fails on
  any other arc that comes or goes, and the vectors with 3.2's (``make
  case-diff-3.2``). ``make handoff-check`` requires the scan arcs of every
  ``shift`` view.
* Documents: the register map's INFO, the ready after a response, the timing
  of a new STEP, the words in flight in a stall, the handshakes and words
  around a core reset, and one rule for the clock pins (within 30 ps), with
  the insertion delays of this release as the reference of the budgets.

Timing and power at sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================= ============== ==============
Figure                            3.2 (r50)      3.3 (r53)
================================= ============== ==============
Top setup at SS                   +30.26 ps      +26.28 ps
Top hold at FF                    +6.91 ps       +8.09 ps
Flat timing, setup / hold         +27.75 /       +25.98 /
                                  +6.35 ps       +8.11 ps
``s_axil_aresetn`` to the valids  -              +30.32 ps
Macro power, TT workload          139.28 mW      139.80 mW
Top cell area                     6,184.5 um2    6,248.0 um2
================================= ============== ==============

The tile's figures are 3.1's: setup +38.2 ps, hold +7.7 ps, 8.207 mW. The
top's setup keeps 1.28 ps over the goal of 25 ps; its layout repairs setup
to the flow's margin of 26 ps, where 3.2's kept more.

Release 3.2
-----------

Release 3.2 of Dorking-VNLE restores the top's setup margin at its cause, as
a drop-in replacement of release 3.1: every port and register behaves as in
3.1 in every cycle, INFO aside, the macro's outline, pins, pin order and
layers are 3.1's, and the tile is 3.1's in every view. Release 3.2 is commit
``5895cd2``. ``make signoff-clean CLEAN_COMMIT=5895cd2`` built it from a
fresh clone beside the working checkout (run r50, 2026-12-27): SIGNOFF PASS
at both levels, 28 checks passed in the tile and 30 at the top (the others
not applicable, each with its reason), with the locked limits, testbench and
vectors compared, every goal met, the record check passing and every check
of the project's own passing.

Commit ``02de505`` was signed off first (run r48, after r47 on ``39f5e83``),
with SIGNOFF OPEN at both levels: the locked testbench then held every INFO
read to the constant 0x38, so its four runs with INFO reads, their
gate-level runs, coverage, mutants, the top's level check and the loop goal
stood in ``signoff/pending``, and ``make bench-info`` ran them on a copy of
the bench with 0x48. The locked bench now expects 0x48. ``5895cd2`` takes it
in, removes those rows and ``make bench-info``, and adds the tile's proofs
at ``K`` = 4 to 7 (run r49); its RTL, constraints, layout scripts and design
files are ``02de505``'s. Every DEF, the final databases and netlists, the
LEFs and Liberty views of both levels, the tile's SPEF and the hand-off
constraints of r50 are byte-equal to the working checkout's layouts, which
r48 found equal to r47's; the top's SPEF differs in its date line and the
GDS files in their date records alone.

What changed
~~~~~~~~~~~~

* REVISION is 4, so INFO reads 0x48 at ``K`` = 8, and the revision pairs
  stand at 0 1 0 0. Against 3.1's vectors (``make case-diff-3.1``), 13 of
  141,099 lines differ, every one the expected data of an INFO read.
* The carrier-recovery symbol registers (``port_sym_a``, ``port_sym_b``)
  load at every edge of the free-running clock, where 3.1 loaded them behind
  a gate enabled by ``cr_valid``. The cycle-1 registers load on ``en``, so
  every later register and every port behaves as in 3.1 (``make
  compare-input-stage`` from unknown and random starts, ``make
  prove-input-stage`` by induction).
* Odd ``K``: the unpaired product of ``K`` = 5 or 7 is added to the pair
  sums again, which 3.1 dropped (``make compare-tile-odd`` against 3.0's
  tile, and ``make prove-tile-range`` by induction at ``K`` = 4 to 7, runs
  r49 and r50). At ``K`` = 8 the tile's netlist is byte-equal to 3.1's.
* The top's layout: the leaves that clock the symbol registers move one tree
  level ahead of the mean (27 to 34 ps at SS), each carrier input takes one
  delay cell sized on the extracted wires, the routed stages extract with
  OpenROAD and the platform's via resistance, which gives sign-off's
  parasitics exactly, and the ``aclk`` pin's wire routes on M6 and M7.
* Scan: the top's chains keep their lengths and inversion (1,551 inverted,
  1,552, 1,552 and 73 inverted) and their order changes, so test patterns
  must be generated again from 3.2's scan-inserted netlist; the tiles'
  chains are 3.1's.
* Checks: ``make signoff`` compares the set with 3.1's interface (``make
  handoff-compare-3.1``, the tile kept), runs the input-stage comparison and
  proof, the odd-``K`` comparison, the tile's proofs at every ``K`` and the
  port table, and holds the top's setup to the new goal of +25 ps.
* Testbench: the locked bench expects INFO 0x48 (REVISION 4).

Timing and power at sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================= ============== ============== ==============
Figure                            3.0 (r38)      3.1 (r43)      3.2 (r50)
================================= ============== ============== ==============
Top setup at SS                   +35.2 ps       +15.9 ps       +30.26 ps
Top hold at FF                    +5.8 ps        +6.7 ps        +6.91 ps
Flat timing, setup / hold         +28.70 /       +19.46 /       +27.75 /
                                  +8.07 ps       +8.11 ps       +6.35 ps
Carrier inputs, worst setup       -              +15.9 ps       +50.4 ps
Delay cells on a carrier input    -              1 to 4         0 or 1
Macro power, TT workload          146.37 mW      141.01 mW      139.28 mW
================================= ============== ============== ==============

The tile's figures are 3.1's: setup +38.2 ps, hold +7.7 ps, 8.207 mW.

Release 3.1
-----------

Release 3.1 of Dorking-VNLE recovers tile power as a drop-in replacement of
release 3.0: every port and register of the macro behaves as in 3.0 in
every cycle, INFO aside, and the macro's and the tile's outlines, pins and
layers are 3.0's. Both levels are laid out again, so the chains and the
timing views are new. Release 3.1 is commit ``1d10ccf``. ``make
signoff-clean CLEAN_COMMIT=1d10ccf`` built it from a fresh clone beside the
working checkout, with SIGNOFF PASS at both levels, the locked limits,
testbench and vectors compared, every goal met, the record check passing and
every check of the project's own passing (run r43, 2026-12-26). The commits
after it change run records and documents only.

What changed
~~~~~~~~~~~~

* REVISION is 3, so INFO reads 0x38 at ``K`` = 8, and the revision pairs
  stand at 0 0 1 1. Against 3.0's vectors (``make case-diff-3.0``), 13 of
  141,099 lines differ, every one the expected data of an INFO read. The
  testbench and its vectors were locked before the changes below and are
  otherwise 3.0's.
* C1: each of the tile's ten coefficient terms (eight second-order and two
  third-order, 20 bits each) has a clock gate of its own, enabled by ``en``
  and by a compare of the term's input with its register, so a term loads
  only when its input changes. The first two enabled edges after the tile's
  reset load every term, because the top's broadcast registers hold unknown
  values up to their first enabled edge. ``coefficients_delayed`` loads at
  every enabled edge, as in 3.0.
* C2: the second-order products are added in pairs before the cycle-8
  register, which holds eight 21-bit pair sums (168 flops) in place of
  sixteen 20-bit products (320 flops). The cycle table is unchanged.
* The tile's signal pins are placed from 3.0's abstract, and its clock tree
  takes leaves of 32 sinks.
* The top holds the coefficient broadcast to the tiles' 360 ps input budget
  in its setup repairs, because the coefficient inputs now reach a compare
  and a gate enable inside the tile, and flat timing reports the latest
  coefficient pin of every tile. The top's last hold repair takes more
  uncertainty on the clk to aclk crossing, which sign-off reads lower than
  the flow.
* Scan: each tile holds 1,536 flops on four chains of 384, none inverted
  (1,686 on chains of 421 and 422 in 3.0). The top's chains keep 3.0's
  lengths and inversion, and every chain's order changes. Test patterns must
  be generated again from 3.1's scan-inserted netlists; the integration
  notes give each chain.
* Checks: ``make compare-tile`` runs the tile beside 3.0's tile on random
  data, stalls, resets and coefficient changes and compares every port and
  kept register at every edge, ``make prove-tile-30`` proves the two equal
  from any paired state, and the four-state reset check reads every new gate
  enable known from the second enabled edge after reset.

Power at TT on the sustained workload
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's figures on the sustained workload at TT (the SRAMs from their
typical view, so the macro's figure is an estimate):

======================== ============= ============= ==========
Level                    3.0 (r38)     3.1 (r43)     Change
======================== ============= ============= ==========
Tile                     8.908 mW      8.207 mW      -0.701 mW
Macro                    146.37 mW     141.01 mW     -5.36 mW
Goal, tile / macro       none / 150.0  8.45 / 144.5
======================== ============= ============= ==========

The tile's saving is 0.306 mW in the clock tree, 0.573 mW in the flops and
0.021 mW in repair cells, less 0.171 mW more logic and 0.028 mW more SLVT
swaps (``make classes-tile``, r42). The top's own share rose by about
0.9 mW, mostly the hold cells of the carrier-recovery ports.

Timing at sign-off: tile setup +38.2 ps and hold +7.7 ps, top setup +15.9 ps
and hold +6.7 ps, flat timing +19.46 / +8.11 ps. The integration notes give
each chain's length, inversion and end flops, and INFO 0x38.

Release 3.0
-----------

Release 3.0 of Dorking-VNLE is commit ``276a5f6``. It is a revision of every
mask layer and the next base of the 1.25 GHz grade: release 2.2's function
is built from the source, the top is laid out again through the normal flow
with 2.1's floorplan, pins, outline and spare grid, and the tile is built
again from unchanged sources and comes out as in 2.1. ``make signoff-clean``
built it from a fresh clone beside the working checkout, with SIGNOFF PASS
at both levels, the locked limits compared, every goal met and every check
of the project's own passing (run r38, 2026-12-26).

What changed
~~~~~~~~~~~~

* PHASE_OFF is a register of the register file on the free-running core
  clock, cleared by the core reset alone, and its gate on ``cr_phase_valid``
  sits in the phase-sum unit. Every port and register behaves as in 2.2 in
  every cycle, with the counts of the interface description ("PHASE_OFF").
* REVISION is 2, so INFO reads 0x28 at ``K`` = 8 (0x18 in 2.2). The revision
  pairs stand at 0 0 1 0, so that a metal fix of 3.0 can move any bit.
* Scan: the PHASE_OFF flop is a scan flop on a top ``clk`` chain, so the top
  has 4,655 ``clk`` flops. Chain 0 holds 1,551 and inverts, chains 1 and 2
  hold 1,552, and chain 3 keeps the 73 ``aclk`` flops, inverted. The stitcher
  allows exactly one odd ``clk`` chain and adds no cell for polarity. The
  chains are stitched again by location, so their order changes as well,
  and test patterns must be generated again from 3.0's scan-inserted
  netlist. The tiles' chains are unchanged.
* Vectors: the model and generator write every run with REVISION 2, and the
  runs of 2.2's cases, ``phase_off`` and ``phase_reset``, are committed in
  tests/cases. Compared with the vectors that 2.2's bench read
  (``checks/case_diff.py``, r36), 13 of 141,099 lines differ, every one the
  expected data of an INFO read: 5 in ``registers`` and 3 in each
  ``random_start`` run (0x08 to 0x28), and 2 in ``phase_off`` (0x18 to
  0x28).
* Testbench: tb/vnle_tb.sv is 2.2's patched bench. It differs from it in
  these points. It reads tests/cases, where 2.2's read the patched copy's
  vectors in build/, because the vectors are now committed. It expects INFO
  0x28, where 2.2's expected 0x18, and it still holds every INFO read to
  that constant as well as to the vectors, now also failing when the
  vectors themselves expect another value, so that a revision changed in
  the RTL and the model together still fails. No check of 2.1 or 2.2 was
  removed or weakened; ``phase_off`` and ``phase_reset`` still run after
  ``latency`` and ``first_word`` (``+then=``), within the twelve bench runs
  of both levels' sign-off.
* The four-state reset simulation reads CONTROL at 0x00 and 0x80 after each
  reset and requires 0x1, known (FREEZE set, PHASE_OFF clear), and fails on
  an RTL whose PHASE_OFF ignores the core reset.
* Layout: setup is repaired to 12 ps on the global routes and to the full
  25 ps on the extracted wires, as hold already was. The global routes read
  the coefficient updates about 10 ps worse than extraction, and the repair
  to 25 ps there had made 1,239 of their cells SLVT in 2.1. The top now has
  180 SLVT cells, 1,446 in 2.1 (r36). The port lead is bounded at 20 ps
  ahead of the mean clock arrival, because sign-off holds every port
  register within 40 ps of it and a first candidate had one at 43.4 ps.
* Interface: 3.0's hand-off set is compared with release 2.2's committed
  digest (``make handoff-compare-2.2``). Pins, ports, the top's LEF and every
  tile view equal 2.2's. Chain 0's length and inversion, the flop order of
  the top's chains, 7,673 Liberty table maxima of the top and 906 lines of
  each of its written constraints are listed as changed. The register map's
  comparison holds no fields, so INFO's value is given here.
* 2.2's change configuration, patches, edit scripts and their checks left
  the tree. doc/floorplan.rst ("Metal-only changes") keeps the procedure.

Sign-off
~~~~~~~~

The figures are those of run r38, against release 2.2 (r35, r37).

========================================= =================== ===================
Figure                                    Release 2.2         Release 3.0
========================================= =================== ===================
Top setup at SS / hold at FF, sign-off    +27.5 ps / +6.9 ps  +35.2 ps / +5.8 ps
Tile setup at SS / hold at FF, sign-off   +41.8 ps / +7.3 ps  +41.8 ps / +7.3 ps
Flat timing, func, SS / FF                +29.04 / +8.06 ps   +28.70 / +8.07 ps
Worst clock-pin slew at SS, top           53.1 ps             53.6 ps
Static drop of both levels                1.54% VDD, 1.64%    1.22% VDD, 1.64%
                                          VSS                 VSS
Power at TT under the workload            144.6 mW (estimate) 146.4 mW (estimate)
Top's synthesized cells                   31,729 (2.1)        31,848
Top's placed cells and area, spares in    42,148, 5,943.8 um2 44,192, 6,255.7 um2
SLVT cells at the top                     1,446               180
Scan flops on chains, macro               18,215              18,216
========================================= =================== ===================

Open items
~~~~~~~~~~

* The top's hold keeps 0.8 ps over its 5 ps goal at sign-off, on the
  ``clk`` to ``aclk`` read data of the register file, where the flow and
  flat timing read +8.1 ps.
* An extra mutant draw (seed 3) leaves the 32x46 SRAM's write clock
  inverted at its pin, which no zero-delay RTL run can show
  (doc/test_plan.rst).
* The SRAMs have only a typical view, so the power and drop figures are
  estimates. The cell count stays below the 235,000 estimate.
* The top's global route that detailed routing starts from has one edge one
  track over the router's adjusted capacity, with free tracks; detailed
  routing is clean.

Release 2.2
-----------

Release 2.2 of Dorking-VNLE is commit ``4ef2157``. It is a functional change
made in the metal layers of release 2.1's routed top, as on a chip whose base
masks are cut: every cell of 2.1, its place and the fill stay, and only wires,
vias and the connections of cell pins change, from the spares that 2.1
placed. The tile is release 2.1's. CONTROL gains PHASE_OFF (bit 1), which
holds ``cr_phase_valid`` low while the phase errors run on, and REVISION
becomes 1, so INFO reads 0x18. ``make signoff-clean`` built release 2.1 from
its sources and the change from its patches and 2.1's routed top, in a fresh
clone beside the working checkout, with SIGNOFF PASS at the tile, 2.1's top
and 2.2's top, the locked limits compared, every goal met, and every check
of the project's own passing (run r35, 2026-12-26). Run r34, on
``05484f2``, had given the same layouts and figures before the bench's
moved-read check and the comparison of the two tops' GDS were added. The
change's files named below stand in that commit; they left the tree with
release 3.0, which builds the same function from the source.

What changed
~~~~~~~~~~~~

* PHASE_OFF: one bit for the macro, reset to 0 by the core reset alone,
  written only at carrier A's CONTROL (0x00) under write strobe 0, read at
  0x00 and 0x80. While it is 1, ``cr_phase_valid`` stays low and
  ``cr_phase_err_a`` and ``cr_phase_err_b`` advance as before. A write lands
  at ``clk`` edge ``H+2`` after its handshake at ``H``, the first valid that
  it changes is registered at ``H+3``, and a read with its handshake at
  ``H+2`` returns it (doc/interface.rst, "PHASE_OFF"). Software written for
  2.1 that writes 0x0 or 0x1 at 0x00 clears it (doc/integration.rst).
* REVISION 1: the net of INFO bit 4 moved from the tie-low cell of its pair
  to the tie-high cell.
* The change is ``eco/rtl.patch``, ``eco/model.patch`` and ``eco/tb.patch``,
  applied to a copy by ``make eco-source``, and the edit
  ``flow/eco/edit.tcl`` with ``flow/eco/route.tcl`` on 2.1's routed top,
  planned in doc/phase_off_plan.rst. It takes nine spares: a scan flop, two
  AO22, a NOR2, a NAND2, an OAI21, an inverter and two buffers of clusters
  30, 25 and 22. The flop is clocked from ``clknet_leaf_59_clk``, a leaf of
  the free-running core clock, and stays off the scan chains.
* Its sign-off configuration, ``signoff/vnle_top_eco.toml``, holds 2.1's
  routed DEF with the frozen check (base layers, pins, pin order, outline,
  ports) and the goals of no cell added, removed, resized or moved, setup of
  at least +21.8 ps, hold of +5 ps and 150.0 mW.
* The function, latency, loop, ports and every other register behave as in
  2.1 in every cycle. The vectors of 2.1's runs are written byte for byte as
  before, and the two new cases run after ``latency`` and ``first_word``.

Sign-off
~~~~~~~~

The figures are those of runs r34 and r35, against release 2.1 (r31).

========================================= =================== ===================
Figure                                    Release 2.1         Release 2.2
========================================= =================== ===================
Top setup at SS / hold at FF, sign-off    +26.8 ps / +6.9 ps  +27.5 ps / +6.9 ps
Flat timing, func, SS / FF                +29.46 / +8.06 ps   +29.04 / +8.06 ps
Worst clock-pin slew at SS, top           53.1 ps             53.1 ps
Power at TT under the workload            144.6 mW (estimate) 144.6 mW (estimate)
Cells added, removed, resized, moved      (start)             0, 0, 0, 0
Nets rerouted                             (start)             22
Top's placed cells and area, spares in    42,148, 5,943.8 um2 42,148, 5,943.8 um2
Spares in use at the top                  0 of 728            9 of 728, and one
                                                              revision pair
========================================= =================== ===================

Open items
~~~~~~~~~~

* The PHASE_OFF flop and its load logic are on no scan chain, so their
  faults are not covered by the chains' patterns; its value after shift is
  unknown until the core reset (doc/phase_off_plan.rst, "Scan").
* The project's own equivalence proof pairs the spare flop with PHASE_OFF by
  a name given on the checker's copy of the netlist (tools/README.rst).
* An extra mutant draw on 2.2's RTL leaves the 32x46 SRAM's write clock
  inverted at its pin, which no zero-delay RTL run can show
  (doc/test_plan.rst).
* The SRAMs have only a typical view, so the power and drop figures are
  estimates. The cell count stays below the 235,000 estimate.

Release 2.1
-----------

Release 2.1 of Dorking-VNLE is commit ``12c47f1``. It is release 2.0,
the 1.25 GHz speed grade, implemented again with spare cells in both levels
and a revision field that metal alone can change, so that a later functional
change can be made on its routed layout without a new base layer. Its
function, pins, pin order and layers, outlines, clocks, limits, netlist ports
and scan chains are those of release 2.0, and every port behaves as in 2.0 in
every cycle. ``make signoff-clean`` built it from a fresh clone beside the
working checkout: the tile and the top, with SIGNOFF PASS at both levels,
the locked limits compared, every goal met, and every check of the
project's own passing (run r31, 2026-12-26).

What changed
~~~~~~~~~~~~

* Spare cells: clusters of LVT inverters, NAND, NOR, AOI, OAI, AO22 and XOR
  gates, a buffer, a delay cell, scan flops and a tie-high, with every input
  on the cluster's tie-low cell and every output open, fixed before the
  design's own cells are placed. A checkerboard puts each kind within the
  reach of every row position: 17.5 um in the tile (10 clusters, 130 cells,
  13.7 um2) and 26 um at the top (52 clusters, 728 cells, 91.0 um2), from a
  delay per micron measured on 2.0's routed layouts (doc/floorplan.rst,
  "Spare cells"). They stay out of every repair, the clock trees and the
  scan chains, and ``make spares`` holds them in both levels' layouts.
* Revision field: INFO bits 7:4 are ``REVISION``, read-only, 0 in this
  release, from four pairs of tie cells at the centre of the spine, so INFO
  reads 0x8 as in 2.0. A metal revision moves a bit's net to the other cell
  of its pair (doc/interface.rst, the specification, "Revision").
* The goals are 2.0's for the design's own cells and area, plus the spares
  that the grid gives: at most 13,630 cells and 2,047 um2 in the tile, and
  49,128 cells and 6,801 um2 at the top, with 150.0 mW and a hold of +5 ps.
* The floorplan description gives how a metal-only change is made and held
  ("Metal-only changes"). No such change is part of this release.
* Interface against release 1.1 (``make handoff-compare``): equal in the same
  fields as in 2.0, and the same items are listed as changed. The register
  map's decode compares equal; the comparison holds no register fields, so
  ``REVISION`` is given here and in the interface and integration notes.

Sign-off
~~~~~~~~

The figures are those of run r31, against release 2.0 (r29). The design's
own cells are given without the spares.

========================================= =================== ===================
Figure                                    Release 2.0         Release 2.1
========================================= =================== ===================
Top setup at SS / hold at FF, sign-off    +29.9 ps / +6.5 ps  +26.8 ps / +6.9 ps
Tile setup at SS / hold at FF, sign-off   +39.3 ps / +6.5 ps  +41.8 ps / +7.3 ps
Flat timing, func, SS / FF                +26.31 / +5.74 ps   +29.46 / +8.06 ps
``en`` into the column-3 tiles            218.6 ps of 405 ps  200.8 ps of 405 ps
Worst clock-pin slew at SS, top / tile    52.7 / 44.4 ps      53.1 / 46.2 ps
Static drop of both levels                1.56% VDD, 1.66%    1.54% VDD, 1.64%
                                          VSS (3%)            VSS (3%)
Power at TT under the workload            145.9 mW (estimate) 144.6 mW (estimate)
Top's own placed cells and area           42,837, 6,093.1 um2 41,420, 5,852.8 um2
Tile's own placed cells and area          12,932, 1,934.6 um2 12,940, 1,935.8 um2
Spare cells, top / each tile              none                728 / 130
Spare area, top / each tile               none                91.0 / 13.7 um2
Spare leakage of the macro, TT / SS       none                1.9 / 18.0 uW
SLVT cells, top / tile                    228 / 1,260         1,446 / 1,236
Cells, both levels, with the spares       146,293             146,708
========================================= =================== ===================

Open items
~~~~~~~~~~

* The SRAMs have only a typical view, so the power and drop figures are
  estimates, as in 2.0.
* The top's global route after its first repair round on the routes had one
  edge one track over its adjusted capacity. The route that detailed routing
  starts from had none (r30).
* The spare flops are untested until a change uses them, since they are on
  no scan chain.
* The cell count stays below the 235,000 estimate.

Release 2.0
-----------

Release 2.0 of Dorking-VNLE is commit ``911d009``. It is the 1.25 GHz speed
grade of release 1.2: ``clk`` at 800 ps and ``aclk`` at 1,600 ps, 5.0 GBd
per carrier, with release 1.2's RTL, function, floorplan, pins and cycle
behaviour at every port. ``make signoff-clean`` built it from a fresh clone
beside the working checkout: the tile and the top, with SIGNOFF PASS at both
levels, the locked limits compared, every goal met, and every check of the
project's own passing (run r29, 2026-12-25).

What changed
~~~~~~~~~~~~

* Clocks and budgets: 800 / 1,600 ps, carrier recovery 520 ps each way,
  demapper 360 ps, AXI4-Lite 720 ps, with the same 27 / 8 ps uncertainty. The
  tile's own port budgets keep their share of the period (360 ps, and 405 ps
  for ``en``), the resets are bounded to 800 ps, and the testbench runs the
  workload at 800 ps. The goals are the speed grade's, set before the first
  run of a changed flow (r21).
* No RTL changed: every path class met 800 ps by threshold voltage,
  placement or clock (r21). The vectors are written byte for byte as in 1.2.
* Outlines: the tile's core (1,033 sites by 208 rows) and the top's die,
  tile pitch and columns are settings, no longer derived from synthesis, and
  each tile stage reports its cell area against the outline's band.
* Tile: synthesis at high effort, hold repair with delay cells, setup repair
  only where an end misses its 20 ps margin and with the logic kept, SLVT for
  setup repair alone (1,260 cells, 9.7%), placement keeping no timing-driven
  resize, at a density of 0.60.
* Top: SLVT for setup repair on the routes alone (228 cells, 0.5%); the port
  clock gate ``ICGx4_ASAP7_75t_SL`` and SLVT buffers below it, which clock
  the carrier-recovery registers about 16 ps ahead of the mean; the tree's
  setup repair keeps the logic's form; hold is repaired to 2 ps on the global
  routes and to 8 ps on the extracted wires.
* Interface against release 1.1 (``make handoff-compare``): the LEF outline,
  the 458 signal pins with their layers, shapes and order, the 33 netlist
  ports, the register map, the Liberty arcs, every scan chain's length and
  inversion, and the tile abstract's size, signal pins in order with their
  layers and the routing layers under its obstruction are equal. The tile's
  DEF and GDS, the positions of 397 of its 415 pins, the SLVT implant layers
  under its obstruction and 7,674 Liberty table maxima are listed as
  changed. The flop counts did not move, so the chains keep 1.2's lengths and
  inversion, but the netlists are new and test patterns must be generated
  again.

Sign-off
~~~~~~~~

The figures are those of run r29, against release 1.2 (r20).

========================================= =================== ===================
Figure                                    Release 1.2         Release 2.0
========================================= =================== ===================
Clock                                     889 ps              800 ps
Top setup at SS / hold at FF, sign-off    +37.5 ps / +5.8 ps  +29.9 ps / +6.5 ps
Tile setup at SS / hold at FF, sign-off   +36.2 ps / +8.8 ps  +39.3 ps / +6.5 ps
Flat timing, func, SS / FF                +24.76 / +8.09 ps   +26.31 / +5.74 ps
``en`` into the column-3 tiles            161.5 ps of 450 ps  218.6 ps of 405 ps
Worst clock-pin slew at SS, top / tile    52.7 / 44.2 ps      52.7 / 44.4 ps
Static drop of both levels                1.33% VDD, 1.53%    1.56% VDD, 1.66%
                                          VSS (3%)            VSS (3%)
Power at TT under the workload            133.0 mW (estimate) 145.9 mW (estimate)
Top's own placed cells                    40,519              42,837
Top's standard-cell area                  5,618.1 um2         6,093.1 um2
Tile's placed cells and area              13,464, 2,001.8 um2 12,932 / 1,934.6 um2
Cells, both levels                        148,231             146,293
Hold cells from the ``cr_`` ports         147                 146
========================================= =================== ===================

Open items
~~~~~~~~~~

* The SRAMs have only a typical view, so the power and drop figures are
  estimates, as in 1.2.
* The top's last setup figure moves by up to 20 ps between layouts that
  differ in small ways upstream, such as the tile's timing views (r22, r24),
  so a change to either level is judged by a whole run.
* The tile's pins sit where its pin placer puts them, and 397 of 415 moved
  against 1.1's abstract. The top is built around the tile anew, so no pin
  of the macro moves, but a chip that reused 1.1's tile alone would see them.
* The cell count stays below the 235,000 estimate, as in 1.2.

Release 1.2
-----------

Release 1.2 of Dorking-VNLE is commit ``dd5bcc8``. It re-implements the top
for power and area with release 1.1's function, interface and tile, and
``make signoff-clean`` built it from a fresh clone beside the working
checkout: the tile and the top, with SIGNOFF PASS at both levels, the locked
limits compared, every goal met, and every check of the project's own
passing, the equivalence of the final top netlist with the RTL among them
(run r20, 2026-12-25).

What changed
~~~~~~~~~~~~

* The saturation status logic of release 1.1 is part of the RTL, the model
  and the four-state bench, and is synthesized with the top. The patches,
  the edit of the routed top, its sign-off configuration and its own vectors
  are gone. The registers behave as in 1.1 (interface description, "Register
  map").
* The top was placed and routed again with a flow that recovers its cells,
  area and power at their causes (r17, r18): repair on the global routes and
  the extracted wires changes only the cells of failing paths and keeps the
  logic, hold repair takes the kit's delay cells and pads no end that meets
  its margin, every setup repair keeps 25 ps in hand, placement estimates
  the long wires from the way they route, the repair rounds keep a free site
  beside each full adder, and the port clock gate of the carrier inputs
  leads the tree by one level.
* Interface against release 1.1, as ``make handoff-compare`` finds it
  against ``checks/interface/vnle_top-1.1.json``: the LEF outline, the 458
  signal pins with their layers, shapes and order, the 33 netlist ports, the
  register map, every scan chain's length and inversion, the Liberty arcs
  and the tile's final DEF and GDS are equal. The order of the flops in the
  top's chains 0 to 3 follows the new placement, so test patterns must be
  generated again from the 1.2 scan netlist. The delays and constraints of
  the Liberty views changed (7,674 table maxima of 818 arcs at three
  corners), as a new layout's do.

Sign-off
~~~~~~~~

The figures are those of run r20, against release 1.1 (r15).

========================================= =================== ===================
Figure                                    Release 1.1         Release 1.2
========================================= =================== ===================
Top setup at SS / hold at FF, sign-off    +37.0 ps / +7.4 ps  +37.5 ps / +5.8 ps
Tile setup at SS / hold at FF, sign-off   +36.2 ps / +8.8 ps  the same tile
Flat timing, func, SS / FF                +30.65 / +7.54 ps   +24.76 / +8.09 ps
``en`` into the column-3 tiles            197.3 ps of 450 ps  161.5 ps of 450 ps
Worst clock-pin slew at SS, top           51.4 ps (60 ps)     52.7 ps (60 ps)
Static drop of both levels                1.19% VDD, 1.53%    1.33% VDD, 1.53%
                                          VSS (3%)            VSS (3%)
Power at TT under the workload            138.5 mW (estimate) 133.0 mW (estimate)
Top's own placed cells                    52,744              40,519
Top's standard-cell area                  7,000.0 um2         5,618.1 um2
Cells, both levels                        160,456             148,231
========================================= =================== ===================

Open items
~~~~~~~~~~

* The carrier inputs keep about one delay cell each, because the port clock
  gate can lead the tree by one level only (r18).
* The items of release 1.0 below stand.

Release 1.1
-----------

Release 1.1 of Dorking-VNLE is commit ``8e0425c``. It adds the saturation
status register to release 1.0 as an ECO on the routed top, and ``make
signoff-clean`` built it from a fresh clone beside the working checkout: the
tile, the top of release 1.0 and the changed top, with SIGNOFF PASS at all
three, the locked limits compared, and every check of the project's own
passing on the changed layout (run r15, 2026-12-25).

What changed
~~~~~~~~~~~~

* Each carrier has a STATUS register at ``0x0C`` (``0x8C`` for carrier B)
  with the sticky bits ``SAT2`` and ``SAT3``, which adaptation sets when it
  clamps a second- or third-order coefficient at its 20-bit limit. The
  address answers OKAY where it answered SLVERR. Every other address keeps
  its 1.0 behaviour (interface description, "Register map").
* Scan chains 1 and 2 of the top are 1,552 flops long, 1,550 in 1.0, and
  neither is inverted, as in 1.0. A chip test built to the 1.0 chain table
  must take the new lengths (integration notes, "Scan").
* The hand-off LEF of the top gives its VDD and VSS ports on M9 alone. The
  ends of the rails and straps on M1, M2, M6 and M8 at the west and east
  outline, which 1.0 listed as supply ports, stand under obstruction.
* The tile, its views and every signal pin of the top are as in release 1.0.
  The comparison of the two hand-off sets (``make handoff-compare``) finds
  the top's signal pins in the LEF and its netlist ports equal.

How it was made
~~~~~~~~~~~~~~~

In commit ``8e0425c`` the RTL, the testbench, the model and the four-state
check are changed by patches in eco/, which make applies to a copy, so that
make still builds release 1.0 and signs it off. The change was reviewed before
its RTL was written (design review, rows E1 to F7). The edit of the routed top
is the scripted stage in flow/eco/: 1,624 logic cells and four scan registers
added beside the logic they serve, with every start cell locked and the
changed nets routed again. Its sign-off configuration
(signoff/vnle_top_eco.toml) includes the locked top limits, keeps the pins,
their order, the outline, the placement of every start cell and the clock tree
but for the four new sinks, and sets goals on the change's figures (run
records r14 and r15).

Sign-off
~~~~~~~~

The figures are those of run r15, against release 1.0 (r13).

========================================= =================== ===================
Figure                                    Release 1.0         Release 1.1
========================================= =================== ===================
Top setup at SS / hold at FF, sign-off    +37.0 ps / +7.4 ps  +37.0 ps / +7.4 ps
Tile setup at SS / hold at FF, sign-off   +36.2 ps / +8.8 ps  the same tile
Flat timing, func, SS / FF                +30.65 / +7.55 ps   +30.65 / +7.54 ps
``en`` into the column-3 tiles            196.7 ps of 450 ps  197.3 ps of 450 ps
Worst clock-pin slew at SS, top           51.3 ps (60 ps)     51.4 ps (60 ps)
Static drop of both levels                1.19% VDD, 1.53%    1.19% VDD, 1.53%
                                          VSS (3%)            VSS (3%)
Power at TT under the workload            137.8 mW (estimate) 138.5 mW (estimate)
Hand-off set timed alone, top, setup at   +36.19 / +7.60 ps   +35.78 / +7.56 ps
SS / hold at FF
Cells                                     158,828             160,456
Cells added, moved and resized at the top -                   1,628, 0 and 0
Nets rerouted at the top                  -                   3,186
========================================= =================== ===================

Open items
~~~~~~~~~~

* The incremental global route of the edit leaves one gcell edge one track
  over its adjusted capacity, within its free tracks. Detailed routing is
  clean (r14).
* The items of release 1.0 below stand.

Release 1.0
-----------

Release 1.0 of Dorking-VNLE is commit ``1c37c24``. ``make signoff-clean``
built it from a fresh clone beside the working checkout and gave SIGNOFF PASS
at ``vnle_tile`` and at ``vnle_top``, with the locked limits compared, and
every check of the project's own passed, the load test of the hand-off set
among them (run r13, 2026-12-25). The hand-off manifest of that run names the
commit and both sign-off runs.

Delivered
~~~~~~~~~

``make handoff`` writes the hand-off set into build/handoff/. It holds, for
``vnle_top`` and for ``vnle_tile``:

========================== =====================================================
File                       Content
========================== =====================================================
``LEVEL.gds``              layout, the top with the tiles' layouts merged
``LEVEL.lef``              abstract, with pins, obstructions and M9 or M6 supply
                           pins
``LEVEL_ss.lib``,          timing views at SS, TT and FF, each written with only
``LEVEL_tt.lib``,          its own corner loaded, with the outline as the area
``LEVEL_ff.lib``
``LEVEL.v``                scan-inserted netlist of the final layout
``LEVEL.spef``             parasitics of the final layout
``LEVEL.func.sdc``,        constraints of each mode, written from the final
``LEVEL.shift.sdc``        layout with the port budgets tied to their reference
                           pins, so that they read with nothing but the set and
                           the kit's Liberty
``MANIFEST.txt``           each file's checksum, the commit and the sign-off run
========================== =====================================================

The integration notes give what the chip must provide at the macro, and the
interface description gives the ports and registers.

Sign-off
~~~~~~~~

The figures are those of run r13.

========================================= ===================================
Figure                                    Value
========================================= ===================================
Tile setup at SS / hold at FF, sign-off   +36.2 ps / +8.8 ps
Top setup at SS / hold at FF, sign-off    +37.0 ps / +7.4 ps
Flat timing, func, SS / FF                +30.65 ps / +7.55 ps
``en`` into the column-3 tiles            196.7 ps of its 450 ps budget
Worst clock-pin slew at SS                44.2 ps tile, 51.3 ps top (60 ps)
Static drop of both levels                1.19% VDD, 1.53% VSS (3%)
Power at TT under the workload            137.8 mW (estimate)
Hand-off set timed alone, top             +36.19 ps setup at SS, +7.60 ps
                                          hold at FF
Flow's drop under the workload, top       0.95% VDD, 1.30% VSS
Cells                                     158,828 (51,116 + 8 x 13,464)
========================================= ===================================

Open items
~~~~~~~~~~

* The cell count is below the estimate of about 235,000, because every
  accepted number of second-order terms gives a tile of about half the planned
  27,000 cells. The design was neither padded nor cut.
* The global route after the first of the top's two repair rounds still has
  one edge one track over its adjusted capacity. The route that detailed
  routing starts from has none (r10).

Estimates
~~~~~~~~~

The SRAMs have only a typical view. Paths through them carry a 10% derate each
way at every corner, their power is that view's under the workload plus the
2 mW that the specification counts for each SRAM, and the power and drop
figures that include them are estimates. The power of each tile copy at the
top is that of the tile's own run under the same workload.

Rebuilding a release
--------------------

Each release is rebuilt from its own commit, because the sources of a later
release build no earlier one:

======= =========== ============== ==================================================
Release Commit      Sign-off run   What ``make signoff`` builds and signs off
======= =========== ============== ==================================================
1.0     ``1c37c24`` r13, 35 min    the tile and the top, and their hand-off set
1.1     ``8e0425c`` r15, 50 min    the tile, the top of 1.0 and the status edit of
                                   that top, and the hand-off set with the edited top
1.2     ``dd5bcc8`` r20, 24 min    the tile and the top, and their hand-off set,
                                   compared with the interface of 1.1
2.0     ``911d009`` r29, 26 min    the tile and the top at 800 ps, and their hand-off
                                   set, compared with the interface of 1.1
2.1     ``12c47f1`` r31, 27 min    the tile and the top with spare cells, and their
                                   hand-off set, compared with the interface of 1.1
2.2     ``4ef2157`` r35, 56 min    the tile and 2.1's top, the metal change of that
                                   top, both tops' sign-off and hand-off sets,
                                   compared with the interfaces of 1.1 and 2.1
3.0     ``276a5f6`` r38, 34 min    the tile and the top of the folded source, and
                                   their hand-off set, compared with the interfaces
                                   of 1.1 and 2.2
======= =========== ============== ==================================================

The times are those of the sign-off runs, with four threads per tool. The
later commits up to ``9b7a4e8`` change only the make rules and scripts of the
edit and the documents, and they rebuild the layout of release 1.1
byte-identical (r15).

Every release before 3.0 is rebuilt in a clean clone in a folder whose
parent holds no lock. Release 3.0's testbench is locked with the limits once
3.0 is released, so a clone of an earlier release beside the working
checkout then fails the lock on ``tb/vnle_tb.sv`` at every level, and releases
1.0 to 1.2 already failed it on their clock periods and port budgets. Sign-off
in the clean clone reports that there is no lock above it, so nothing was
compared (lock N/A), and signs the release off against its own committed
limits and ``runs/signoff.csv``. The clone starts with an empty build/,
because build/ is not tracked. For release 2.2::

   git clone --no-checkout . /var/tmp/rebuild-2.2/vnle
   git -C /var/tmp/rebuild-2.2/vnle checkout 4ef2157
   make -C /var/tmp/rebuild-2.2/vnle signoff

``make signoff-clean CLEAN_COMMIT=4ef2157 CLEAN_CLONE=/var/tmp/rebuild-2.2/vnle``
does the same in one command. Note that it removes the folder first. The
hand-off sets are then in the clone's build/ (build/handoff/ and, for 2.2,
build/handoff-eco/), and each manifest names the commit and the sign-off run
of each level. The same command with ``CLEAN_COMMIT`` set to ``12c47f1``,
``911d009``, ``dd5bcc8``, ``8e0425c`` or ``1c37c24`` and a folder of its own
rebuilds releases 2.1, 2.0, 1.2, 1.1 and 1.0. Without ``CLEAN_CLONE`` the
clone goes beside the working checkout, where the lock is compared, which is
how the current release is signed off.

Release 3.0 is rebuilt the same way (``CLEAN_COMMIT=276a5f6``). Its own
commit compares the hand-off set with the interfaces of releases 1.1 and 2.2
(``make handoff-compare``, ``make handoff-compare-2.2``), with 2.2's tile held
equal. The later commits compare with 3.0's interface instead and no longer
carry 2.2's digest. Run r39 rebuilt 3.0 in a clone with no lock beside it in
40 min 5 s, with SIGNOFF PASS at both levels, every check of the project's
own passing (the 2.2 comparison among them) and the figures of r38, and its
hand-off set equals the set of the same sources that r36's record run built
in every view and in the content of both GDS files. 3.0's interface digest
was written from it.

Run r37 rebuilt release 2.2 that way before any change of 3.0 was committed,
in 66 min 34 s. It gave SIGNOFF PASS at ``vnle_tile`` (27 passed), at 2.1's
``vnle_top`` (29 passed) and at ``vnle_top-eco`` (30 passed), with the lock
not applicable, every check of the project's own passing and the figures of
r35, and its hand-off set equals r35's in every view and in the content of
both GDS files. Run r23 rebuilt release 1.2 the same way in 24 min 10 s,
with the figures of r20. Runs r32 (release 2.0) and r35 (releases 2.1 and
2.2) were made beside the checkout while the lock held 2.0's limits alone;
they would now be made in a clean clone as above.
