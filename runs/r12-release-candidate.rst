Release candidate from a clean checkout
=======================================

``make signoff-clean CLEAN_COMMIT=300af98`` ran ``make signoff`` on the
first release candidate in a fresh clone beside the working checkout. Since
r11 the commit had added the testbench's checks of waiting responses and
withdrawn requests and the flow's drop analysis on the workload's activity,
and changed no layout script. It ended with exit status 0 in 62 minutes, with
SIGNOFF PASS at both levels, the lock compared, and every check of the
project's own passing, the new ``ir-top`` among them.

::

    SIGNOFF PASS vnle_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS vnle_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    workload activity: 100.0% of 176121 pins from build/vnle_top/activity/workload.saif
    workload power: 139.3 mW, top cells 38.8 mW, SRAMs 32.8 mW with 2 mW each estimated, 8 tiles 67.8 mW
    Percentage drop  : 0.95 %
    Percentage drop  : 1.30 %

The layouts and every sign-off figure equal those of r11. The gate-level
runs of the extended testbench passed at both levels (24 of 24 each).

The hand-off manifest of this run names no sign-off run for either level::

    level      final layout          sign-off run               verdict  run date              GDS signed off
    vnle_top   2026-12-25 09:58 UTC  no sign-off run            -        -                     -
    vnle_tile  2026-12-25 09:55 UTC  no sign-off run            -        -                     -

``make signoff`` wrote it with the hand-off set, before the sign-off runs. The
next commit writes it again after them, and the release run (r13) is of that
commit.
