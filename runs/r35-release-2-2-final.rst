Release 2.2, signed off again with the bench check and the base-layer check
===========================================================================

After the release run r34 on ``05484f2``, two commits changed what ``make
signoff`` runs: the patched bench moves the read address after each
handshake in 2.2's cases (``4ef2157``), and the own checks compare 2.2's GDS
with 2.1's (``gds-base-eco``). ``make signoff-clean CLEAN_COMMIT=4ef2157``
ran the whole sign-off again in a fresh clone beside the working checkout
(56 min 25 s, four threads per tool). The layouts equal r34's, so the figures
are r34's.

::

    SIGNOFF PASS vnle_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS vnle_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS vnle_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
    PASS base layers of build/vnle_top_eco/6_final.gds as in build/vnle_top/6_final.gds: every cell in its place, changes on the routing layers and vias alone
    the base-layer check fails on a moved cell and on an added M1 shape

Every own check of r34 passed again, with the base-layer check and its
planted cases added. The change's bench ran its twelve runs with 117 read
addresses moved after their handshakes in the two cases of 2.2, and its
mutants were all caught.
