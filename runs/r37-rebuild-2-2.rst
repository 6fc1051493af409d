Release 2.2 rebuilt in a clone with no lock beside it
=====================================================

Release 3.0 puts its own testbench into the lock, so a rebuild of 2.2, 2.1
or 2.0 beside the working checkout would fail the lock on ``tb/vnle_tb.sv``.
Release 2.2 was therefore rebuilt as release 1.2 is, before any of 3.0's
changes were committed::

    make signoff-clean CLEAN_COMMIT=4ef2157 CLEAN_CLONE=/var/tmp/rebuild-2.2/vnle

The clone's parent holds no lock, so the lock check of every level was not
applicable, and its build folder started empty. The
run took 66 min 34 s with four threads per tool and at most 16.4 GB, beside
other work on the machine. It built 2.1's tile and top from their sources,
then the change, and ended with exit status 0::

    SIGNOFF PASS vnle_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS vnle_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS vnle_top-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    PASS total cell count: 42,148 at the top and 8 x 13,070 in the tiles, 146,708 in all, 62% of the planned 235,000
    PASS the interface of the set equals that of 1.1, with 4 CHANGED lines

Every check of the project's own passed on both tops, as in r35. The
figures are r35's: the tile +41.8 ps and +7.3 ps, 2.1's top +26.8 ps and
+6.9 ps at 144.58 mW, 2.2's top +27.5 ps and +6.9 ps at 144.59 mW, and
5,943.8 um2 of cells at both tops.

2.2's hand-off set (build/handoff-eco in the clone, manifest of commit
``4ef2157``, working tree clean) equals the set that the working checkout
had built from the same sources in r35 in every file but the manifest's
date: the views, netlists, parasitics and constraints byte for byte, and
both GDS files in their content checksum (``checks/handoff_compare.py
checksum``, which sets the date bytes to zero). Its interface was written
from this set as ``checks/interface/vnle_top-2.2.json``, with the chain
table of the clone's scan trace of 2.2's top, and 3.0 is compared with it.
