Design review
=============

The plan was reviewed before design work against the requirements alone. Each
row gives a failing case that was worked through the plan, its severity, the
fix taken into the specification, and the test or run that covers it. Rows R1
to R10 come from the first review of the plan, rows S1 to S5 from a second
reading of the plan and the requirements, and later rows from design work.
Test names are the testbench runs (``+test=NAME``), and run names such as r07
are those of the run records.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Row
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - high
     - Running sums and coefficients without reset start from unknown
       values that the recursion never removes. After ``rst_n`` alone in
       mid-traffic at a constant intensity of 200 the 128-symbol sum ends at
       51,200 instead of 25,600, and the 512-symbol sum can wrap.
     - Sums, pointers, fill counts, coefficients and the gradient path are
       reset state. Coefficients reset to zero. A word marker qualifies every
       sum update, SRAM write, fill count and coefficient update.
     - ``reset_core`` at constant and random intensity, bit-exact against the
       model, with traffic in the first cycle after the reset. Four-state
       reset simulation.
   * - R2
     - high
     - A synchronous reset behind a gate opened only by ``en`` never lands,
       because ``cr_valid`` is ignored in reset and ``en`` stays low.
     - Groups that hold reset state open their gate on ``en`` or reset.
     - ``reset_core`` with ``cr_valid`` low through the reset, then traffic.
       Four-state reset simulation.
   * - R3
     - high
     - A coefficient preload before traffic meets a shut gate and is lost
       while the slave answers OKAY.
     - Each coefficient part's gate also opens for a preload of that part. A
       preload beats an adaptation update of the same part at the same edge.
     - ``adapt``: preload and read back with ``cr_valid`` low, during a stall,
       and at the edge of an update of the same part.
   * - R4
     - high
     - An SRAM read port clocked every cycle reads again at the advanced
       address during a stall, so one word is never subtracted and the next
       twice (the 128-symbol sum stays 800 low).
     - Both SRAM clocks go through a gate on ``en``. Reads stay one word ahead
       of writes.
     - ``stalls``: stalls of 1, 2 and 40 cycles after both delay lines have
       wrapped, bit-exact.
   * - R5
     - high
     - Step sizes and freeze bits in AXI-domain registers follow
       ``s_axil_aresetn``, so a slave reset in mid-traffic stops or restarts
       adaptation.
     - Step and freeze registers are core registers reset by ``rst_n``. The
       AXI4-Lite reset clears only the slave's handshake state.
     - ``reset_axi``: slave reset in mid-traffic while adapting, registers
       read back unchanged, access in the first cycle after release.
   * - R6
     - medium
     - The phase error had no qualifier and came from unreset registers.
     - ``cr_phase_valid`` qualifies both phase errors and is low in reset
       and until the path has filled.
     - Every run compares the phase error whenever ``cr_phase_valid`` is high
       and checks ``cr_phase_valid`` every cycle. Four-state reset simulation.
   * - R7
     - high
     - A spine of 48 um was sized for 1,000 wires without the gradient
       return. Beside tile column 1 the full count is about 1,420 wires
       against 1,312 adjusted M4 and M6 tracks.
     - Tiles return the error and regressor sign bits, and the top forms the
       gradient terms. The spine is sized from a count of every section at no
       more than 60% of the adjusted tracks.
     - Top placement and global route with no overflow. The congestion map
       and the section count are in the run record (r03).
   * - R8
     - medium
     - SRAMs in the spine block M1 to M4 over most of its height where the
       section carries its full wire count.
     - The SRAMs sit in the west column, beside the tile rows.
     - Top global route congestion around the SRAMs; the floorplan check
       (orientation, keep-outs).
   * - R9
     - medium
     - Second- and third-order coefficients used at different stages from
       one register mix two coefficient sets in one word.
     - The tile delays the third-order coefficients by one enabled cycle.
       The loop count is stated once (12 enabled cycles).
     - ``latency`` measures ``loop_cycles``; ``workload`` and ``adapt``
       compare adapting runs bit-exact.
   * - R10
     - medium
     - Chains that mix ``aclk`` and ``clk`` flops drop bits when the chip
       divides ``aclk`` in shift.
     - The top's chain 3 holds only ``aclk`` flops. In ``shift`` the chip
       drives ``s_axil_aclk`` with the shift clock.
     - Scan shift simulation through every chain of both levels.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Row
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - S1
     - high
     - The chip's skew between ``clk`` and ``s_axil_aclk`` at the macro pins
       is not budgeted. With ``aclk`` 30 ps late, a ``clk`` to ``aclk``
       crossing with no spare hold slack fails by 22 ps inside the macro,
       where integration cannot repair it.
     - The integration notes bound the skew between the two clock pins to
       30 ps either way. The top's SDC adds 30 ps to the setup and hold
       uncertainty of the crossings in both directions.
     - Top timing in ``func`` at SS and FF with the added uncertainty.
   * - S2
     - high
     - Only the release of each reset was synchronized. An asynchronous
       assertion of ``rst_n`` reaching ``aclk`` flops, or of
       ``s_axil_aresetn`` reaching a request flop read by the core, can split
       a transfer or write part of a coefficient.
     - Each synchronizer output passes two ordinary flops of its domain, so
       assertion and release both reach the logic on clock edges. The
       minimum reset lengths include these cycles.
     - ``reset_both``: ``rst_n`` asserted at each cycle offset of a write's
       and a read's crossing; ``reset_axi`` with a write in flight.
   * - S3
     - high
     - A preload during a stall opens shared coefficient gates, so every
       coefficient adds the gradient held at the accumulators, and adds it
       again when ``en`` returns.
     - Each 20-bit coefficient part has its own gate, opened by ``en``, reset
       or a preload of that part alone.
     - ``adapt``: a preload in a stall with a nonzero gradient waiting.
   * - S4
     - medium
     - The first word after a reset takes ``x(n-1)`` at position 0 from the
       unreset symbol window, so pre-reset data enter the ``d_0`` update and,
       with ``d_0`` preloaded, the first output.
     - At position 0, ``x(n-1)``, ``A(n-1)`` and ``B(n-1)`` are zero when the
       previous word is unmarked. The model starts the same way.
     - ``first_word``: reset in mid-traffic, ``d_0`` preloaded and adaptation
       enabled before the first word.
   * - S5
     - medium
     - ``en`` crosses the tile boundary without a budget. A tile closed for
       ``en`` at 400 ps can fail by 150 ps when the top delivers it at 550 ps.
     - The specification budgets ``en`` at the tile pin to 450 ps after the
       mean clock arrival at the tile's registers, and the tile's SDC and the
       top's timing with the tile's Liberty view hold both sides to it.
     - Tile placed timing with the ``en`` budget; top placed timing with the
       tile's timing view.

Later findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Row
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - D1
     - medium
     - The plan places the SRAMs R0 with their pin edges facing east, but
       both macros have every signal pin on their west edge (M4), so R0 faces
       the pins to the die edge and the read data cross the macro to reach the
       sum logic.
     - The SRAMs are placed mirrored about the vertical axis (MY), which puts
       the pin edge on the east side as the plan intends.
     - Floorplan check of macro orientation; top global route around the
       SRAMs.
   * - D2
     - medium
     - The spine's power straps dropped via stacks to every rail in the band
       in front of each tile pin edge, where the tiles' wires turn onto the
       horizontal layers. Global route overflowed four to ten gcell edges
       there, all on strap columns.
     - The tile's pins are spread evenly along its edge, and the top's rows
       and straps stop 10.8 um short of each tile pin edge.
     - Top global route after placement, the tree and repair (r07).
   * - D3
     - high
     - The spine's M5 straps every 21.6 um and a sparse macro grid over the
       SRAMs gave a static drop of 9.3% against 1.5% at the top, worst at an
       SRAM in the west column.
     - M5 and M7 every 5.4 um, M8 and M9 every 10.8 um with M9 as the supply
       pins, and a dense macro grid over the SRAMs.
     - Top sign-off ``ir`` and the summed drop of both levels (r08).
   * - D4
     - low
     - The outermost M6 supply pairs lay in the first cell rows beside the
       pin-edge bands, which carry most of the horizontal wiring into the
       tiles, and took every M6 track of their gcell rows. Where such a row
       crossed an M5 strap column, one edge stayed over capacity after
       timing repair.
     - The M6 pairs stand about the middle of the spine, the outermost 9.2 um
       inside the rows. M4 keeps a global-route reserve of 0.20, and repair
       on the global routes ends each of its two rounds with a full global
       route.
     - Top global route after placement, the tree and repair (r10).
   * - D5
     - medium
     - The top's port registers for the carrier inputs are clocked before the
       reference pin at SS and after it at FF, so their hold needs buffers.
       Hold repair spent setup slack down to the 5 ps setup margin on them,
       and the top's setup at sign-off fell to +22.8 ps.
     - Every repair of the top keeps 35 ps of setup in hand.
     - Top sign-off ``slack`` (r10).
   * - D6
     - low
     - The tile's gradient outputs are cleared by the tile's own reset, but
       no port of the top can show it, because the top's gradient registers
       are reset as well. Two mutants that took this reset away survived.
     - The interface description states the tile's outputs after reset, and
       the testbench checks them at the ports of a tile of its own.
     - ``reset_core`` and ``random_start`` (tile sign-off ``mutants``, r10).

Saturation status change (release 1.1)
---------------------------------------

The change that adds the STATUS register (specification, "Saturation
status") was reviewed twice before its RTL was written: rows E1 to E5 come
from a review of the plan of the change, and rows F1 to F7 from a review of
the specification text, the released RTL and the routed top, in which the
register's outcomes were worked edge by edge, the new paths were timed on the
released layout and the free sites around the accumulators were counted.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Row
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - E1
     - high
     - The testbench reads its expected results from ``tests/cases``, which
       the model writes. Vectors that answer OKAY at ``0x0C`` fail the 1.0
       register run against the 1.0 RTL, and the 1.0 vectors fail the
       changed run.
     - The patched model writes the change's vectors into
       ``tests/cases/status``, which the change's design description names.
       The 1.0 vectors stay byte-identical.
     - Sign-off of the 1.0 top and of the change in one ``make signoff``
       (r15).
   * - E2
     - medium
     - The top's design description already has twelve bench runs, the
       sign-off command's maximum, so a thirteenth run fails its design
       check.
     - The status checks go into the existing runs, twelve in all, under
       40 s together.
     - The change's ``design`` and ``bench`` checks in CI.
   * - E3
     - medium
     - ``C_RE(0)`` held at the limit with a clamping ``delta``, then
       ``cr_valid`` low for 40 cycles: the clamp condition stays true on the
       held registers. A clear written in the stall is lost behind a stall
       gate, or overridden at once by a set term that no update qualifies.
     - The bit sets only at an enabled edge whose update clamps. The set
       term is qualified by ``en``, and the status register's clock is not
       gated. The set term is a one-cycle path with no exception.
     - ``stalls``: clamp held through the stall, clear in the stall reads 0,
       set again at the first enabled clamping edge.
   * - E4
     - medium
     - The routed top is filled, so with every start cell locked no site is
       free for new cells. The router also reworks nets beside the changed
       ones, so a rerouted-net goal taken from the changed nets alone fails,
       and a reroute has moved hold by about 7 ps against the top's +7.4 ps.
     - Fill is taken out before the new cells are placed and put back after,
       the start fill in its own places. The goals were set from an estimate
       and checked against a trial route. Hold is repaired on the edited
       database.
     - Run records r14 and r15: cells and nets figures, hold before and
       after.
   * - E5
     - low
     - The scan flops have only an inverted output, so a chain's inversion
       is the parity of its length. An odd number of new flops on a chain
       flips it, and a chip test built to the 1.0 chain table then fails on
       that chain, while the project's own shift simulation, which traces the
       chains afresh, passes.
     - The integration and release notes give each changed chain's length
       and inversion as an interface change, and the hand-off comparison of
       1.0 and 1.1 lists them.
     - Scan shift simulation of the changed top, hand-off comparison, release
       notes of 1.1.
   * - F1
     - high
     - Beside the core registers, the status bits of carrier A would sit up to
       97 um from the accumulators. The release's clamp node arrives about
       900 ps after the clock's launch edge, which left an estimated -60 to
       +20 ps for the OR of 16 parts, the qualifiers and the wire.
     - The status registers sit beside each carrier's accumulators, on a
       free-running leaf of the clock tree there, and the clamp of each part
       is formed afresh from its accumulator and ``delta`` registers by logic
       synthesized for a short path.
     - Timing of the edited top at SS, paths into the status registers (r14).
   * - F2
     - medium
     - The status bits were missing from the lists of registers that hold
       reset state, so a four-state check built from them would treat the
       new flops as unreset.
     - The specification's reset lists name the status bits.
     - Four-state reset simulation of the patched RTL reads STATUS of both
       carriers after reset.
   * - F3
     - medium
     - A read whose handshake falls one or two ``clk`` edges after ``rst_n``
       falls, before ``core_rst`` rises, returns the bits from before the
       reset, where the first text said 0.
     - The outcome states the window: a request up to the edge at which
       ``core_rst`` rises is served, a read before it returns the old bits
       and one at it returns 0.
     - ``reset_core``: STATUS reads and clears with handshakes 1, 2 and 3
       ``clk`` edges after ``rst_n`` falls. ``reset_axi``: the same at the
       first two ``aclk`` edges after ``s_axil_aresetn`` falls.
   * - F4
     - low
     - The first text said that a clamp on a preloaded part sets no bit, which
       is wrong when another part clamps at the same edge.
     - The preloaded part sets nothing, and the other parts set their bits
       as usual.
     - ``saturation``: a preload at the edge of its part's clamp, alone and
       with a clamp of another ``c_k`` part and of ``D0_RE``.
   * - F5
     - low
     - The specification said that each copy of ``en`` drives clock-gate
       enables only, while the set terms now read the top's copy.
     - The stall section names the set terms as the one other load.
     - Equivalence of the edited netlist with the patched RTL.
   * - F6
     - low
     - The top's core-clock chains hold 1,550 flops each, with no inverter
       between flops. Four new flops split 1 and 3 over two chains would
       flip both chains' inversion.
     - The new flops are stitched in pairs, each pair just ahead of a
       register of its carrier, so each chain grows by an even count.
     - Scan shift simulation of the changed top, hand-off comparison.
   * - F7
     - low
     - The strobe rule, the set-wins rule and the slave-reset rule were each
       written in both documents.
     - The specification states how the bits are set and reset, and the
       interface description states the access outcomes, each once.
     - Reading of both documents.

Power and area recovery (release 1.2)
-------------------------------------

The change that re-implements the top for power and area, with release
1.1's function in the sources, was reviewed before it was made, against the
requirements, the plan, the released project and the change's own text.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Row
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - G1
     - high
     - The scan stitcher splits the ``clk`` flops into three equal stripes.
       With the four status flops synthesized in, 4,654 flops give chains of
       1,551, 1,551 and 1,552 against 1.1's 1,550, 1,552 and 1,552, and an
       odd count inverts a chain. A new placement also reorders every chain,
       so patterns built on 1.1's scan netlist fail.
     - Each ``clk`` chain gets an even length, the lengths as equal as that
       allows and the longer chains last, which gives 1.1's table. The order
       follows the placement, and the integration and release notes say that
       test patterns are generated again from the 1.2 scan netlist.
     - Scan shift simulation of 1.2, and the interface comparison, which
       finds every chain's length and inversion equal to 1.1's (r20).
   * - G2
     - high
     - The 1.1 interface existed only as a build, which the next clean run
       deletes, and the comparison check lived in the change's make file,
       which the fold removes. Locking 1.1's vectors too would have made
       every rebuild of 1.0 or 1.1 fail today's lock.
     - Only the testbench file is locked. Before the fold, the comparison
       script wrote 1.1's interface as a committed digest
       (``checks/interface/vnle_top-1.1.json``) from a rebuild of 1.1 in a
       clone of its own, and 1.2 is compared with it.
     - ``handoff-compare`` in ``make signoff``, and
       ``handoff-compare-negative``, which plants six differences and sees
       each fail (r20).
   * - G3
     - high
     - A missed target listed in ``signoff/pending`` gives SIGNOFF OPEN,
       not PASS, and a pending row for a surviving mutant while the mutant
       bars hold is itself an error, a row under which nothing fails.
     - A missed target keeps its goal and its row, and the README says that
       1.2 is open on it. A surviving mutant is recorded in runs/ and the
       test plan, and gets a row only if a bar fails.
     - The release run's verdict as the README gives it (r20). No mutant
       survived (r16).
   * - G4
     - medium
     - ``eco/model.patch`` wrote the generator's output to
       ``tests/cases/status`` and stamped a header naming the patch, so a
       fold that applied it as written would write into the folder being
       removed, under a header naming a file that no longer exists.
     - The fold takes the patch's logic; the generator writes
       ``tests/cases/NAME`` under its own header, and every new file differs
       from 1.1's only in that line.
     - Bench in CI on the folded RTL, and the comparison of the vectors in
       r16.
   * - G5
     - medium
     - The top's library lists were the tile's. Adding RVT there would
       change every tile stage's inputs and break the tile's 1.1 checksums,
       and the targets check read the top's cells through the LVT LEF alone,
       so an RVT cell in a channel would go unseen.
     - The top gets library lists of its own beside its own LEF and GDS
       lists, so no tile stage's inputs change with them. They hold the
       kit's LVT cells: the top's own leakage at TT is 0.047 mW, so a
       threshold swap could not move the power target (r17, r18). The
       targets check reads the top's cells through the top's LEF list and
       fails on a master that no LEF gives.
     - The tile's final DEF and GDS checksums equal 1.1's
       (``handoff-compare``), and ``checks-negative`` sees the targets check
       fail on an unknown master (r20).

1.25 GHz speed grade (release 2.0)
----------------------------------

The change that moves the block to an 800 ps ``clk`` and a 1,600 ps
``aclk``, with the interface and the floorplan of release 1.2, was reviewed
before it was made, against the requirements, the released project, the new
limits and the change's own text.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Row
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - H1
     - high
     - Both outlines followed the synthesized area: the tile's core was
       sized at 58% of it, and the top's die, tile pitch and columns from
       the tile's abstract. A synthesis for the faster clock maps the tile
       to a different area, so it either moves the top's pitch and its
       pins, which the chip's floorplan holds, or, with the outline kept,
       puts the tile's utilization outside the outline's goal.
     - The tile's core (1,033 sites by 208 rows) and the top's die, tile
       pitch and columns are settings of the floorplan scripts, and the
       top's floorplan stops if the tile abstract no longer fits them. The
       tile's cells after scan swap are budgeted at 57% to 59% of the core,
       and every tile stage reports its area against that band.
     - Floorplan check in CI (item "core as released", with its planted
       case of 1,034 sites). The interface comparison of the tile abstract
       and the top's pins in ``make signoff`` (release run r29).
   * - H2
     - medium
     - The scan flops have only an inverted output, so a chain's inversion
       follows its length. A new flop count at either level would change
       the lengths and inversions that release 1.2 gives the chip, and a
       chip test built to that table would fail.
     - A level whose flop count stays keeps 1.2's chain lengths and
       inversions. Where the count moves, the chains are balanced to
       within one flop, and the integration notes give the new lengths and
       inversions.
     - Scan shift simulation of both levels. The chain items of the
       interface comparison: the counts are unchanged in 2.0, so every chain
       must keep 1.2's length and inversion.
   * - H3
     - medium
     - The interface comparison failed on any change of the tile's DEF or
       GDS checksum, which a tile rebuilt for 800 ps must bring, so no
       speed grade with a new tile could pass it.
     - The tile's checksums, pin positions and the Liberty arc values are
       listed as changed. The tile abstract (size, pins in order with their
       layers, routing layers under obstruction) is compared equal to
       1.1's, and each judged field is seen to fail on a planted difference.
     - The interface comparison in ``make signoff`` of 2.0 (release run
       r29), and its planted cases (``handoff-compare-negative``).
   * - H4
     - medium
     - The lock holds 2.0's limits, which differ from 1.2's in the clock
       periods and port budgets. A rebuild of 1.0, 1.1 or 1.2 in a clone
       beside the working checkout fails the lock check.
     - An older release is rebuilt in a clone whose parent folder holds no
       lock, so that sign-off compares nothing and signs the release off
       against its own committed limits. ``make signoff-clean`` takes the
       folder (``CLEAN_CLONE``).
     - Run r23: release 1.2 rebuilt this way, SIGNOFF PASS at both levels
       with the lock not applicable (release notes, "Rebuilding a
       release").
   * - H5
     - low
     - The design descriptions still gave the 1.125 GHz clocks, so the
       testbench ran the workload at 889 ps against constraints of 800 ps,
       and the power check fails. The goals must be those of the speed
       grade too, each in its level's own configuration.
     - The design descriptions change with the constraints (0.8 and
       1.6 ns). The speed grade's goals replace 1.2's in the sign-off
       configuration of each level (``signoff/vnle_tile.toml``,
       ``signoff/vnle_top.toml``).
     - The power check and the goals in the sign-off of both levels at
       800 ps (release run r29).

Spare cells and metal revision (release 2.1)
--------------------------------------------

The change that implements both levels again with spare cells and adds the
revision field, with every function, pin and limit of release 2.0, was
reviewed before it was made, against the requirements, the plan, the released
project and the change's own text.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Row
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - I1
     - high
     - The change moves the tile's layout and views, the top's netlist and
       the top's placement at once. A change of the tile's views alone once
       moved the top's last setup by about 20 ps (r22), and 2.0's flat hold
       kept only 0.74 ps over its 5 ps, so a layout judged at global route
       can end under the flat margins, and hold is not seen there at all.
     - Ideas are judged at placement or global route, but a candidate is
       accepted only on a whole run through routing and flat timing at both
       corners, and the trials are planned and recorded.
     - Runs r30 (trials t1 and t2, each through routing and flat timing at
       SS and FF, and the candidate's sign-off) and the flat timing of the
       release run r31.
   * - I2
     - medium
     - Spares kept out of every repair are marked so, and a marked spare
       flop stops the tree builder at its first spare flop.
     - Spare gates and tie cells are marked, spare flops are fixed and left
       unmarked, since no timing path reaches them, and ``make spares``
       holds every spare's master, place and ties from stage to stage.
     - ``make spares`` on both levels' final layouts and its planted cases
       (``spares-negative``), in ``make signoff`` of the release run r31.
   * - I3
     - medium
     - A reach of 12 um in the tile, counted as wire length, needs 15 to 25
       clusters, not the 1% of the cells that the plan gives, and goals set
       from 1% would be wrong. The tile's global placement at a density of
       0.60 stops once its fixed cells pass about 50 um2 beyond the design.
     - The reach is derived from a measured delay per micron, the count
       follows the grid that the reach gives, the goals follow that count,
       and the tile's spare area is kept well under the limit.
     - The derivation in the floorplan description ("Spare cells": 17.5 um
       and 10 clusters of 13.7 um2 in the tile, 26 um and 52 clusters at the
       top). The tile's placement and the goals in the release run r31.
   * - I4
     - low
     - The metal-change procedure named the released routed database as the
       frozen check's start, which the check reads with OpenROAD, while the
       router writes a database that OpenROAD cannot read.
     - The start is the level's released routed DEF, which holds the cells
       and fill that ``base_layers`` compares.
     - The procedure in the floorplan description ("Metal-only changes").
       The frozen check itself runs with the first metal-only change, which
       this release does not make.
   * - I5
     - low
     - The interface comparison builds the register map from the model's
       decode, which has no fields, so it cannot list the new REVISION field
       as changed.
     - The register map's decode compares equal, and REVISION is given in
       the interface description, the integration notes and the release
       notes.
     - The interface comparison in the release run r31.

The review left three questions open, which the change answered. Synthesis
removes a tie cell whose output nothing reads, so both cells of every
revision pair carry ``dont_touch`` in the wrapper, and the floorplan marks
them again, since the attribute does not reach the netlist. The equivalence
checker and the sign-off command's ``equiv`` and ``rtl`` checks accept the
unclocked spare flops with their tied inputs (trial t1 of r30 and the
release run r31), and so does the gate-level simulation of the sign-off
command. The reach rests on the delay per micron measured on release 2.0's
routed layouts (``make reach-tile``, ``make reach-top``).

PHASE_OFF metal change (release 2.2)
------------------------------------

The change that adds PHASE_OFF and moves REVISION to 1 in the metal layers
of release 2.1's routed top was reviewed before it was made, against the
requirements, the plan, release 2.1 and the change's own text. The plan of
the change (doc/phase_off_plan.rst) answers each row.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Row
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - J1
     - high
     - The top's clock-pin slew keeps 6.9 ps under 60 ps (53.1 ps, r31) and
       its hold 1.9 ps over the 5 ps goal. A 26 um branch to the new flop
       on a BUFx4 leaf would raise that leaf's slew by about 15 ps and delay
       its other sinks by up to 3 ps at FF, and the register file's leaves
       hold hold-repaired ends that no added cell may mend.
     - The flop and its leaf are chosen together from each candidate leaf's
       slew at SS, driver and worst sink hold at FF, with the shortest
       branch to a register leaf (13 um to ``clknet_leaf_59_clk``), and
       every sink of the leaf is timed at FF in both modes on the global
       routes before detailed routing. The cluster's hold cell is kept in
       reserve.
     - The plan's leaf table and the edit's log (leaf sinks at least
       7.4 ps on the global routes). Clock-pin slew and flat hold of 2.2's
       top in the run record r33 and the release run r34.
   * - J2
     - medium
     - A leaf behind ``u_phase_sum.u_error_gate`` or a broadcast gate, whose
       enable is ``en``, would let the flop miss its reset and drop a write
       made during a stall while AXI4-Lite answers OKAY.
     - The flop takes a leaf of the free-running core clock, and the edit
       fails if the leaf that it names has anything but buffers between it
       and ``clk``.
     - ``make eco-edit-negative`` (the edit refuses ``cr_phase_err_a``'s
       leaf behind ``u_error_gate``), the bench's reset with ``cr_valid``
       low and write during a stall, four-state reset and equivalence of
       2.2's top, in the release run r34.
   * - J3
     - medium
     - With PHASE_OFF written at both addresses, software that freezes
       carrier B at 0x80 clears it in the middle of the preload, and a
       reset value of 1 would keep ``cr_phase_valid`` low for 2.1's
       software.
     - PHASE_OFF is written at 0x00 alone, read at both addresses, and
       reset to 0. The interface says that software reads CONTROL before it
       changes one of its two bits.
     - The bench's ``phase_off`` and ``phase_reset`` cases: 0x00 written
       with 0x3, then 0x80 with 0x1 and 0x0, and the reset value at both
       addresses.
   * - J4
     - medium
     - The 26 um reach spends the repair's 25 ps margin, so a gate pair at
       full reach on a path of class "other" would leave about -6 ps flat.
     - Each touched path is budgeted from its own flat slack in 2.1 to keep
       15 ps of setup at SS and 5 ps of hold at FF.
     - The plan's budget table, the touched paths before and after in the
       run record r33, and flat timing of 2.2's top in the release run r34.
   * - J5
     - low
     - The project's own checks take 2.1's floorplan settings, so on the
       changed top they would fail on the swapped bit and the used flop, and
       changing those settings rebuilds 2.1's top.
     - The change's revision values, spares in use with their pins and scan
       exclusions stand in its own make include (``flow/eco/settings.mk``).
     - ``make spares`` on 2.1's top and ``make spares-eco`` on 2.2's, with
       planted cases of a listed spare left tied, an unlisted spare
       connected, a listed spare's unlisted pin connected, the revision bit
       not swapped and a moved spare (``spares-eco-negative``), in the
       release run r34.

The review's two open questions were answered by the plan. The netlist
holds a net for the CONTROL write enable at 0x00 (the enable of
``freeze_a``'s hold multiplexer) and for both halves of the read decode of
offset 0, so one spare NAND joins the halves. Hold in shift mode on new scan
links does not arise, because the new flop stays off the chains. The
change's configuration, scripts and checks named above left the tree with
release 3.0 and stand in commit ``4ef2157``.

Full-layer revision (release 3.0)
---------------------------------

The request that folds release 2.2's change into the source and lays the top
out again was reviewed before work began, against the requirements, the plan
and release 2.2.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Row
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - K1
     - high
     - With PHASE_OFF folded in, the top has 4,655 ``clk`` flops, an odd
       count. The stitcher stopped on an odd ``clk`` count, and the claim
       that 3.0 differs from 2.2 at the ports in INFO alone is false in
       ``shift``.
     - The ``clk`` chains hold 1,551 (inverted), 1,552 and 1,552 flops and
       chain 3 keeps the 73 ``aclk`` flops. The stitcher allows exactly one
       odd ``clk`` chain, the first, with its reason written, and adds no
       cell for polarity. The integration notes list the chains as a
       ``shift`` change from 2.2, with test patterns generated again.
     - Scan shift through all 36 chains of 3.0 (``make scan-top``) and the
       chain table of the integration notes, in the release run r38.
   * - K2
     - high
     - The only committed digest was 1.1's, and 2.2's interface comparison
       compared two sets that one build made, so it could no longer run
       once 3.0's build stops making 2.2's set.
     - 2.2's interface is committed as a digest written from a rebuild of
       ``4ef2157`` (``checks/interface/vnle_top-2.2.json``), and 3.0's set
       is compared with it, with the chains, the top's Liberty views and
       its written constraints listed as changed, and with planted cases.
       INFO's value is given in the notes.
     - The rebuild r37 and the comparison with 2.2's digest in the release
       run r38.
   * - K3
     - medium
     - ``runs/signoff.csv`` held 2.1's top figures, and the new top's
       synthesized count and setup may move beyond the record check's 2%
       band, so the release run would fail that check.
     - The top's figures are recorded on the accepted candidate with
       ``--record`` before the release run, and the change configuration's
       rows are dropped in the same commit.
     - The record run in r36 and the record check of the release run r38.
   * - K4
     - medium
     - Once 3.0's testbench is in the lock, rebuilding 2.0, 2.1 or 2.2 beside
       the checkout fails the lock on ``tb/vnle_tb.sv``.
     - Every release before 3.0 is rebuilt in a clone with no lock beside it,
       as 1.2's recipe already did, and the release notes say so.
     - The rebuild of ``4ef2157`` in r37.
   * - K5
     - low
     - The draft request claimed answers to findings that were not yet
       recorded.
     - The request cites these rows.
     - This table.

Tile power recovery (release 3.1)
---------------------------------

The plan to recover tile power on the 3.0 base, as a drop-in replacement of
3.0, was reviewed against the requirements, the plan and release 3.0 before
work began. The first part of the work (REVISION 3, 3.0's interface digest,
the class analysis, the tile power step and the plan of the changes) answers
L1 to L6 as far as it reaches. The power changes, the goals, the records and
the release run of 3.1 (r42, r43) give the rest: the comparison with 3.0's
digest and the record check passed in the release run (L1, L3), both goals
are checked there (L4), and C1 and C2 are in the RTL with the rows M1 to M3
below (L7, L8).

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Row
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - L1
     - high
     - ``make signoff`` ran the comparison with 2.2's digest with the tile
       held equal, so any tile saving failed it. The tile's power falls
       5.1% and the macro's 2.3%, beyond the record check's 2% band, so
       both levels would fail the record check.
     - 3.0's interface is committed as a digest written from a rebuild of
       ``276a5f6`` (``checks/interface/vnle_top-3.0.json``) and replaces
       2.2's in ``make signoff``, with the tile among the levels that may
       move and its pins kept. The figures are recorded with ``--record``
       on the accepted candidate before the release run.
     - The rebuild r39, ``make handoff-compare-3.0`` and its planted cases
       in r41; the record check of 3.1's release run.
   * - L2
     - high
     - Every tile clock gate is enabled by ``en`` (high in 98.7% of the
       workload's cycles) or ``en | rst``, so no existing enable saves
       anything. Gating the 240 coefficient flops needs a compare per bit,
       and a narrower cut of the 320 product flops alone leaves the tile
       under the floorplan band's 57% edge.
     - The "enable that exists" means is dropped. The area budget of RTL and
       flow changes is 52.5 um2 down and 10.2 um2 up after scan swap. The
       plan pairs an area-adding change with an area-removing one, so that
       the pair stays inside the band, and names a cut that needs more for a
       derivative with a smaller tile outline.
     - ``make classes-tile`` and the written plan (floorplan description,
       "Tile power recovery plan", r40); the floorplan check on every
       candidate.
   * - L3
     - medium
     - Test patterns were to be generated again only where a tile's flop
       count moves, but the tile's new Liberty moves the top's synthesis
       and placement, and both levels are stitched by location, so every
       chain's order moves.
     - Patterns are generated again from 3.1's scan-inserted netlists in
       every case, and the notes list each chain's length, inversion and
       order.
     - Scan shift through every chain; the comparison with 3.0's digest
       lists the flop order as changed (its ``chain-order`` case).
   * - L4
     - medium
     - The macro target of 143.0 mW was checked by no goal, and left 0.3 mW
       of room against 75.1 mW of top share plus eight tiles at 8.45 mW.
     - The top's power goal becomes 144.5 mW and the tile's own goal
       8.45 mW, set with the power changes.
     - The goals check at both levels in 3.1's release run.
   * - L5
     - medium
     - No stage of the tile flow gave the tile's workload power, so tree and
       hold changes could only be judged after detailed routing.
     - The tile flow has a power step after the clock tree, after global
       routing and on the final layout (``make power-tile``): the workload
       on that stage's netlist in the macro, read at ``u_tile_a0``, at TT
       with the stage's parasitics.
     - On 3.0's final tile the step reads 9.028 mW, +1.35% from sign-off's
       8.908 mW (bound 2%), and +1.34% and +2.65% after the tree and the
       global routes (r40). ``make signoff`` runs it.
   * - L6
     - medium
     - Keeping REVISION 2 in 3.1 contradicts the specification and the
       integration notes, which let software and test read the build from
       INFO, while 3.1's chains and masks differ from 3.0's.
     - REVISION is 3 (pairs 0 0 1 1, INFO 0x38), set in the source before
       the bench and vectors are locked; the regenerated vectors differ from
       3.0's in INFO reads alone.
     - ``make case-diff-3.0`` (13 of 141,099 lines, all INFO read data); the
       spares check holding the pairs to 0 0 1 1; the bench expecting 0x38
       (r41).
   * - L7
     - medium
     - The planned change C1 (floorplan description, "Tile power recovery
       plan") clocks the coefficient registers only when their input
       changes. A single gate for all 160 second-order flops missed setup by
       39 ps on its enable after routing, and a register that powers up
       unknown leaves its own compare unknown, so a four-state tool stricter
       than the project's simulator would never see it load.
     - A gate for each of the ten terms on its own compare, and every term
       loads at the first enabled edge after reset whatever its compare
       gives; ``coefficients_delayed`` loads on a flag of the third-order
       terms' load instead of a compare of its own.
     - In the trials (r40): enables at +33 to +81 ps at SS, the side-by-side
       bench against 3.0's tile, the twelve bench runs and the four-state
       reset check. In the next job: the same on the RTL, equivalence, and
       sign-off.
   * - L8
     - medium
     - The planned change C2 moves the cycle-8 register of the second-order
       products after the pairwise sums, so cycle 8 carries a multiplier and
       an adder and the register names change.
     - The sums keep 21 bits, cycle 9 adds four pair sums with the same
       sign extension, and the results equal 3.0's in every cycle.
     - In the trials (r40): worst setup +29.3 ps on the final layout, the
       side-by-side bench and the bench runs. In the next job: the same on
       the RTL and sign-off.
   * - L9
     - medium
     - Trial changes that save power break the drop-in rule or the band: the
       gradient's sign line as a ring reorders its first five ``grad_sign``
       values after a reset in mid-run, and gating the third-order products
       on zero coefficient parts rests on the workload's coefficients and,
       with C1 and C2, takes the tile to 59.43% of its core, over the band.
     - Neither is planned. The second is recorded for a derivative with a
       smaller tile outline.
     - The side-by-side bench and the floorplan check in r40.

Tile power changes C1 and C2 (release 3.1)
-------------------------------------------

The changes C1 and C2 of the floorplan description's "Tile power recovery
plan" were reviewed against the plan, the trials of run r40 and the top's
layouts before the RTL changed. The testbench and its vectors were locked
before the change and were not edited.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Row
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - M1
     - high
     - C1 puts a 20-bit compare and a clock-gate enable behind the
       coefficient inputs, which in 3.0 met a register with 238 to 258 ps to
       spare. The trials judged the enables against the tile's 360 ps input
       budget alone, but the top has delivered the broadcast later than that
       (r21), and the gate's clock arrives ahead of its flops. No check
       named these paths.
     - The broadcast's arrival was measured on the head's layouts. Flat
       timing reports the latest coefficient pin of every tile against the
       360 ps budget, beside the worst path through the pins. The top's
       layout holds every coefficient pin to the budget in each setup repair
       (``flow/top/coefficient_budget.tcl``), with the reason in the top's
       constraints. The specification's budget table names the compare.
     - r42: on the head's layouts (3.0's tile) the latest pin read 431.8 ps
       at ``u_tile_a0``, and against the candidate's views alone 387.8 ps.
       With the budget held, the released layouts read 323.2 ps at
       ``u_tile_a0`` and +89.4 ps on the worst path through the pins; the
       check fails on a budget of 100 ps (``flat-timing-negative``).
   * - M2
     - medium
     - From a two-state start with ``third_coefficients`` unequal to
       ``coefficients_delayed`` and the planned load flag at 0, 3.0 copies
       the terms into the delayed register at the first enabled edge after
       reset while the plan's C1 holds it, and the third-order products then
       differ.
     - ``coefficients_delayed`` keeps 3.0's gate and loads at every enabled
       edge, so it loads at the first one after reset as well. With a gate
       of its own, one of four layouts stalled its setup repair on the
       third-order product paths that start there (-19.8 ps final), and the
       gate's saving, 0.09 mW on the means, lies within the spread of the
       layouts.
     - The side-by-side comparison with 3.0's tile from X and from equal
       two-state random starts (``make compare-tile``), which showed the
       difference on an intermediate RTL whose flag had no reset value, and
       none on the released RTL; the induction proof against 3.0's tile
       from any paired state (``make prove-tile-30``); sign-off's
       gate-level runs.
   * - M3
     - low
     - The top's broadcast registers have no reset and hold X up to their
       first enabled edge, so a forced load at that edge alone loads X, and
       at the second edge every compare and every new enable is X.
     - The forced load covers the first two enabled edges after reset
       (``coefficient_edges``, two flops).
     - The four-state reset check reads the 80 new enables of the eight
       tiles known from the second enabled edge after each core reset, and
       fails on a copy whose forced load covers the first edge alone
       (``checks-negative``).

Top timing margin (release 3.2)
-------------------------------

The plan's "Top timing margin (release 3.2)" was reviewed against the
requirements, the plan and the project before the change. The testbench and
its vectors stayed locked, apart from the four expectation files with INFO
reads.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Row
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - N1
     - high
     - The 128 symbol port registers sat behind one clock gate enabled by
       ``cr_valid``, which arrives in the same 253 ps window as the symbols.
       The gate could not lead the tree without taking its enable under the
       setup margin (3.1's layout: a move to 27.8 ps ahead left -10.8 ps at
       its enable), and a level taken out below it broke the clock-pin slew,
       so every carrier input carried one to four delay cells (r44).
     - The symbol port registers load at every edge of the free-running
       clock. Every later register and port behaves as in 3.1, because the
       cycle-1 registers load on ``en``. The leaf buffers that clock them
       alone move one tree level up, 27 to 34 ps ahead of the mean at SS, and
       each input takes one delay cell sized on extracted wires.
     - ``make compare-input-stage`` (from X and equal random starts, with
       stalls and ``rst_delay`` pulses) and its negative; ``make
       prove-input-stage`` (k-induction, depth 2) and its negative; ``make
       port-table-top`` (at most one hold cell on every carrier input);
       sign-off's port-register window at every corner and mode.
   * - N2
     - medium
     - A lead from threshold swaps shrinks from SS to FF by about 0.43, from
       tree levels by about 0.58, so one ratio for both misjudges the FF lead
       by about as much as one delay cell gives.
     - The lead is taken in tree levels alone, and measured at SS, TT and FF
       on the extracted layout before the hold cells are sized.
     - ``make port-table-top``: the lead at each corner and the cells that
       the need at FF gives against those placed; the FF lead against
       sign-off's FF arrival at the worst port register.
   * - N3
     - medium
     - The flow read the ``clk`` to ``aclk`` hold 3 to 4 ps above sign-off,
       and the plan blamed one parasitic set for all corners, which the kit
       has anyway.
     - The cause is the router's extraction: 8.5% more capacitance than
       OpenROAD's with the same rules, and no via resistance. The top's
       routed stages extract with OpenROAD and the platform's via
       resistance, which gives sign-off's parasitics exactly. The last hold
       repair keeps 6 ps of extra uncertainty on the crossing for another
       measured reason: it reads the wires of the cells that it adds by
       estimate, about 4 ps more hold than their extraction there (r45).
     - ``make correlate-top`` on 3.1's layout: the residual by class and by
       stage (r44); sign-off hold of the release at FF with the constraints'
       38 ps on the crossing.
   * - N4
     - medium
     - A +25 ps sign-off goal equal to the flow's own setup margin fails by
       the 1 to 5 ps that sign-off read below the flow.
     - With sign-off's parasitics in the flow, the timers agree within
       0.3 ps on the worst path of every register class of 3.1's layout, and
       within -1.4 to +1.6 ps on 3.2's three layouts, so the setup margin is
       26 ps (the goal and 1 ps). Outputs read up to 41 ps higher at
       sign-off, whose timer credits the clock path to the output delay's
       reference pin differently, so the flow's reading is the safe side.
     - ``make correlate-top`` on the release and two other layouts; the
       release's top setup of at least +25 ps at sign-off (goal
       ``setup_slack_ns``).
   * - N5
     - medium
     - The locked testbench held INFO to 0x38 as a constant, besides the
       vectors, so on REVISION 4 its four runs with INFO reads failed, and
       sign-off's coverage and mutants, which start from those runs, could
       not run (runs r46 to r48).
     - Closed by the locked bench's change: it now expects INFO 0x48. The
       pending rows that the constant caused are removed, and with them
       ``make bench-info``, which had run sign-off's bench, coverage and
       mutants on a copy of the bench that differed in that constant alone
       (and failed on a copy expecting 0x58).
     - Sign-off run r50 (``make signoff-clean`` of release 3.2): the bench,
       the gate-level runs, coverage and mutants at both levels, the loop
       goal and the top's level check.
   * - N6
     - low
     - With sign-off's parasitics in the flow, the ``aclk`` pin's 70 um wire
       over a tile to the first delay stage, routed on M4, read 59 to 61 ps
       of slew at SS at that stage, against 60 ps. Sign-off judges clock-pin
       slew at TT, where it read 32 ps in 3.1, and the router's own
       extraction had read 45 ps.
     - The net routes on M6 and M7.
     - The flow's clock reports at every corner and mode.

Response valids and shift views (release 3.3)
---------------------------------------------

These faults were found in release 3.2 after its sign-off and in the work on
release 3.3. The testbench, the vectors of the five runs with a slave reset
and the INFO expectation files of ``phase_off`` and ``registers`` were open
for the change, and every other vector stayed locked.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Row
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - P1
     - high
     - ``s_axil_bvalid`` and ``s_axil_rvalid`` stayed high, or rose, for up
       to three ``aclk`` edges after ``s_axil_aresetn`` fell, because the
       slave cleared its valid registers only after ``slave_rst`` rose, two
       edges after the fall. AXI4 (ARM IHI 0022, A3.1.2) asks a slave in
       reset to drive both low, and every protocol checker on the bus
       reports it.
     - ``s_axil_aresetn`` gates both valids without a register, bounded to
       160 ps from pin to pin in ``func`` (1.0 ns in ``shift``). The slave's
       registers still take the reset on ``aclk`` edges (S2). REVISION 5.
     - The testbench's check that both valids are exactly 0 in every cycle
       with ``s_axil_aresetn`` low, and the run ``reset_response``; both
       fail on 3.2's RTL (test plan, "Responses in slave reset").
   * - P2
     - medium
     - A mask by the slave synchronizer's output puts the path from
       ``s_axil_aresetn`` through a flop's asynchronous clear, which the
       timer does not time, so its bound matched no path: the flow could
       not repair it and sign-off's exceptions check rejects an exception
       that matches nothing (r51).
     - The port gates the valids, an ordinary combinational path.
     - Sign-off's slack, constrained and exceptions checks of the release;
       the path at +30.3 ps at SS in the flow (r51).
   * - P3
     - high
     - The hand-off timing views were written from the ``func`` constraints
       alone, so the top's views had no setup or hold arc on ``scan_in`` or
       ``scan_en``, and the tile's none on ``scan_en``. A chip that times
       the macro by its views had no check into the 36 chains in shift, and
       a hold miss there breaks the chain on the tester.
     - ``shift`` views of both levels, from the ``shift`` constraints with
       ``scan_en`` timed as an input on each clock of the level; the top's
       read the tile's.
     - ``make handoff-check`` fails on a ``shift`` view without a setup or
       hold arc on any ``scan_in`` bit or on ``scan_en`` from a clock, and
       its negative set plants two; ``make handoff-compare-3.2`` lists the
       views as the change against 3.2.
   * - P4
     - medium
     - Flat timing counts the ``clk`` port budgets from the mean arrival of
       every register, the tiles' included, about 5 ps ahead of the top's
       own mean at FF, so it read the hold of ``cr_sym_b[26]`` at +3.93 ps
       against the 5 ps kept, where the top read +8.82 ps (r52).
     - The routed repair times the ``clk`` inputs' hold with their minimum
       input delay lowered by 4 ps (``TOP_PORT_HOLD_OFFSET``).
     - ``make flat-timing`` of the release; ``make port-table-top`` (still
       at most one delay cell on every carrier input).
