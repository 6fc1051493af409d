Release 3.0 rebuilt for its interface digest
============================================

The next release lays out the tile again, so the comparison that ``make
signoff`` runs can no longer hold the tile to 2.2's digest. Release 3.0's
interface is the new reference, and it was written from a rebuild of 3.0's
own commit in a clone whose parent holds no locked limits::

    make signoff-clean CLEAN_COMMIT=276a5f6 CLEAN_CLONE=/var/tmp/rebuild-3.0/vnle

The build folder started empty, and with no locked limits above the clone
the lock check of both levels was not applicable. The run took 40 min 5 s
with four threads per tool, beside other work on the machine, and ended with
exit status 0::

    SIGNOFF PASS vnle_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS vnle_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    PASS the interface of the set equals that of 2.2, with 8 CHANGED lines
    PASS total cell count: 44,192 at the top and 8 x 13,070 in the tiles, 148,752 in all, 63% of the planned 235,000
    PASS the interface of the set equals that of 1.1, with 6 CHANGED lines and 4 items unchecked for want of an entry in the digest

Every check of the project's own passed. The figures are r38's: tile setup
+41.8 ps and hold +7.3 ps at 8.908 mW, top setup +35.2 ps and hold +5.8 ps
at 146.37 mW, 6,255.7 um2 of cells at the top.

r38's clone no longer exists, so its set could not be compared file by file.
The rebuilt set equals the set that the working checkout built in r36's
record run of the same sources (the candidate that became ``276a5f6``) in
every view, netlist, parasitics and constraint file byte for byte, and both
GDS files in their content checksum (``checks/handoff_compare.py
checksum``: top ``d42f99d7…``, tile ``01c5806f…``). The tile's final DEF
(``a9d84afc…``) and GDS content are also those that r38 recorded.

The digest ``checks/interface/vnle_top-3.0.json`` was written from the
clone's set with its chain table, model and tile DEF. It holds 458 signal
pins, the top LEF (6,075 lines), 33 ports, 36 chains with their flop order,
818 arcs at each corner, 94 register accesses, INFO 0x28 at 0x08 and 0x88,
the written constraints of both levels, the eight tile views and the tile's
415 pins. ``make handoff-compare-3.0`` on the working checkout's set of the
same commit passed with INFO (0x38 from the head's model) as the only
CHANGED lines, and its planted cases failed or were listed as the checks
README gives (7 faults, 6 listed changes).

The rebuild also confirms that 3.0 is rebuilt in a clone with no lock beside
it, as the release notes say for the earlier releases.
