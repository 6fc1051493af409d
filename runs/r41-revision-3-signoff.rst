Sign-off of REVISION 3 with 3.0's tile
======================================

The first part of the next release sets REVISION to 3 in the source, holds
the hand-off set to 3.0's interface and gives the tile flow its power step.
``make signoff`` ran in the working checkout at ``5a0bcbe`` (documents and
run records uncommitted), 42 min 30 s with four threads per tool. The tile
stages were built again, because flow/repair.tcl now takes the setup margin
as an argument and the routing stage writes its global-routed database; the
top was laid out again from the new RTL. Exit status 0::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vnle_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vnle_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    func   ss     setup     25.65  ...  inside_tiles 30.66  inside_top 26.06  from_ports 25.65  to_ports 39.39 PASS
    func   ff     hold       8.06  ...  inside_tiles  8.06  inside_top  8.11  from_ports  8.70  to_ports 35.81 PASS
    PASS 14 runs: the 13 differing lines are all INFO reads' expected data
    PASS the interface of the set equals that of 3.0, with 9 CHANGED lines
    handoff-compare-3.0 fails on each planted fault and lists each planted change
    PASS total cell count: 44,164 at the top and 8 x 13,070 in the tiles, 148,724 in all, 63% of the planned 235,000
    power, 6_final against sign-off: 9.0283 mW, sign-off 8.9079 mW, offset +1.35%, within 2%
    cell classes: 55628 cells in 24 classes, 8.9079 mW against the sign-off figure 8.9079 mW, session +1.35%, clock alone 3.9536 mW

The tile came out as in 3.0: its final DEF (``a9d84afc…``), netlist, SPEF,
LEF and Liberty views are byte for byte those of build/ref30, a copy of 3.0's
tile taken before the rebuild, and the comparison with 3.0's digest passes
the DEF, the GDS content and every tile view. Moving the margin into an
argument therefore changed nothing in the tile's repairs.

================================ ==================== ====================
Figure                           Release 3.0 (r38)    REVISION 3 (r41)
================================ ==================== ====================
Top setup / hold, sign-off       +35.2 / +5.8 ps      +20.8 / +6.2 ps
Tile setup / hold, sign-off      +41.8 / +7.3 ps      +41.8 / +7.3 ps
Flat timing, func, SS / FF       +28.70 / +8.07 ps    +25.65 / +8.06 ps
Top power at TT                  146.37 mW            145.73 mW
Tile power at TT                 8.908 mW             8.908 mW
Top cells / area                 44,192 / 6,255.7 um2 44,164 / 6,209.3 um2
Synthesized top cells            31,848               31,872
SLVT cells at the top            180                  20
Worst clock-pin slew, top / tile 53.6 / 46.2 ps       52.9 / 46.2 ps
Static drop, VDD / VSS           1.22% / 1.64%        1.26% / 1.64%
================================ ==================== ====================

The top's figures stay within the record check's 2% band, which passed at
both levels, so nothing was recorded with ``--record``. The top's setup moved
by 14 ps from one small change upstream (the four INFO nets and their
synthesis), as the README's open items expect of this top. Flat timing
reads +25.65 ps against the 15 ps it must keep. The spares check holds the
revision pairs to 0 0 1 1 and fails on its planted cases. Scan shift passed through
all 36 chains; the top's chains keep their lengths and inversion (1,551
inverted, 1,552, 1,552, 73 inverted) and the comparison lists the order of
all four as changed. The equivalence of the final top netlist with the RTL
was proved with no register named.

Not a release: REVISION 3 is the only change of function, and the tile's
power is 3.0's until the planned changes land (floorplan description,
"Tile power recovery plan").
