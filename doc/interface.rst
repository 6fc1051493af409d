Dorking-VNLE interface
======================

The block has four interfaces: carrier recovery on the west edge, the
demapper on the east edge, AXI4-Lite on the north edge, and clock, reset and
test on the south edge. Every port is synchronous to ``clk`` except the
AXI4-Lite ports, which are synchronous to ``s_axil_aclk``. The arithmetic and
the cycle counts are given in the specification ("Function" and "Pipeline").

Top-level ports
---------------

Carrier recovery (west, ``clk``, 0.520 ns budget each way):

==================== ===== ====== ===============================================
Port                 Width Dir    Use
==================== ===== ====== ===============================================
``cr_valid``         1     in     a word is present on ``cr_sym_a`` and ``cr_sym_b``
``cr_sym_a``         64    in     four carrier A symbols, symbol ``p`` in bits 16p+15:16p, I upper
``cr_sym_b``         64    in     four carrier B symbols, same layout
``cr_phase_valid``   1     out    high for one cycle when the phase errors advance, held low while PHASE_OFF is 1
``cr_phase_err_a``   12    out    carrier A phase error, signed
``cr_phase_err_b``   12    out    carrier B phase error, signed
==================== ===== ====== ===============================================

Demapper (east, ``clk``, 0.360 ns budget):

==================== ===== ====== ===============================================
Port                 Width Dir    Use
==================== ===== ====== ===============================================
``dm_valid``         1     out    high for one cycle when a new equalized word is present
``dm_sym_a``         64    out    four equalized carrier A symbols, same layout as ``cr_sym_a``
``dm_sym_b``         64    out    four equalized carrier B symbols
==================== ===== ====== ===============================================

AXI4-Lite (north, ``s_axil_aclk``, 0.720 ns budget each way):

======================== ===== ====== ===========================================
Port                     Width Dir    Use
======================== ===== ====== ===========================================
``s_axil_aclk``          1     in     AXI4-Lite clock, 625 MHz, ``clk`` divided by two
``s_axil_aresetn``       1     in     AXI4-Lite reset, asynchronous, active low
``s_axil_awaddr``        8     in     write byte address
``s_axil_awvalid``       1     in
``s_axil_awready``       1     out
``s_axil_wdata``         32    in
``s_axil_wstrb``         4     in     byte enables
``s_axil_wvalid``        1     in
``s_axil_wready``        1     out
``s_axil_bresp``         2     out    OKAY (0) or SLVERR (2)
``s_axil_bvalid``        1     out    low from the fall of ``s_axil_aresetn``
``s_axil_bready``        1     in
``s_axil_araddr``        8     in     read byte address
``s_axil_arvalid``       1     in
``s_axil_arready``       1     out
``s_axil_rdata``         32    out
``s_axil_rresp``         2     out    OKAY (0) or SLVERR (2)
``s_axil_rvalid``        1     out    low from the fall of ``s_axil_aresetn``
``s_axil_rready``        1     in
======================== ===== ====== ===========================================

The protection inputs of AXI4-Lite are not present, and the slave treats every
access alike. ``s_axil_bvalid`` and ``s_axil_rvalid`` are the only outputs
with a path from an input that passes no register: from ``s_axil_aresetn``,
which gates them, bounded to 0.160 ns from pin to pin (specification,
"Resets").

Clock, reset and test (south):

==================== ===== ====== ===============================================
Port                 Width Dir    Use
==================== ===== ====== ===============================================
``clk``              1     in     core clock, 1.25 GHz
``rst_n``            1     in     core reset, asynchronous, active low
``scan_en``          1     in     scan shift enable, 0 in functional mode
``scan_in``          36    in     scan chain inputs
``scan_out``         36    out    scan chain outputs
==================== ===== ====== ===============================================

Tile ports
----------

Every tile port except ``en`` meets a register directly inside the tile. All
tile ports are on ``clk``. The own and cross carriers are as in the
specification ("Notation").

======================== ========= ====== =======================================
Port                     Width     Dir    Use
======================== ========= ====== =======================================
``clk``                  1         in     core clock
``rst``                  1         in     reset, active high, registered in the tile
``en``                   1         in     stall, drives clock-gate enables only
``feed_x_prev``          16        in     ``x(n-1)``
``feed_x_cur``           16        in     ``x(n)``
``feed_x_next``          16        in     ``x(n+1)``
``feed_own_prev``        9         in     ``A(n-1)``
``feed_own_cur``         9         in     ``A(n)``
``feed_own_next``        9         in     ``A(n+1)``
``feed_cross_prev``      9         in     ``B(n-1)``
``feed_cross_cur``       9         in     ``B(n)``
``feed_cross_next``      9         in     ``B(n+1)``
``feed_own_short``       9         in     ``MA128(n)``
``feed_own_long``        9         in     ``MA512(n)``
``feed_cross_short``     9         in     ``MB128(n)``
``feed_cross_long``      9         in     ``MB512(n)``
``coef_second``          20K       in     ``c_k``: real in bits 20k+9:20k, imaginary in 20k+19:20k+10
``coef_third``           40        in     ``d_0`` in bits 19:0, ``d_1`` in 39:20, same packing
``eq_sym``               16        out    ``z``, I in bits 15:8
``grad_err``             18        out    ``e``: real in bits 8:0, imaginary in 17:9
``grad_sign``            2(K+2)    out    bit 2j is ``sr`` and 2j+1 is ``si`` of coefficient j (``c_0`` to ``c_(K-1)``, then ``d_0``, ``d_1``)
``pe_term``              11        out    ``q / 32``, the tile's phase term
``scan_en``              1         in
``scan_in``              4         in
``scan_out``             4         out
======================== ========= ====== =======================================

Tile outputs after reset
~~~~~~~~~~~~~~~~~~~~~~~~

The tile registers ``rst`` at every ``clk`` edge. The output registers of
``grad_err`` and ``grad_sign`` are cleared at every edge before which that
register is 1, and their clock gate opens on ``en`` or on that register. In
the table, edge R is the first edge at which ``rst`` is sampled 1, and edge F
is the first edge after R at which it is sampled 0.

=============================== ==============================================
Port                            After reset
=============================== ==============================================
``grad_err``, ``grad_sign``     zero from edge R+1, whatever ``en`` is. They
                                are still cleared at edge F and stay zero
                                until the first edge after F at which ``en``
                                is 1, where they load the error and sign bits
                                held in the cycle-13 registers.
``eq_sym``, ``pe_term``         no reset. They change only at edges at which
                                ``en`` is 1, whatever ``rst`` is, so they hold
                                their values through a reset in which ``en``
                                is 0.
=============================== ==============================================

The other tile registers have no reset either, so the values that these ports
load after a reset belong to words from before it (unknown after power-up)
until the first word that the tile input registers capture after the reset
arrives. ``eq_sym`` holds that word's ``z`` 7 enabled edges after the capture,
and ``grad_err``, ``grad_sign`` and ``pe_term`` hold its error, sign bits and
phase term 8 enabled edges after it. In the top these earlier words are
unmarked, so they update no coefficient and raise neither ``dm_valid`` nor
``cr_phase_valid``.

In the top, ``rst`` is ``core_rst``, and ``en`` is 0 in every cycle in which
``core_rst`` is 1. Edge R is then the fourth ``clk`` edge after ``rst_n``
falls and edge F the sixth after it rises. ``grad_err`` and ``grad_sign`` read
zero from the fifth edge after ``rst_n`` falls and load again at the seventh
edge after it rises at the earliest.

Register map
------------

Addresses are byte addresses. Bit 7 selects the carrier (0 for A, 1 for B),
and the offsets below are within each half. Every register is 32 bits wide
and held in the core clock domain.

========== ============ ====== ========= ========================================
Offset     Name         Access Reset     Fields
========== ============ ====== ========= ========================================
0x00       CONTROL      RW     0x1       bit 0 FREEZE: 1 holds the carrier's coefficients,
                                         bit 1 PHASE_OFF: 1 holds ``cr_phase_valid`` low
0x04       STEP         RW     0x0       bits 3:0 second-order shift ``mu``, bits 11:8 third-order shift
0x08       INFO         RO     0x50+K    bits 3:0 ``SECOND_ORDER_TERMS``, bits 7:4
                                         ``REVISION``
0x0C       STATUS       W1C    0x0       bit 0 ``SAT2``, bit 1 ``SAT3``
0x20+8k    C_RE(k)      RW     0x0       bits 19:0 real part of ``c_k``, k < K
0x24+8k    C_IM(k)      RW     0x0       bits 19:0 imaginary part of ``c_k``
0x60       D0_RE        RW     0x0       bits 19:0 real part of ``d_0``
0x64       D0_IM        RW     0x0
0x68       D1_RE        RW     0x0
0x6C       D1_IM        RW     0x0
========== ============ ====== ========= ========================================

Coefficients read back sign-extended from bit 19. Unused bits read as zero
and are ignored on writes. A write stores only the bytes whose ``s_axil_wstrb``
bit is set, so a coefficient write with none of strobes 0 to 2 set changes
nothing and is not a preload. Addresses are decoded in full, so an address
that is not a multiple of four answers SLVERR. Any other address, ``C_RE(k)``
and ``C_IM(k)`` for ``k >= K``, and a write to INFO answer SLVERR, change
nothing and read as zero. Every other access answers OKAY.

INFO describes the build of the macro and is the same for both carriers.

===== ====================== ====== ==============================================
Bits  Field                  Access Value
===== ====================== ====== ==============================================
3:0   ``SECOND_ORDER_TERMS`` RO     ``K`` (8 in this release)
7:4   ``REVISION``           RO     5 in release 3.3, new in every build that
                                    software or a tester must tell apart
31:8                         RO     0
===== ====================== ====== ==============================================

INFO therefore reads 0x58 in release 3.3, at ``K`` = 8. A metal revision
and a new mask set that stitches the scan chains again each take the next
unused value, so 3.0, with 2.2's function, reads 0x28 where 2.2 read 0x18.
The values of every release and the cells that give ``REVISION`` are
described in the specification ("Revision").

``SAT2`` and ``SAT3`` in STATUS are the sticky bits of the specification
("Saturation status"). Writing 1 to a bit clears it, writing 0 leaves it, and
bits 31:2 read as zero.

PHASE_OFF
~~~~~~~~~

PHASE_OFF is CONTROL bit 1. It is one bit for the macro, not one per
carrier. While it is 1, ``cr_phase_valid`` stays low, and ``cr_phase_err_a``
and ``cr_phase_err_b`` are computed and advance as they do while it is 0.
Carrier recovery can thus be kept from acting on the phase errors while the
equalizer and its adaptation run on.

PHASE_OFF reads back in bit 1 of CONTROL at both 0x00 and 0x80. It is written
only at 0x00, by a write with ``s_axil_wstrb[0]`` set, which sets FREEZE of
carrier A from bit 0 of the same write. A write at 0x80 never changes it.
Software that changes one of the two bits at 0x00 therefore reads CONTROL A
first and writes the other bit back as read. Its reset value is 0. ``rst_n``
clears it, and a reset of the AXI4-Lite slave alone leaves it.

A write whose handshake is at ``clk`` edge ``H`` (specification, "Clocks and
crossings") acts on the valid as follows. Word ``w`` reaches cycle 16 at an
enabled edge (specification, "Pipeline"), at which its phase errors and its
``cr_phase_valid`` are registered.

=================================================== =========================
Effect of a PHASE_OFF write with handshake at ``H`` ``clk`` edge
=================================================== =========================
PHASE_OFF holds the written value                   ``H+2``
last ``cr_phase_valid`` registered with the old     ``H+2``
value
first ``cr_phase_valid`` registered with the new    ``H+3``
value
handshake of the first read that returns the new    ``H+2``, the next ``aclk``
value                                               edge
=================================================== =========================

A write of 1 therefore holds back every word that reaches cycle 16 at edge
``H+3`` or later, while a word that reaches it at ``H+2`` still shows its
valid. A write of 0 lets through the first word that reaches cycle 16 at edge
``H+3`` or later. A read whose handshake is at ``H``, the edge of the write's
own handshake, returns the value before the write.

Outcomes where requests meet
----------------------------

============================================ ===================================================
Case                                         Outcome
============================================ ===================================================
preload and adaptation update, one part,     the preload wins, the update of that part is
one edge                                     dropped, other parts update
preload during a stall                       lands at edge ``H+2``, whatever ``en`` is, and the
                                             other coefficients hold
read during an update                        returns the value after edge ``H+1``
write and read of one register, one edge     the read returns the value before the write
write to FREEZE or STEP while adapting       the register changes at edge ``H+2``. A new
                                             FREEZE acts on updates at edges after ``H+2``,
                                             and a new STEP on words that reach cycle 16 at
                                             an edge after ``H+2``
write or read while ``rst_n`` is asserted    a handshake at or before the edge ``R`` at
                                             which ``core_rst`` rises is served. Later
                                             requests wait, with the ready outputs low,
                                             until the core is out of reset
write accepted before ``rst_n`` asserts      lands, then the core reset clears it
``s_axil_aresetn`` falls                     ``s_axil_bvalid`` and ``s_axil_rvalid`` are low
                                             from the fall until the release, and every open
                                             response is dropped at the fall. The ready
                                             outputs work as out of reset up to the second
                                             ``aclk`` edge after the fall, at which the slave
                                             reset register rises, and are low after it
write accepted before the slave reset        lands in the core, and its response is dropped
register rises
response waiting for ``bready``, ``rready``  the valid, response code and read data hold until
                                             the first ``aclk`` edge with the ready high, or
                                             until ``s_axil_aresetn`` falls
request withdrawn before its handshake       no transfer. A ready that has risen stays high
                                             until a handshake or a reset, and the next
                                             request is taken as a new one
``cr_valid`` while ``rst_n`` is asserted     ignored from the third ``clk`` edge after
                                             ``rst_n`` falls. Sampled at the first or
                                             second edge, it still advances the pipeline,
                                             so an earlier word can leave with
                                             ``dm_valid`` while ``rst_n`` is low
STATUS clear and a clamped update of one     the bit is 1 after the edge: the set wins,
of its parts, one edge                       so that no clamp is lost
STATUS read and a clamped update, at the     the read returns the bits as held before that
edge at which the read samples (``H+2``)     edge. The set shows in the next read
STATUS write with ``s_axil_wstrb[0]`` low    no bit changes, and the write answers OKAY
STATUS clear while ``en`` is 0 and a clamp   the bit is 0 after ``H+2`` and stays 0 through
condition is held through the stall          the stall. It is set again at the first enabled
                                             edge whose update is clamped
STATUS clamp on a part preloaded at that     that part sets nothing. Clamps of the other
edge                                         parts set their bits as usual
STATUS read or clear while ``rst_n`` is      a handshake at or before the edge ``R`` at
asserted                                     which ``core_rst`` rises is served: a read
                                             with ``H`` before ``R`` returns the bits as
                                             held before the reset, one with ``H = R``
                                             returns 0, and a clear lands or is overtaken
                                             by the reset. Later requests wait until the
                                             core is out of reset
STATUS read or clear while                   a request accepted before the slave reset
``s_axil_aresetn`` is asserted               register rises is served like any other, with
                                             its response dropped. Later requests wait until
                                             the slave is out of reset. The bits keep
                                             their values
PHASE_OFF write while ``en`` is 0            lands at edge ``H+2``, whatever ``en`` is. The
                                             first word that reaches cycle 16 after that edge
                                             is held back or let through by the new value
============================================ ===================================================
