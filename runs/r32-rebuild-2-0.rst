Rebuild of release 2.0
======================

Release 2.1 keeps the lock of release 2.0, so 2.0 is rebuilt beside the
working checkout with the lock compared, as the release notes give it:
``make signoff-clean CLEAN_COMMIT=911d009 CLEAN_CLONE=/work/vnle-rebuild-2.0``
(27 min 56 s, four threads per tool, in an empty build folder).

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vnle_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    figures: ... cell_area_um2=1934.6 ... power_mw=8.9307 period_ns=0.8 setup_slack_ns=0.039318 hold_slack_ns=0.006494
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vnle_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: ... synth_cells=31754 cell_area_um2=6093.1 ... power_mw=145.88 period_ns=0.8 setup_slack_ns=0.029912 hold_slack_ns=0.006476
    func   ss     setup     26.31 ... PASS
    func   ff     hold       5.74 ... PASS
    PASS the interface of the set equals that of 1.1, with 4 CHANGED lines

Every check of the project's own passed, and every figure equals r29's, so
release 2.0 rebuilds from its own commit with the tools of this machine.
