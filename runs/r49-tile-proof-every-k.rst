Tile proof at every legal K
===========================

Release 3.2 fixed the second-order sum at an odd ``K`` and showed it by the
side-by-side comparison with 3.0's tile at ``K`` = 5 and 7, while the
induction proof against 3.0's tile ran at ``K`` = 8 alone. The proof's
wrappers (``checks/compare/vnle_compare_equiv.sv``) now take ``K`` as a
parameter, which ``make prove-tile-30`` sets from ``COMPARE_K``. At an odd
``K`` the reference wrapper gives 3.0's product K-1 a wire under the name of
the candidate's register ``u.unpaired.product_real`` (and ``_imag``), so the
induction pairs the two. ``make prove-tile-range`` runs both proofs at
``K`` = 4 to 7, and ``make prove-tile-odd-negative`` plants the dropped
product (``unpaired-dropped``) and runs them at ``K`` = 7.

The RTL is that of release 3.2 (``02de505``), unchanged since. ``make
prove-tile-30 prove-tile-range prove-tile-odd-negative`` took 1 min 13 s::

    vnle_tile at K = 8 against 3.0 from paired states, coefficient_edges free
    PROVED second in 9 s: Of those cells 200 are proven and 0 are unproven.
    PROVED tile in 8 s: Of those cells 2595 are proven and 0 are unproven.
    vnle_tile at K = 4 against 3.0 from paired states, coefficient_edges free
    PROVED second in 2 s: Of those cells 116 are proven and 0 are unproven.
    PROVED tile in 7 s: Of those cells 1815 are proven and 0 are unproven.
    vnle_tile at K = 5 against 3.0 from paired states, coefficient_edges free
    PROVED second in 4 s: Of those cells 156 are proven and 0 are unproven.
    PROVED tile in 6 s: Of those cells 2010 are proven and 0 are unproven.
    vnle_tile at K = 6 against 3.0 from paired states, coefficient_edges free
    PROVED second in 4 s: Of those cells 158 are proven and 0 are unproven.
    PROVED tile in 9 s: Of those cells 2205 are proven and 0 are unproven.
    vnle_tile at K = 7 against 3.0 from paired states, coefficient_edges free
    PROVED second in 6 s: Of those cells 198 are proven and 0 are unproven.
    PROVED tile in 7 s: Of those cells 2400 are proven and 0 are unproven.
    vnle_tile at K = 7 against 3.0 from paired states, coefficient_edges free
    UNDECIDED second after 3 s: Of those cells 126 are proven and 32 are unproven.
    PROVED tile in 6 s: Of those cells 2400 are proven and 0 are unproven.
    as expected: the dropped unpaired product leaves C2's proof at K = 7 unproved

At ``K`` = 7 the 40 bits of the unpaired register are among the block
proof's pairings (198 against 158 at ``K`` = 6), each against one of bits
139 to 120 of 3.0's products. The planted copy has no such register and
leaves the 32 bits of the two sum registers unproven. At ``K`` = 8 the counts
are those of r48, so the parameter changed nothing there. The proofs now
run in ``make ci`` and ``make signoff``. The argument that joins the two
proofs at ``K`` = 8 holds at every ``K``, so the tile is proved equal to
3.0's from any paired state at every legal ``K``. The release's layouts are
built at ``K`` = 8 alone, and the other values have no layout or sign-off.
