First whole sign-off run of the top
===================================

The routed top (the state of commit 9d5c025) was run through every check of
the sign-off command once, with the tile's routed views and GDS. The run took
28 minutes. It passed 26 checks and failed four:

* ``structure``: thirteen unread inputs, ``s_axil_wdata[31:20]`` and
  ``s_axil_wstrb[3]``. Every register field lies in bits 19:0, as the
  register map states, so they are now listed under ``[[allow]]`` with that
  reason.
* ``crossings``: the two asynchronous resets into their synchronizers, the
  scan inputs into the tiles in functional mode, and the one-cycle crossings
  between ``aclk`` and ``clk``. The configuration now lists the clock pair as
  related (``aclk`` is ``clk`` divided by two with aligned edges), the resets
  as reset crossings and the scan inputs as static in ``func``.
* ``ir``: the static drop is 9.3% on VDD and 8.6% on VSS against 1.5%, worst
  at the SRAM ``u_line_short_b`` in the west column. The SRAMs' supply pins
  are fed from the M9 pins through a sparse M5 macro grid and the spine's M5
  straps every 21.6 um. This is a fault of the power grid and is open.
* ``record``: runs/signoff.csv had no rows for the top yet.

Timing passed with the tiles read through their Liberty views: setup, hold,
clocks, electrical, port budgets and exceptions in both modes at SS, TT and
FF. Flat timing of the assembled macro by the project's own script read
+19.4 ps of setup at SS and +5.9 ps of hold at FF in ``func``.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 42 s
    FAIL  structure    5 of 6 items passed, 44 s
            fail unread_input: 13 unread inputs not listed under [[allow]] what = "unread_input": s_axil_wdata[20], s_axil_wdata[21], s_axil_wdata[22], s_axil_wdata[23], s_axil_wdata[24] and 8 more
    PASS  design       14 of 14 items passed, 50 s
    PASS  bench        14 of 14 items passed, 60 s
    PASS  coverage     3 of 3 items passed, 60 s
    PASS  equiv        6 of 6 items passed, 90 s
    N/A   antenna      the kit has no antenna rules
    FAIL  crossings    1 of 2 items passed, 128 s
            fail unlisted/func: 99 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset_control.u_core_sync.stages[1] (clk), s_axil_aresetn (asynchronous) to u_reset_control.u_slave_sync.stages[1] (aclk), scan_in[35] (asynchronous) to u_tile_b3.scan_in[3] (clk) and 9 more. Mend the design, or list them (drafts in build/signoff/vnle_top/crossings/unlisted.toml)
    PASS  gatesim      20 of 20 items passed, 226 s
    PASS  mutants      2 of 2 items passed, 251 s
    PASS  rtl          7 of 7 items passed, 396 s
    PASS  grid         7 of 7 items passed, 397 s
    PASS  lvs          7 of 7 items passed, 509 s
    PASS  electrical   13 of 13 items passed, 797 s
    PASS  parasitics   3 of 3 items passed, 799 s
    PASS  corners      11 of 11 items passed, 800 s
    PASS  slack        42 of 42 items passed, 800 s
    PASS  placement    4 of 4 items passed, 813 s
    PASS  power        4 of 4 items passed, 918 s
    PASS  drc          3 of 3 items passed, 943 s
    PASS  clocks       16 of 16 items passed, 1126 s
    PASS  constrained  19 of 19 items passed, 1126 s
    PASS  exceptions   3 of 3 items passed, 1126 s
    PASS  sdc          21 of 21 items passed, 1126 s
    PASS  macros       15 of 15 items passed, 1131 s
    FAIL  ir           0 of 2 items passed, 1435 s
            fail drop/VDD: 9.317 % (at most 1.5), 65.2 mV at u_line_short_b.u_macro (20.32, 47.424)
            fail drop/VSS: 8.6364 % (at most 1.5), 60.5 mV at u_line_short_b.u_macro (20.32, 46.656)
    PASS  routing      6 of 6 items passed, 1686 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL vnle_top (not signed off): 26 passed; failed: structure, crossings, ir, record; not applicable: frozen, antenna, rebuilt, faults
