Rebuild of release 1.2 with no lock above it
============================================

This run rebuilt release 1.2 from its own commit in a clone whose parent
folder holds no lock, as the release notes ("Rebuilding a release") give it
for every release before 2.0::

    make signoff-clean CLEAN_COMMIT=dd5bcc8 CLEAN_CLONE=/var/tmp/rebuild-1.2/vnle

The present lock holds the 1.25 GHz limits, so a clone beside the working
checkout would fail the lock check against release 1.2's committed limits.
With no lock above the clone, sign-off compares nothing and signs the release
off against its own limits. At both levels the lock check was not applicable,
with sign-off reporting that it found no lock and compared nothing. The run took 24 minutes 10 seconds with four
threads per tool and ended with exit status 0::

    clean sign-off of dd5bcc8 in /var/tmp/rebuild-1.2/vnle
    SIGNOFF PASS vnle_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS vnle_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    PASS scan shift: 36 chains, 1616 shifts at 5.0 ns
    PASS four-state reset: 859 cycles, no unknown control output
    func   ss     setup     24.76 ... PASS
    func   ff     hold       8.09 ... PASS
    PASS total cell count: 40,519 at the top and 8 x 13,464 in the tiles, 148,231 in all
    PASS IR drop on VDD: 0.997% at the top and 0.331% in a tile, 1.328% (limit 3%)
    PASS IR drop on VSS: 1.213% at the top and 0.319% in a tile, 1.533% (limit 3%)
    PASS the interface of the set equals that of 1.1

Every figure equals that of the release run r20: the top's setup and hold at
sign-off of +37.5 and +5.8 ps, 40,519 placed cells, 5,618.1 um2 and 133.0 mW,
and the tile's +36.2 and +8.8 ps. Both levels' record checks passed against
release 1.2's ``runs/signoff.csv``, and every goal of the top was met. The
lock check is the only one that did not run, by the rule above.

A clone of 1.0 (``1c37c24``) or 1.1 (``8e0425c``) is made the same way. Those
rebuilds were not run at this commit.
