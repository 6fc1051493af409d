Release 1.2 at 800 ps
=====================

This run took release 1.2's RTL and scripts to the 1.25 GHz speed grade with
nothing changed but the clocks, the port budgets, the design descriptions, the
flat timing check's ``en`` budget and the outline constants (the tree of
``31352aa``). Both levels were built to GDS and timed by ``signoff run --only
timing`` with an ``--out`` of their own, and by ``make flat-timing``. The goals
of the speed grade went into both configurations (``e8c3dfc``) before the
first run of a changed flow, which is r22.

Results
-------

Both levels met 800 ps with LVT alone, by the margins that synthesis and
repair left at the new clock::

    vnle_tile  figures: period_ns=0.8 setup_slack_ns=0.032594 hold_slack_ns=0.008492
    vnle_top   figures: period_ns=0.8 setup_slack_ns=0.030341 hold_slack_ns=0.007069
    func   ss     setup     25.19  top_to_tile 179.55  tile_to_top 308.85  inside_tiles 27.19  inside_top 25.19 PASS
    func   ff     hold       8.09  top_to_tile  47.51  tile_to_top  22.88  inside_tiles  8.94  inside_top  8.09 PASS

The tile did not fit its outline. Synthesis at 800 ps mapped it to 12,257
cells and 1,731.6 um2 (11,702 cells at 889 ps), and after scan swap its cells
took 59.20% of the released core, over the floorplan check's band of 57% to
59%::

    cell budget, floorplan, after scan swap: 1854.5 um2 of cells, 59.20% of the 3132.7 um2 core;
        budget after scan swap 1785.6 to 1848.3 um2 (57% to 59%), outside the band

========================================= ============== ==============
Figure                                    Release 1.2    r21
========================================= ============== ==============
Tile cells, final                         13,464         14,026
Tile cell area, final                     2,001.8 um2    2,059.0 um2
Tile sign-off setup / hold                +36.2 / +8.8   +32.6 / +8.5
Top cells, final                          40,519         45,250
Top cell area, final                      5,618.1 um2    6,321.4 um2
Top sign-off setup / hold                 +37.5 / +5.8   +30.3 / +7.1
Flat timing setup / hold                  +24.8 / +8.1   +25.2 / +8.1
Delay cells and buffers on carrier inputs 156            246
========================================= ============== ==============

The last row counts the hold cells whose loads end at the carrier-recovery
port registers, in the final DEF. The top's other figures are within its goals,
and its power was not measured in this run.

Paths by class
--------------

``make paths-tile`` and ``make paths-top`` give the worst setup path of each
class at SS on the final layout with its extracted parasitics, against the
release's own constraints for 1.2 (889 ps) and the committed ones for r21.
Depth is logic cells plus buffers and inverters, cell and wire are the
shares of the worst path's arrival in ps (the cell share counts from the
launch clock, clock-to-output included), and skew is the capture clock's
arrival less the launch clock's (for a port, less the clock arrival that its
budget counts from). Each tile stage of the specification's cycle table is a
class by its capture registers.

================================= ========= ========= ========= ======== ======== ========
Class                             1.2 slack r21 slack r21 depth r21 cell r21 wire r21 skew
================================= ========= ========= ========= ======== ======== ========
cycle 6 input registers           +311.7    +258.8    0+3       96.3     5.2      -28.1   
cycle 7 terms, regressors, signs  +36.4     +35.1     15+2      692.3    6.4      -24.0   
cycle 8 products P_k              +35.0     +30.5     16+1      697.2    2.6      -28.9   
cycle 9 sum S, products d_j*u_j   +30.6     +28.6     13+2      696.3    2.1      -25.5   
cycle 10 gain G, Y3               +39.6     +27.2     16+1      698.2    2.1      -28.6   
cycle 11 partial products         +36.3     +34.2     13+2      692.5    5.3      -32.5   
cycle 12 Z                        +43.7     +38.0     18+3      697.5    2.2      -19.5   
cycle 13 z9, z, eq_sym            +103.0    +68.2     15+1      665.7    2.4      -27.2   
cycle 14 error, signs, phase term +75.6     +48.9     11+1      685.7    2.4      -23.4   
cycle 19 coefficient inputs       +315.8    +258.1    0+3       98.9     7.0      -25.1   
inputs to registers               +311.7    +258.1    0+3       98.9     7.0      -25.1   
registers to outputs              +234.7    +214.7    0+2       174.8    2.0      -26.3   
en to clock-gate enables          +195.5    +130.2    0+2       62.2     12.4     -108.4  
other                             +529.8    +468.2    1+1       159.3    3.6      -100.7  
================================= ========= ========= ========= ======== ======== ========

====================================== ========= ========= ========= ======== ======== ========
Class                                  1.2 slack r21 slack r21 depth r21 cell r21 wire r21 skew
====================================== ========= ========= ========= ======== ======== ========
coefficient broadcast                  +294.0    +179.8    0+7       414.2    23.3     -188.9  
gradient sums from the tiles           +433.0    +308.3    1+3       518.3    40.0     +117.4  
en to column 0                         +469.0    +344.5    0+2       161.1    10.1     -173.1  
en to column 1                         +471.6    +350.7    0+2       168.5    7.0      -168.8  
en to column 2                         +466.7    +288.0    0+3       217.5    13.3     -165.6  
en to column 3                         +461.4    +239.9    0+4       262.6    23.4     -162.3  
carrier-recovery inputs                +54.9     +29.2     0+3       142.5    2.9      -54.7   
cr_valid to port clock gate            +38.6     +28.9     0+1       20.3     2.4      -147.9  
SRAM reads                             +537.8    +459.4    1+0       267.6    1.4      -50.8   
SRAM writes and addresses              +79.7     +37.3     10+8      655.9    7.3      -35.0   
demapper outputs                       +173.2    +86.2     0+5       269.4    30.7     -49.8   
carrier-recovery outputs               +52.0     +69.9     0+4       151.5    14.6     -23.3   
AXI4-Lite aclk to aclk                 +1311.4   +1176.7   3+5       348.0    12.5     -42.5   
AXI4-Lite clk to aclk                  +492.4    +480.3    1+4       195.6    10.0     -31.6   
AXI4-Lite aclk to clk                  +432.6    +409.3    0+3       249.1    2.6      -55.4   
AXI4-Lite inputs                       +616.7    +535.7    2+3       203.9    18.6     -42.9   
AXI4-Lite outputs                      +670.5    +582.6    1+5       248.4    17.4     -42.6   
row bus                                +212.9    +179.9    0+11      427.1    34.2     -152.7  
symbols and phase terms from the tiles +328.9    +326.1    0+4       485.5    45.9     +110.7  
other                                  +24.8     +25.2     15+4      703.3    5.3      -50.6   
====================================== ========= ========= ========= ======== ======== ========

At the top, ``other`` holds the pipeline registers of the top's own units. Its
worst path runs from the coefficient engine's errors to its coefficient
update, 15 logic levels and four buffers.

Means chosen
------------

* Tile stages 7 to 12 are deep arithmetic, 13 to 18 logic levels with under
  1% of wire and 20 to 33 ps of skew. They met 800 ps, but synthesis bought it
  with 555 more cells than at 889 ps, which broke the outline's budget, and
  flat timing reads the tiles' setup as the tile's flow does (27.19 ps) and
  holds 15 ps. Means: synthesis at high effort for the area, and SLVT in setup
  repair for the margin that the tile's repairs then keep (r22). The ports and
  ``en`` keep over 130 ps and need nothing.
* ``cr_valid`` into the port clock gate, the first class to read, kept
  +28.9 ps: the gate's enable is checked 147.9 ps ahead of the mean, where the
  gate sits in the tree, against an ICG setup time of about 49 ps at SS. The
  carrier inputs kept +29.2 ps, but each took two delay cells, because the
  gate could not lead the tree as it did at 889 ps, and that leaves the
  registers at the mean, where a hold check at FF with 5% derates on both
  clock paths needs about 24 ps on each input. Means: threshold voltage for
  the gate (SLVT, 10 ps less setup time) and clock for its registers (SLVT
  buffers below the gate, which clock them earlier while the gate stays), r22.
* The top's ``other`` kept +25.2 ps and the SRAM writes +37.3 ps. Means:
  threshold voltage in the routed rounds' setup repair where a path misses the
  margin.
* No class needs an RTL change: every one meets 800 ps by threshold voltage,
  placement or clock, so the RTL stays as released.
* Every other class keeps over 80 ps and needs nothing.

What was not run
----------------

The whole sign-off was not run, so bench, mutants, power, drop, DRC and LVS
were not judged at 800 ps in this run; the release run judges them. The
floorplan check was not run on this layout; its utilization line would have
failed on the 59.20%.
