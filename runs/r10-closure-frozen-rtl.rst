Closure on the frozen RTL
=========================

Both levels were rebuilt from the frozen RTL with four changes: a clock-pin
slew limit at the top, a global route without overflow after repair, a
setup margin kept through hold repair, and a Liberty area equal to each
level's outline. The whole sign-off run then passed at the tile (SIGNOFF
PASS, 28 checks) and failed at the top on one check only, ``record``, because
the top's cell area had grown 5% over the recorded figure. The figure was
recorded again (``--only placement --record``), and the clean-checkout run of
r11 compares every figure.

Clock-pin slew at the top
-------------------------

The top's constraints set no limit on clock paths, so its trees were held to
the library's limits only, and the flow's clock report showed the first
``aclk`` delay buffer over 60 ps at SS::

    aclk, mode func, corner ss: 96 pins, 75 sinks
      worst slew 60.1 at aclk_delay13419/A (buffer), limit none
    clk, mode func, corner ss: 5164 pins, 4668 sinks
      worst slew 56.6 at clkbuf_0_clk/A (buffer), limit none

Both pins sat at the end of 75 um and 90 um wires from the clock pins, driven
by the port's BUFx4. Both top modes now set ``set_max_transition
-clock_path 60`` on ``clk`` and ``aclk``. The tree builder aims at the limit
and buffers the long wires from the pins. The clock reports now cover func and
shift at SS, TT and FF at both levels, and ``checks-targets`` prints the worst
pin of each and fails where one is over or missing.

Overflow after repair
---------------------

The edge left after repair (x 264.5 um, y 73.0 um) lay in the gcell row of
the outermost M6 supply pair, just beyond the south pin-edge band, where it
crossed an M5 strap column. The nets through it were buffered wires into the
south tiles and the coefficient engine's logic. The rows beside the bands
carry most of the horizontal wiring into the tiles, the pair took every M6
track of its row, and the rails' via stacks under each M5 strap take a third of
the M4 tracks. The router reported free tracks on the edge but stopped there.

Four attempts, each judged at global route:

=================================================== ===================================================
Change                                              Result
=================================================== ===================================================
full global route after the repair, one round       clear on the old layout; on the new tree one M4
                                                    edge at (205.2, 125.4), again on a strap column
M6 pairs moved 5.4 um, outermost 9.2 um inside      two edges after the tree, one after repair
the rows
M4 adjustment 0.20 instead of 0.25                  none after the tree, none after repair
keep 35 ps of setup in hand in every repair, port   none after placement and after the tree, one after
nets kept from the repairs (below)                  the first repair round, none after the second
=================================================== ===================================================

All four are kept. Repair on the global routes runs in two rounds, each ending
with a full global route, and detailed routing starts from the second round's
routes, which have no overflow. A single repair round at 0.15 on M4 left one
edge after the tree, so the result is close to the router's threshold.

Setup margin
------------

With the new trees the top's sign-off setup fell to +22.8 ps. The worst paths
ran from ``cr_sym_b`` to the input-stage port registers through six hold
buffers (180 ps at SS). These registers are clocked 57 ps before the
reference pin at SS and 27 ps after it at FF, so their hold needs buffers
that setup pays for, and hold repair may spend setup slack down to the setup
margin, which was 5 ps. Every repair now keeps 35 ps in hand. The same run
showed ``cr_valid`` meeting logic without its port buffer after the global-route
repair, so the nets of the ports are now kept from the repairs.

Figures
-------

======================================= ================= =================
Figure                                  r08 layout        r10
======================================= ================= =================
Top setup WNS at SS, sign-off           +37.3 ps          +37.0 ps
Top hold WNS at FF, sign-off            +5.2 ps           +7.4 ps
Tile setup / hold, sign-off             +36.2 / +8.8 ps   +36.2 / +8.8 ps
Worst clock-pin slew at SS, top         60.1 ps           51.3 ps
Worst clock-pin slew at SS, tile        44.2 ps           44.2 ps
Overflowed edges after placement        0                 0
Overflowed edges after the tree         0                 0
Overflowed edges after repair           1                 0 (1 after the first round)
Router DRC                              0                 0
Top cells                               48,409            51,116
Top cell area                           6,494.8 um2       6,823.5 um2
Power at TT, workload                   136.2 mW          137.8 mW
Top drop VDD / VSS                      1.19% / 1.21%     0.86% / 1.21%
Flat setup at SS, func                  +30.65 ps         +30.65 ps
Flat hold at FF, func                   +5.72 ps          +7.55 ps
======================================= ================= =================

The top's drop with each tile's 0.33% and 0.32% adds to 1.19% and 1.53%.
The clock-pin slews of the r08 layout come from its final clock reports,
which r08 did not quote.

Flat timing
-----------

``make flat-timing`` on the new layouts, worst slack by region in ps:

====== ====== ====== ====== =========== =========== ============ ========== ========== ========
Mode   Corner Check  WNS    Top to tile Tile to top Inside tiles Inside top From ports To ports
====== ====== ====== ====== =========== =========== ============ ========== ========== ========
func   ss     setup  30.65  219.58      337.37      30.65        58.20      36.19      63.68
func   ff     hold   7.55   45.89       37.05       9.78         7.60       7.55       28.68
shift  ss     setup  861.00 4330.58     4448.37     4141.65      4169.20    861.00     2561.75
shift  ff     hold   7.58   45.89       37.05       9.78         7.60       7.58       28.68
====== ====== ====== ====== =========== =========== ============ ========== ========== ========

The worst paths in func at SS::

    top_to_tile   219.58  u_coef_engine_a.g_part[16].upper[1]$_DFF_P_/QN to u_tile_a0/third_coefficients[1]$_DFF_P_/D
    tile_to_top   337.37  u_tile_b0/u_rounding.narrow[14]$_DFF_P_/QN to u_output_stage.dm_sym_b[14]$_DFF_P_/D
    inside_tiles   30.65  u_tile_a3/u_second_order.products_real[124]$_DFF_P_/QN to u_tile_a3/u_second_order.sum_real[14]$_DFF_P_/D
    inside_top     58.20  u_coef_engine_b.signs[67]$_SDFF_PP0_/QN to u_coef_engine_b.g_coefficient[3].real_delta[3]$_SDFF_PP0_/D
    from_ports     36.19  cr_sym_b[30] to u_input_stage.port_sym_b[30]$_DFF_P_/D
    to_ports       63.68  u_phase_sum.cr_phase_err_a[5]$_DFF_P_/QN to cr_phase_err_a[5]

``en`` into the column-3 tiles, against its 450 ps budget from the mean clock
arrival::

    en into u_tile_a3: 196.65 ps after the mean clock arrival at the pin (budget 450, slack 253.35),
      worst path 437.37 ps from u_input_stage.en_column[3]$_SDFF_PP0_/QN to u_tile_a3/u_gradient.u_output_gate.u_cell/ENA
    en into u_tile_b3: 149.93 ps after the mean clock arrival at the pin (budget 450, slack 300.07),
      worst path 487.33 ps from u_input_stage.en_column[3]$_SDFF_PP0_/QN to u_tile_b3/u_gradient.u_output_gate.u_cell/ENA

Mutants
-------

The testbench now checks the tile's outputs after reset on a tile of its own,
and the tile's sign-off run caught 30 of 30 mutants and 11 of 11 in control
logic, the two former survivors (the reset taken from the gradient output
registers) among them. The top's run caught 30 of 30 and 20 of 20.

Not checked
-----------

The intermediate global route after the first repair round still had one
edge over its adjusted capacity. The SRAM figures rest on their typical-only
views.
