Top sign-off after the grid and pin fixes
=========================================

The whole sign-off run of the top after the fixes of r07, with the tile
signed off again on its new pins, gave SIGNOFF PASS in 16 minutes. The top's
static drop, now counting each tile at its own run's power, is 1.19% on VDD
and 1.21% on VSS, fed over the 37 M9 supply straps. With each tile's own
0.33% and 0.32% the two levels add to 1.52% and 1.53% against 3%. Setup is
+37.3 ps at SS and hold +5.2 ps at FF, with the tiles read through their
Liberty views. The project's flat timing of the assembled macro reads
+30.65 ps setup at SS and +5.72 ps hold at FF in ``func``, and +838.8 ps and
+5.72 ps in ``shift``.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  structure    7 of 7 items passed, 35 s
    PASS  bench        14 of 14 items passed, 53 s
    PASS  coverage     3 of 3 items passed, 53 s
    PASS  design       14 of 14 items passed, 55 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 94 s
    PASS  gatesim      20 of 20 items passed, 184 s
    PASS  placement    4 of 4 items passed, 185 s
    PASS  mutants      2 of 2 items passed, 207 s
    PASS  crossings    5 of 5 items passed, 216 s
    PASS  rtl          7 of 7 items passed, 348 s
    PASS  lvs          7 of 7 items passed, 382 s
    PASS  grid         7 of 7 items passed, 423 s
    PASS  power        4 of 4 items passed, 456 s
    PASS  electrical   13 of 13 items passed, 507 s
    PASS  parasitics   3 of 3 items passed, 509 s
    PASS  slack        42 of 42 items passed, 509 s
    PASS  corners      11 of 11 items passed, 509 s
    PASS  macros       15 of 15 items passed, 686 s
    PASS  drc          3 of 3 items passed, 716 s
    PASS  exceptions   3 of 3 items passed, 751 s
    PASS  clocks       16 of 16 items passed, 751 s
    PASS  constrained  19 of 19 items passed, 751 s
    PASS  sdc          21 of 21 items passed, 752 s
    PASS  ir           2 of 2 items passed, 822 s
    PASS  routing      6 of 6 items passed, 930 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_symbols_per_cycle=8 bench_latency_cycles=14 bench_loop_cycles=12 synth_cells=30366 die_area_um2=79851 core_area_um2=79635 cell_area_um2=6494.8 wire_length_um=5.7091e+05 power_mw=136.18 period_ns=0.889 setup_slack_ns=0.037325 hold_slack_ns=0.005197 timed_endpoints=25322 exceptions=8 excepted_endpoints=88 max_delays_ns=0.889
    SIGNOFF PASS vnle_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing
-----------

The project's own flat timing (``make flat-timing``) links both levels' final
netlists, reads the top's parasitics and the tile's at each of its eight
instances, and times one corner per session. Worst slack by region in
``func``:

::

    region         slack (ps)  worst path
    top_to_tile        193.38  u_row_bus.row_intensities_b[27]$_DFF_P_/QN to u_tile_a1/u_terms.term[5].cross_following.cross_next[0]$_DFF_P_/D
    tile_to_top        291.78  u_tile_b0/u_rounding.narrow[1]$_DFF_P_/QN to u_output_stage.dm_sym_b[1]$_DFF_P_/D
    inside_tiles        30.65  u_tile_a0/u_second_order.products_real[124]$_DFF_P_/QN to u_tile_a0/u_second_order.sum_real[14]$_DFF_P_/D
    inside_top          36.36  u_coef_engine_b.g_coefficient[4].half[0]$_SDFF_PP0_/QN to u_coef_engine_b.g_coefficient[4].imag_delta[11]$_SDFF_PP0_/D
    from_ports          33.49  cr_sym_b[53] to u_input_stage.port_sym_b[53]$_DFF_P_/D
    to_ports            63.85  u_phase_sum.cr_phase_err_b[9]$_DFF_P_/QN to cr_phase_err_b[9]

    region         slack (ps)  worst path
    top_to_tile         41.28  u_row_bus.row_symbols_b[14]$_DFF_P_/QN to u_tile_b0/u_terms.x_prev[14]$_DFF_P_/D
    tile_to_top         36.53  u_tile_a2/u_gradient.grad_sign[9]$_DFF_P_/QN to u_coef_engine_a.signs[49]$_SDFF_PP0_/D
    inside_tiles         9.77  u_tile_a0/u_terms.terms[18]$_DFF_P_/QN to u_tile_a0/u_second_order.products_imag[156]$_DFF_P_/SI
    inside_top           7.60  u_row_bus.row_symbols_b[5]$_DFF_P_/QN to u_row_bus.row_symbols_b[7]$_DFF_P_/SI
    from_ports           5.72  s_axil_awaddr[7] to u_axil_slave.write_address[7]$_DFFE_PP_/D
    to_ports            34.83  u_output_stage.dm_sym_b[16]$_DFF_P_/QN to dm_sym_b[16]

Paths across the tile boundary keep 193 ps (into a tile) and 292 ps (out of
a tile) of setup and 41 ps and 37 ps of hold, so the tile's port budgets hold
with margin in the assembled macro. The worst paths lie inside the tiles (the
cycle-9 term sum) and inside the top (the cycle-16 gradient delta).
