Tile sign-off
=============

The first whole sign-off run of the routed tile (r04) failed four checks:
``gatesim``, ``equiv``, ``rtl`` and ``record``.

* ``equiv`` and ``rtl`` compared every register with scan in place. The scan
  flops' next state differs from the RTL's while ``scan_en`` is free, and the
  four scan outputs are tied low in the RTL. Scan is stitched in layout, so
  both configurations now list it under ``[[inserted]]`` with ``scan_en`` held
  at 0 and the scan ports left out.
* ``gatesim`` failed every run at cycle 0. Gate-level runs start from a
  random state, and the testbench's latency measurement took a random
  ``dm_valid`` before the first reset as an output with no word behind it. The
  testbench now judges its figures only after the first reset has acted.
* ``record`` had no row in runs/signoff.csv.

After these changes the second whole run, with ``--record``, gave SIGNOFF PASS
(4 minutes at full load). Its lines:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 9 s
    PASS  grid         7 of 7 items passed, 17 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    6 of 6 items passed, 19 s
    PASS  crossings    2 of 2 items passed, 38 s
    PASS  coverage     3 of 3 items passed, 40 s
    PASS  equiv        5 of 5 items passed, 41 s
    PASS  bench        13 of 13 items passed, 44 s
    PASS  parasitics   3 of 3 items passed, 48 s
    PASS  electrical   13 of 13 items passed, 49 s
    PASS  slack        30 of 30 items passed, 49 s
    PASS  design       14 of 14 items passed, 50 s
    PASS  corners      11 of 11 items passed, 50 s
    PASS  mutants      2 of 2 items passed, 68 s
            note: survivor 19 (all): rtl/vnle_tile_terms.v:66: u_terms.x_cur[6] stuck at 0 in 'x_cur[7:0] == 8'd0', in the logic of u_terms.imag_zero (Yosys's $logic_not, pin A, bit 6 of 8)
            note: survivor 93 (control): rtl/vnle_tile_gradient.v:53: reset stuck at 0 in 'en | reset', in the logic of u_gradient.u_output_gate.enable
            note: survivor 95 (control): rtl/vnle_tile.v:38: reset stuck at 0
    PASS  routing      6 of 6 items passed, 75 s
    PASS  lvs          7 of 7 items passed, 78 s
    PASS  exceptions   3 of 3 items passed, 137 s
    PASS  constrained  19 of 19 items passed, 137 s
    PASS  clocks       10 of 10 items passed, 137 s
    PASS  sdc          20 of 20 items passed, 138 s
    PASS  gatesim      20 of 20 items passed, 196 s
    PASS  rtl          6 of 6 items passed, 211 s
            note: not a full proof: 669 of 5123 compare points rest on 20000 random cycles (u_gain.imag_imag[10], u_gain.imag_imag[11], u_gain.imag_imag[12] and 666 more)
    PASS  power        3 of 3 items passed, 219 s
    PASS  drc          3 of 3 items passed, 231 s
    PASS  ir           2 of 2 items passed, 234 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vnle_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Mutants
-------

Three mutants of the tile survived the draw, although the check's bars were
met. Survivor 19 (bit 6 of ``x_cur`` stuck at 0 in the zero test of a
regressor sign) was answered with a segment of the ``saturation`` run whose
symbol parts have a single bit set, and is now caught. Survivors 93 and 95
take the tile's registered reset away from the error and sign-bit output
registers. Those registers feed only the top's gradient input registers, which
are reset themselves, and every coefficient update is qualified by the word
marker, so no port shows the difference, not even in the four-state reset
simulation. They stay as listed survivors. The reset keeps the gradient path
defined from reset on, as the specification lists it, but no test at the
ports can see it.
