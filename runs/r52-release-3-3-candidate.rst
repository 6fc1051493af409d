Candidate of release 3.3, recorded
==================================

This run built release 3.3's candidate in the working checkout (``make
handoff``), signed off both levels with ``--record``, and ran every check of
the project's own that ``make signoff`` runs, one after another. The top is
the port-gate layout of run r51. The tile's sources are 3.1's, so no tile
stage ran again apart from the new shift views.

First candidate
---------------

At commit ``4b73c12`` both levels passed sign-off::

    SIGNOFF PASS vnle_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vnle_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Of the project's own checks, 38 of 40 passed. Two failed:

* ``make flat-timing``: hold 3.93 ps from ``cr_sym_b[26]`` to its port
  register at FF, against the 5 ps that flat timing keeps. The top's own
  timing and sign-off read the same path at +8.82 ps. Flat timing counts the
  ``clk`` port budgets from the mean arrival of every register, the tiles'
  included, which lies about 5 ps ahead of the top's own mean at FF. Five
  ``clk`` inputs read under 5 ps there.
* ``make handoff-compare``: the comparison with release 1.1's interface
  failed on the 12 new arcs from ``s_axil_aresetn`` to ``s_axil_bvalid`` and
  ``s_axil_rvalid``, which the 3.2 comparison already listed.

Fixes
-----

The carrier inputs' delay cells were first sized to 12 ps in place of 8 in a
trial clone. That brought every symbol input over 5 ps in flat timing but
left ``cr_valid``, which reaches its registers through logic and takes no
carrier cell, at +4.80 ps. The routed repair now times the hold of every
``clk`` input (``cr_valid``, ``cr_sym_a``, ``cr_sym_b``) with its minimum
input delay lowered by 4 ps (``TOP_PORT_HOLD_OFFSET``, commit ``007c0c9``),
in ``func`` and in ``shift``. The 1.1 comparison lists the reset arcs as the
3.2 comparison does (``a641cbb``).

================================ ============== ==============
Figure                           First          Second
================================ ============== ==============
Flat hold from the ports at FF   +3.93 ps       +8.41 ps
Flat hold, worst region          +3.93 ps       +8.11 ps
                                 (ports)        (inside the top)
Top setup / hold at sign-off     +26.28 /       +26.28 /
                                 +8.09 ps       +8.09 ps
Input registers with one cell    128 of 134     129 of 134
Top cell area                    6,246.5 um2    6,248.0 um2
================================ ============== ==============

The carrier cells moved toward the larger sizes (HB1, HB2, HB3, HB4: 20, 51,
50, 7 before and 7, 13, 64, 44 after), and ``cr_valid`` took one cell.
Flat setup from the ports is +30.32 ps in both.

Second candidate
----------------

At commit ``a641cbb`` the top passed sign-off with ``--record``::

    SIGNOFF PASS vnle_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... cell_area_um2=6248 ... power_mw=139.8 period_ns=0.8 setup_slack_ns=0.026282 hold_slack_ns=0.008092 ...

The tile was not signed off again, because nothing of it changed after the
first candidate; the record's tile rows are those of that run, equal to
release 3.2's. Every one of the project's 40 checks passed. Among them:

.. code-block:: text

    func   ff     hold       8.11      0.00        54.83         8.69          8.17        8.11        8.41     28.23 PASS
    PASS the interface of the set equals that of 3.2, with 28 CHANGED lines
    PASS the interface of the set equals that of 1.1, with 56 CHANGED lines and 5 items unchecked for want of an entry in the digest
    hold cells per input register: 5 with 0, 129 with 1
    PASS total cell count: 44,972 at the top and 8 x 13,429 in the tiles, 152,404 in all, 65% of the planned 235,000
    PASS IR drop on VSS: 1.314% at the top and 0.291% in a tile, 1.604% (limit 3%)
    PASS clock-pin slew of vnle_top, mode func, corner ss: worst 57.9 ps at aclk_delay57943/A on aclk (limit 60)

Sign-off's netlist-to-RTL check of the top passed with the note that 631 of
its 17,665 compare points rest on 20,000 random cycles (625 in release
3.2). The project's equivalence check of the final top netlist is a full
proof (EQUIVALENT). The seed draws of mutants were not run on the candidate.
