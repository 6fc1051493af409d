Sign-off of the 1.25 GHz candidate
==================================

Run r27 left the carrier inputs 152 hold cells between the ``cr_`` ports and
their registers, against release 1.2's 147. Trial T22 repaired hold to 2 ps
on the global routes, in place of 4 ps, and the extracted round's 8 ps then
left 146, with +26.31 ps setup and +8.08 ps hold in the flow and no global
route over capacity. This run signed off that layout (commit ``a56e60d``; the
tile is r27's) in the working checkout, with ``signoff run --record`` at the
top, and ran every check of the project's own that ``make signoff`` runs.

::

    SIGNOFF PASS vnle_tile: 27 passed; ... (r27, the same tile)
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS vnle_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... synth_cells=31754 cell_area_um2=6093.1 power_mw=145.88 period_ns=0.8
             setup_slack_ns=0.029912 hold_slack_ns=0.006476
    func   ss     setup     26.31 ... from_ports 39.52 ... PASS
    func   ff     hold       5.74 ... from_ports  5.74 ... PASS
    en into u_tile_b3: 218.56 ps after the mean clock arrival at the pin (budget 405, slack 186.44) ...
    PASS SLVT share of vnle_tile: 1260 of 12932 cells, 9.7% (limit 32%)
    PASS SLVT share of vnle_top: 228 of 42837 cells, 0.5% (limit 32%)
    PASS total cell count: 42,837 at the top and 8 x 12,932 in the tiles, 146,293 in all
    PASS IR drop on VDD: 1.250% at the top and 0.312% in a tile, 1.562% (limit 3%)
    PASS IR drop on VSS: 1.313% at the top and 0.350% in a tile, 1.664% (limit 3%)
    PASS scan shift: 36 chains, 1616 shifts at 5.0 ns
    PASS the interface of the set equals that of 1.1, with 4 CHANGED lines

The scan shift of the tile, the floorplan and scan targets of the tile and
the tile's sign-off are r27's, on the same tile. The four-state reset, flat
timing and its planted case, the targets and their planted cases, the drop,
the equivalence of the final top netlist, the hand-off load test and the
interface comparison with their planted sets all passed. The interface
comparison lists as changed the tile's DEF and GDS checksums, the positions
of 397 of its 415 pins, the SLVT implant layers under its obstruction and
7,674 Liberty table maxima; the chains keep 1.1's lengths and inversion.

Figures
-------

========================================= ================ ================
Figure                                    Release 1.2      r28
========================================= ================ ================
Tile cells, area                          13,464, 2,001.8  12,932, 1,934.6
Tile setup / hold at sign-off             +36.2 / +8.8     +39.3 / +6.5
Tile power at TT                          8.47 mW          8.93 mW
Top cells, area                           40,519, 5,618.1  42,837, 6,093.1
Top setup / hold at sign-off              +37.5 / +5.8     +29.9 / +6.5
Power at TT on the workload               133.0 mW         145.9 mW
Flat timing setup / hold                  +24.76 / +8.09   +26.31 / +5.74
SLVT cells, tile / top                    0 / 0            1,260 / 228
Drop VDD / VSS, both levels               1.33% / 1.53%    1.56% / 1.66%
Hold cells from the cr\_ ports            147              146
========================================= ================ ================

Paths by class at SS (``make paths-tile``, ``make paths-top``):

================================= ========= ========= ========= ========= ======== ======== ========
Class                             1.2 slack r21 slack r28 slack r21 depth r21 cell r21 wire r21 skew
================================= ========= ========= ========= ========= ======== ======== ========
cycle 6 input registers           +311.7    +258.8    +220.0    0+3       96.3     5.2      -28.1   
cycle 7 terms, regressors, signs  +36.4     +35.1     +39.9     15+2      692.3    6.4      -24.0   
cycle 8 products P_k              +35.0     +30.5     +31.9     16+1      697.2    2.6      -28.9   
cycle 9 sum S, products d_j*u_j   +30.6     +28.6     +33.1     13+2      696.3    2.1      -25.5   
cycle 10 gain G, Y3               +39.6     +27.2     +39.6     16+1      698.2    2.1      -28.6   
cycle 11 partial products         +36.3     +34.2     +33.1     13+2      692.5    5.3      -32.5   
cycle 12 Z                        +43.7     +38.0     +43.3     18+3      697.5    2.2      -19.5   
cycle 13 z9, z, eq_sym            +103.0    +68.2     +135.1    15+1      665.7    2.4      -27.2   
cycle 14 error, signs, phase term +75.6     +48.9     +40.9     11+1      685.7    2.4      -23.4   
cycle 19 coefficient inputs       +315.8    +258.1    +238.2    0+3       98.9     7.0      -25.1   
inputs to registers               +311.7    +258.1    +220.0    0+3       98.9     7.0      -25.1   
registers to outputs              +234.7    +214.7    +206.4    0+2       174.8    2.0      -26.3   
en to clock-gate enables          +195.5    +130.2    +87.9     0+2       62.2     12.4     -108.4  
other                             +529.8    +468.2    +367.2    1+1       159.3    3.6      -100.7  
================================= ========= ========= ========= ========= ======== ======== ========

====================================== ========= ========= ========= ========= ======== ======== ========
Class                                  1.2 slack r21 slack r28 slack r21 depth r21 cell r21 wire r21 skew
====================================== ========= ========= ========= ========= ======== ======== ========
coefficient broadcast                  +294.0    +179.8    +179.4    0+7       414.2    23.3     -188.9  
gradient sums from the tiles           +433.0    +308.3    +302.7    1+3       518.3    40.0     +117.4  
en to column 0                         +469.0    +344.5    +312.0    0+2       161.1    10.1     -173.1  
en to column 1                         +471.6    +350.7    +293.6    0+2       168.5    7.0      -168.8  
en to column 2                         +466.7    +288.0    +297.2    0+3       217.5    13.3     -165.6  
en to column 3                         +461.4    +239.9    +260.8    0+4       262.6    23.4     -162.3  
carrier-recovery inputs                +54.9     +29.2     +35.6     0+3       142.5    2.9      -54.7   
cr_valid to port clock gate            +38.6     +28.9     +29.3     0+1       20.3     2.4      -147.9  
SRAM reads                             +537.8    +459.4    +465.6    1+0       267.6    1.4      -50.8   
SRAM writes and addresses              +79.7     +37.3     +41.4     10+8      655.9    7.3      -35.0   
demapper outputs                       +173.2    +86.2     +80.3     0+5       269.4    30.7     -49.8   
carrier-recovery outputs               +52.0     +69.9     +50.5     0+4       151.5    14.6     -23.3   
AXI4-Lite aclk to aclk                 +1311.4   +1176.7   +1184.3   3+5       348.0    12.5     -42.5   
AXI4-Lite clk to aclk                  +492.4    +480.3    +493.2    1+4       195.6    10.0     -31.6   
AXI4-Lite aclk to clk                  +432.6    +409.3    +390.0    0+3       249.1    2.6      -55.4   
AXI4-Lite inputs                       +616.7    +535.7    +529.1    2+3       203.9    18.6     -42.9   
AXI4-Lite outputs                      +670.5    +582.6    +597.2    1+5       248.4    17.4     -42.6   
row bus                                +212.9    +179.9    +134.2    0+11      427.1    34.2     -152.7  
symbols and phase terms from the tiles +328.9    +326.1    +307.0    0+4       485.5    45.9     +110.7  
other                                  +24.8     +25.2     +26.3     15+4      703.3    5.3      -50.6   
====================================== ========= ========= ========= ========= ======== ======== ========

Hold cells from start to end, by ``make classes-top`` (release 1.2 is r20):

================================================================= ===== =====
Hold cells from start to end                                      1.2   r28
================================================================= ===== =====
scan enable and chains to scan inputs                             810   809
symbol windows and row bus to row bus and input-stage registers   282   324
ports cr\_ to input-stage port registers                          147   146
symbol windows and row bus to SRAM pins                           138   142
AXI4-Lite and registers to core registers                         108   78
running sums and delay lines to SRAM pins                         46    47
AXI4-Lite and registers to AXI4-Lite registers                    24    31
coefficient engines and broadcast to coefficient engine registers 27    1
running sums and delay lines to running sums and delay lines      17    1
every other pair                                                  23    13
all                                                               1,622 1,592
================================================================= ===== =====

Hold cells by the registers or pins that they end at, by
``flow/hold_groups.py``, which counts every cell of a chain that ends at the
carrier-recovery registers, the valid registers' too:

=============================== ===== ===== =====
Hold cells ending at            1.2   r21   r28  
=============================== ===== ===== =====
u_row_bus                       288   351   316
u_row_bus, scan input           276   291   254
carrier-recovery port registers 156   246   167
u_coef_engine_b, scan input     182   176   159
SRAM pins                       73    213   83
u_core_registers                112   83    80
u_coef_engine_a, scan input     67    62    136
u_input_stage, scan input       84    51    58
u_window_sums_b, scan input     57    58    58
u_window_sums_a, scan input     63    66    27
u_axil_slave                    32    27    33
u_coef_engine_b                 25    41    1
u_output_stage, scan input      20    13    16
u_delay_lines_a, scan input     14    13    20
u_delay_lines_b, scan input     16    12    11
u_phase_sum, scan input         8     20    8
u_core_registers, scan input    5     16    14
u_window_sums_a                 15    0     0
every other group               129   142   151
all                             1,622 1,881 1,592
=============================== ===== ===== =====

