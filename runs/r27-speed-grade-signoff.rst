Sign-off of the 1.25 GHz layouts
================================

This run signed off the layouts of commit ``bd696b7`` in the working checkout:
each level with ``signoff run --record``, then every check of the project's
own that ``make signoff`` runs. It is the candidate for release 2.0, which
the release run signs off again from a clean clone.

::

    SIGNOFF PASS vnle_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=11824 cell_area_um2=1934.6 power_mw=8.9307 period_ns=0.8
             setup_slack_ns=0.039318 hold_slack_ns=0.006494
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS vnle_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... synth_cells=31754 cell_area_um2=6094.4 power_mw=145.88 period_ns=0.8
             setup_slack_ns=0.029701 hold_slack_ns=0.005671
    func   ss     setup     26.81 ... from_ports 38.09 ... PASS
    func   ff     hold       5.61 ... from_ports 5.61 ... PASS
    en into u_tile_b3: 215.61 ps after the mean clock arrival at the pin (budget 405, slack 189.39) ...
    PASS SLVT share of vnle_tile: 1260 of 12932 cells, 9.7% (limit 32%)
    PASS SLVT share of vnle_top: 228 of 42858 cells, 0.5% (limit 32%)
    PASS IR drop on VDD: 1.251% at the top and 0.312% in a tile, 1.563% (limit 3%)
    PASS IR drop on VSS: 1.313% at the top and 0.350% in a tile, 1.664% (limit 3%)
    PASS the interface of the set equals that of 1.1, with 4 CHANGED lines

The record check wrote each level's figures to ``runs/signoff.csv``
(``7fcd429``). The own checks passed: the floorplan and scan targets of the
tile (utilization after scan swap 58.67%), scan shift at both levels, the
four-state reset, flat timing with its planted case, the targets with theirs,
the drop, the equivalence of the final top netlist, the hand-off load test
with its planted set, and the interface comparison with its planted set. The
comparison's planted set first failed on its re-dated tile GDS, which asked
for a PASS against release 1.1's tile; the case now asks for the set's own
content checksum (``64edc57``).

Figures
-------

========================================= ================ ================
Figure                                    Release 1.2      r27
========================================= ================ ================
Tile cells, area                          13,464, 2,001.8  12,932, 1,934.6
Tile cells after scan swap                58.0%            58.67%
Tile setup / hold at sign-off             +36.2 / +8.8     +39.3 / +6.5
Tile power at TT                          8.47 mW          8.93 mW
Tile SLVT cells                           0                1,260 (9.7%)
Top cells, area                           40,519, 5,618.1  42,858, 6,094.4
Top setup / hold at sign-off              +37.5 / +5.8     +29.7 / +5.7
Top SLVT cells                            0                228 (0.5%)
Power at TT on the workload               133.0 mW         145.9 mW
Flat timing setup / hold                  +24.76 / +8.09   +26.81 / +5.61
Drop VDD / VSS, both levels               1.33% / 1.53%    1.56% / 1.66%
Clock-pin slew, tile / top (SS)           44.2 / 52.7 ps   44.4 / 52.7 ps
Global route over capacity                none             none
========================================= ================ ================

The power goal is 150.0 mW. The top's global routes after placement, after
the tree and after each repair round, and the tile's, had no edge over its
adjusted capacity, and both detailed routes were clean.

Paths by class at SS, from ``make paths-tile`` and ``make paths-top`` (r21's
depth and shares, as in r21):

================================= ========= ========= ========= ========= ======== ======== ========
Class                             1.2 slack r21 slack r27 slack r21 depth r21 cell r21 wire r21 skew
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
Class                                  1.2 slack r21 slack r27 slack r21 depth r21 cell r21 wire r21 skew
====================================== ========= ========= ========= ========= ======== ======== ========
coefficient broadcast                  +294.0    +179.8    +179.4    0+7       414.2    23.3     -188.9  
gradient sums from the tiles           +433.0    +308.3    +303.4    1+3       518.3    40.0     +117.4  
en to column 0                         +469.0    +344.5    +314.3    0+2       161.1    10.1     -173.1  
en to column 1                         +471.6    +350.7    +293.9    0+2       168.5    7.0      -168.8  
en to column 2                         +466.7    +288.0    +297.6    0+3       217.5    13.3     -165.6  
en to column 3                         +461.4    +239.9    +265.7    0+4       262.6    23.4     -162.3  
carrier-recovery inputs                +54.9     +29.2     +33.0     0+3       142.5    2.9      -54.7   
cr_valid to port clock gate            +38.6     +28.9     +29.0     0+1       20.3     2.4      -147.9  
SRAM reads                             +537.8    +459.4    +464.5    1+0       267.6    1.4      -50.8   
SRAM writes and addresses              +79.7     +37.3     +41.8     10+8      655.9    7.3      -35.0   
demapper outputs                       +173.2    +86.2     +101.4    0+5       269.4    30.7     -49.8   
carrier-recovery outputs               +52.0     +69.9     +50.6     0+4       151.5    14.6     -23.3   
AXI4-Lite aclk to aclk                 +1311.4   +1176.7   +1190.3   3+5       348.0    12.5     -42.5   
AXI4-Lite clk to aclk                  +492.4    +480.3    +493.1    1+4       195.6    10.0     -31.6   
AXI4-Lite aclk to clk                  +432.6    +409.3    +379.2    0+3       249.1    2.6      -55.4   
AXI4-Lite inputs                       +616.7    +535.7    +528.3    2+3       203.9    18.6     -42.9   
AXI4-Lite outputs                      +670.5    +582.6    +587.7    1+5       248.4    17.4     -42.6   
row bus                                +212.9    +179.9    +139.6    0+11      427.1    34.2     -152.7  
symbols and phase terms from the tiles +328.9    +326.1    +312.7    0+4       485.5    45.9     +110.7  
other                                  +24.8     +25.2     +26.8     15+4      703.3    5.3      -50.6   
====================================== ========= ========= ========= ========= ======== ======== ========

Hold cells by the registers or pins that they end at, from
``flow/hold_groups.py`` (r21's tile was not kept):

=============================== ===== ===== =====
Hold cells ending at            1.2   r21   r27  
=============================== ===== ===== =====
u_row_bus                       288   351   317
u_row_bus, scan input           276   291   255
carrier-recovery port registers 156   246   176
u_coef_engine_b, scan input     182   176   158
SRAM pins                       73    213   83
u_core_registers                112   83    80
u_coef_engine_a, scan input     67    62    141
u_input_stage, scan input       84    51    58
u_window_sums_b, scan input     57    58    60
u_window_sums_a, scan input     63    66    27
u_axil_slave                    32    27    32
u_coef_engine_b                 25    41    1
u_output_stage, scan input      20    13    16
u_delay_lines_a, scan input     14    13    20
u_delay_lines_b, scan input     16    12    12
u_phase_sum, scan input         8     20    8
u_core_registers, scan input    5     16    14
u_window_sums_a                 15    0     0
every other group               129   142   155
all                             1,622 1,881 1,613
=============================== ===== ===== =====

=============================== ===== =====
Hold cells ending at            1.2   r27  
=============================== ===== =====
second_coefficients             283   153
u_terms                         274   114
u_terms, scan input             61    51
u_third_order, scan input       44    51
third_coefficients              69    13
u_third_order                   39    38
u_gradient, scan input          39    27
u_gain, scan input              23    25
second_coefficients, scan input 34    7
every other group               95    54
all                             961   533
=============================== ===== =====

The carrier inputs take 176 hold cells by this count. ``make classes-top``
counts those that start at the ``cr_`` ports and end at the port registers:
152, against 147 in release 1.2 (r20). The port gate's enable leaves it no
room to lead, the tree below it could not lose a level within the
clock-slew guard (r22), and its SLVT buffers clock the registers 15.9 ps
ahead of the mean, about where 1.2's gate move put them, while the hold
checks of these inputs need the same delay as in 1.2 (with every cell taken
off, a median of 10.2 ps short at FF in 1.2 and 10.7 ps in r25, in scratch
sessions on placement estimates). The remaining excess came from the repair
rounds on the global routes, and run r28 lowers their hold margin.
