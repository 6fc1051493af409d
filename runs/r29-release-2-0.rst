Release 2.0 sign-off
====================

This run signed off release 2.0, commit ``911d009``.
``make signoff-clean CLEAN_COMMIT=911d009`` ran ``make signoff`` in a fresh
clone beside the working checkout, with an empty ``build/``. It rebuilt the
tile and the top to GDS and the hand-off set, and ended with exit status 0 in
26 minutes on four threads per tool: SIGNOFF PASS at the tile and the top,
with the lock compared at each, every goal met, the record check passing
against r28's ``runs/signoff.csv``, and every check of the project's own
passing::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vnle_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vnle_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS scan shift: 36 chains, 1616 shifts at 5.0 ns
    PASS four-state reset: 859 cycles, no unknown control output
    func   ss     setup     26.31 ... PASS
    func   ff     hold       5.74 ... PASS
    PASS SLVT share of vnle_tile: 1260 of 12932 cells, 9.7% (limit 32%)
    PASS SLVT share of vnle_top: 228 of 42837 cells, 0.5% (limit 32%)
    PASS total cell count: 42,837 at the top and 8 x 12,932 in the tiles, 146,293 in all
    PASS IR drop on VDD: 1.250% at the top and 0.312% in a tile, 1.562% (limit 3%)
    PASS IR drop on VSS: 1.313% at the top and 0.350% in a tile, 1.664% (limit 3%)
    workload power: 147.5 mW, top cells 40.6 mW, SRAMs 35.5 mW with 2 mW each estimated, 8 tiles 71.4 mW
    PASS the interface of the set equals that of 1.1, with 4 CHANGED lines

The planted cases failed in the same run, each for its own reason: flat
timing on an unannotated net, a missed ``en`` budget and a required slack of
900 ps; the floorplan check on a moved pin and on a core of 1,034 sites; the
scan trace and shift; the four-state reset; the targets, among them an RVT
cell in the tile; the hand-off load test; and the interface comparison on 21
planted differences, with the moved tile cell, pin and implant layer listed
as changed. The equivalence of the final top netlist with the RTL was proved.
The flow's own drop check reads 147.5 mW, with the tile power of the tile's
sign-off, beside sign-off's 145.88 mW.

The layouts are r28's: the tile's and top's sign-off figures equal r28's,
which the record check holds within 2%. The top's setup and hold at sign-off
are +29.9 and +6.5 ps, the tile's +39.3 and +6.5 ps, and the power on the
workload at TT is 145.88 mW against the goal of 150.0 mW. The hand-off
manifest names commit ``911d009`` (working tree clean) and the sign-off run
of each level.
