PHASE_OFF metal change: edits and the candidate of release 2.2
===============================================================

Release 2.2 connects spares of release 2.1's routed top (doc/phase_off_plan.rst)
and routes the changed nets again, in metal alone. ``make eco-edit`` and
``make eco-final`` start from ``build/vnle_top/6_final.odb`` as make rebuilds
it, so the tile and 2.1's top were first rebuilt from their sources (a change
of tools/tools.mk re-hashed every stage); each stage came out as released
(top setup +25.86 ps and hold +8.08 ps in the flow's last report, as in r31).

First edit
----------

The edit found every net by its relation to a named register, as the plan
gives them, connected nine spares and swapped INFO bit 4, and routed globally
with no overflow. On the global routes every sink of ``clknet_leaf_59_clk``
kept at least 7.4 ps of hold at FF in both modes, so no hold cell was taken.
Detailed routing reworked the changed nets with one violation in its first
pass and none after the second, and the layout had no antenna violation::

    eco: clock leaf clknet_leaf_59_clk, driver clkbuf_leaf_59_clk BUFx4_ASAP7_75t_L, 9 buffers from clk, 13 pins
    eco: wires of 13 nets taken off, 9 new nets
    eco: worst hold of the leaf's sinks at ff, estimated, func 7.4 ps, shift 7.4 ps
    detailed route: 1 violation after the first pass, 0 after the second
    antenna check: 0 net violations, 0 pin violations

What failed
-----------

* The project's own equivalence proof of the edited netlist ran out of its
  1,800 s budget without a verdict (exit 2, 488 points undecided). The
  checker pairs registers by the names that synthesis gives them, and the
  spare flop that holds PHASE_OFF keeps its cell name. With that one cell
  named for the register on the checker's copy (``registers=`` of
  tools/equiv.sh, ``ECO_REGISTER_CELLS``), it proved the netlist equal to the
  patched RTL in 14 s. The sign-off command's ``equiv`` passed without it.
* The first whole sign-off of the change's configuration failed its goal of
  no removed cell (``cells_removed`` 1) and its record check, which had no
  row yet. The tie-low cell of REVISION bit 0 had been left without a net,
  which the frozen check counts as a removed cell. The edit now lets the two
  cells of the pair trade nets, the mirror of 2.1's pair, and the second
  run counted no removed cell.

Candidate
---------

The candidate is the second edit, signed off with ``signoff run
signoff/vnle_top_eco.toml --record``, which added its rows to
``runs/signoff.csv``. The frozen check holds 2.1's routed DEF as the start
and keeps its base layers, pins, pin order, outline and ports. The rows from
the sign-off command are those of the candidate's report.

======================= ========== ============================================
Figure                  Goal       Candidate
======================= ========== ============================================
``cells_added``         0          0
``cells_removed``       0          0
``cells_resized``       0          0
``cells_moved``         0          0
``nets_rerouted``       (figure)   22
Setup at SS, sign-off   +21.8 ps   +27.5 ps (2.1: +26.8 ps)
Hold at FF, sign-off    +5 ps      +6.9 ps (2.1: +6.9 ps)
Power at TT             150.0 mW   144.6 mW (2.1: 144.6 mW)
Flat timing, func       15 / 5 ps  +29.04 / +8.06 ps (2.1: +29.46 / +8.06 ps)
Leaf 59 slew at SS                 39.9 ps (32.7 ps before)
Worst clock-pin slew               53.1 ps at SS, as in 2.1 (limit 60 ps)
======================= ========== ============================================

Touched paths
-------------

Worst flat path through each touched driver, before the change and after it
(``make eco-plan``, ``make eco-plan-after``). Shift mode reads the same hold
and over 4 ns of setup. Every path keeps more than 15 ps of setup and 5 ps
of hold.

============================================ ========== ========= ======== ========
Through                                      Setup SS   after     Hold FF  after
============================================ ========== ========= ======== ========
load enable ``_62364_`` and complement       +426.0     +377.3    +51.9    +65.1
write data bit 1, inverted                   +236.7     +179.4    +36.3    +55.2
core reset copy ``load_slew45598``           +230.6     +225.9    +67.6    +68.2
read offset 3:0 zero ``_37429_``             +163.6     +149.5    +115.8   +73.5
read offset 6:4 zero ``_37477_``             +297.8     +224.6    +104.2   +76.9
read part bit 1 ``_37553_``                  +135.2     +86.1     +67.1    +83.2
``read_data[1]`` D                           +135.2     +86.1     +29.7    +29.8
``cr_phase_valid`` next state ``_62378_``    +396.6     +358.8    +55.9    +72.9
``freeze_a`` D                               +417.5     +377.3    +46.2    +46.2
PHASE_OFF flop D (new)                       (none)     +390.3    (none)   +41.0
PHASE_OFF to ``read_data[1]`` (new)          (none)     +86.1     (none)   +46.7
PHASE_OFF west to ``cr_phase_valid`` (new)   (none)     +398.8    (none)   +106.4
Worst sink of ``clknet_leaf_59_clk``                               +15.6    +13.4
============================================ ========== ========= ======== ========

Routed lengths, in um, of the touched and new nets, before and after
(``flow/eco/net_lengths.py``)::

    clknet_leaf_59_clk       12.4   25.1
    _35464_ (load enable)     0.6   16.0
    _00882_ (write data 1)    0.3   45.1
    net45598 (core reset)    59.9   66.8
    _07453_ (read part 1)    18.5   21.0
    _35478_ (valid next)     36.6   19.2
    eco_phase_off_n_east        -   63.6
    eco_phase_off_n_west        -   52.1
    eco_phase_valid_next        -   27.6

The own checks of ``make signoff`` on the candidate passed: the spares with
the change's settings and their planted cases, the edit's refusal of a gated
leaf, equivalence with the patched RTL, the scan chains exactly as 2.1's with
the shift simulation, and flat timing. The release run r34 runs them all
again from a fresh clone.

Not checked
-----------

* The faults of the PHASE_OFF flop and its load logic are not covered by the
  scan chains (doc/phase_off_plan.rst, "Scan").
* The bench tests the patched RTL; the gate-level runs of the sign-off
  command run the patched bench on the changed netlist.
