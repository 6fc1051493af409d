Dorking-VNLE specification
==========================

Dorking-VNLE is a dual-carrier Volterra nonlinear equalizer for a coherent
receiver. It takes four 16-QAM symbols of each of two carriers (A and B) from
carrier recovery in every enabled cycle of the 1.25 GHz core clock, removes
the cross-phase modulation between the carriers with a second- and a
third-order kernel, and hands four equalized symbols per carrier to the soft
demapper. At full enable this is 5.0 GBd per carrier, the rate of each of the
16 subcarriers in the receiver's 80 GBd version. The kernel coefficients
adapt by sign-regressor LMS on decision-directed errors, and a decision-directed
phase error per carrier is returned to carrier recovery.

The block is an ASAP7 hard macro with two levels. The top level, ``vnle_top``,
holds the input feeders, four SRAM delay lines, the coefficient engine, the
phase-error sums, the output registers and the AXI4-Lite slave. The tile,
``vnle_tile``, is hardened once and placed eight times, one per carrier and
symbol position (``u_tile_a0`` to ``u_tile_a3``, ``u_tile_b0`` to
``u_tile_b3``). Each tile forms one equalized symbol per cycle.

Port and register details are in the interface description ("Top-level
ports", "Tile ports" and "Register map").

Notation
--------

All values are two's complement integers unless called unsigned. ``x >>> s``
is an arithmetic shift right (floor division by ``2**s``). ``sat(v, lo, hi)``
clamps ``v`` to ``[lo, hi]``. ``round_shift(v, s)`` is ``(v + 2**(s-1)) >>> s``
for ``s > 0`` and ``v`` for ``s = 0``, that is round to nearest with ties
towards plus infinity ("ties up").

A word is the content of one enabled cycle: four symbols per carrier. Word
``w`` carries the symbols with time index ``n = 4w + p`` at positions
``p = 0..3``. Symbol ``p`` of a 64-bit word occupies bits ``16p+15:16p``, with
I in bits ``16p+15:16p+8`` and Q in bits ``16p+7:16p``, each a signed 8-bit
value.

For the tile of carrier A at position ``p``, the own carrier is A and the
cross carrier is B. The tiles of carrier B use the same definitions with the
carriers swapped. In the formulas below ``x(n)`` is the own symbol,
``A(n)`` the own intensity and ``B(n)`` the cross intensity.

Function
--------

Intensity
~~~~~~~~~

For each symbol of each carrier::

    A(n) = min(511, (I*I + Q*Q + 32) >>> 6)

``A`` is a 9-bit unsigned value. The sum of squares lies in 0..32768, so the
saturation acts only near full scale.

Running sums and means
~~~~~~~~~~~~~~~~~~~~~~

Each carrier keeps the sums of its intensities over the last 128 and the last
512 symbols, including symbol ``n``::

    S128(n) = A(n) + A(n-1) + ... + A(n-127)
    S512(n) = A(n) + A(n-1) + ... + A(n-511)

A symbol that arrived before the latest reset counts as zero, so after a reset
the sums cover only the symbols received since. ``S128`` is 16 bits and
``S512`` 18 bits, both unsigned, and neither can overflow. The means are::

    M128(n) = (S128(n) + 64) >>> 7
    M512(n) = (S512(n) + 256) >>> 9

Both are 9-bit unsigned values (at most 511) and need no saturation. The means
are formed for every symbol position, so the tile at position ``p`` sees the
window that ends at its own symbol.

Second-order terms
~~~~~~~~~~~~~~~~~~

The parameter ``SECOND_ORDER_TERMS`` (``K``, 4 to 8) selects the first ``K``
terms of this list. Each term is a 10-bit signed value in -511..511.

===  ===========================  ====================================
k    term ``t_k(n)``              meaning
===  ===========================  ====================================
0    ``A(n) - MA128(n)``          own intensity against its short mean
1    ``B(n) - MB128(n)``          cross intensity against its short mean
2    ``A(n-1) - MA128(n)``        own intensity, previous symbol
3    ``B(n-1) - MB128(n)``        cross intensity, previous symbol
4    ``A(n+1) - MA128(n)``        own intensity, next symbol
5    ``B(n+1) - MB128(n)``        cross intensity, next symbol
6    ``MA128(n) - MA512(n)``      own short mean against long mean
7    ``MB128(n) - MB512(n)``      cross short mean against long mean
===  ===========================  ====================================

``MA`` are the own carrier's means and ``MB`` the cross carrier's. ``n-1`` of
position 0 lies in the previous word and ``n+1`` of position 3 in the next
word. The mean is removed from each term because a sign regressor of a term
that is never negative reduces to the sign of ``x(n)``, and every ``c_k``
would then receive the same update.

Start after reset. At position 0, ``x(n-1)``, ``A(n-1)`` and ``B(n-1)`` are
taken as zero when the previous word arrived before the latest reset (the
first word after each reset). Nothing from before a reset enters any output,
error or coefficient.

Equalized symbol
~~~~~~~~~~~~~~~~

The tile sees each coefficient as a complex value with 10-bit signed real and
imaginary parts (the upper 10 bits of the 20-bit coefficient in the top). With
``c_k = cr_k + j*ci_k`` and ``d_j = dr_j + j*di_j``::

    P_k  = (cr_k * t_k) + j*(ci_k * t_k)                 20-bit parts
    S    = P_0 + ... + P_(K-1)                           23-bit parts
    G    = 4096 + (S_re >>> 7) + j*(S_im >>> 7)          16-bit parts
    Y1   = x(n) * G                                      complex product
    u_0  = x(n-1) * B(n),  u_1 = x(n+1) * B(n)           17-bit parts
    Y3   = d_0 * u_0 + d_1 * u_1                         complex products
    Z    = Y1 * 128 + Y3                                 34-bit parts
    z9   = sat(Z >>> 19 after rounding, -256, 255)       per part
    z    = sat(z9, -128, 127)                            per part

where the rounding is ``z9 = sat(round_shift(Z, 19), -256, 255)``. The gain
``G`` has unity at 4096, so a coefficient of 1 with a term of 511 changes the
gain by about 0.1%. ``z`` is the equalized symbol on ``dm_sym_a`` or
``dm_sym_b``, with the real part as I.

Decision, error and regressor signs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each part of ``z9`` is sliced to the 16-QAM levels -96, -32, 32 and 96::

    D(v) = 96   if v >= 64
           32   if 0 <= v < 64
          -32   if -64 <= v < 0
          -96   if v < -64

The error ``e = D(z9) - z9`` has 9-bit signed parts in -159..160.

The regressor of ``c_k`` is ``r_k = t_k * x(n)``, and the regressor of ``d_j``
is ``u_j``. Each regressor gives two sign bits, ``sr = (Re r < 0)`` and
``si = (Im r < 0)``. A zero part gives a sign bit of 0. The sign value is
``+1`` for a bit of 0 and ``-1`` for a bit of 1.

Gradient and coefficient update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile returns ``e`` and the ``2*(K+2)`` sign bits. For each coefficient the
top forms, for each of the carrier's four tiles, ``e * conj(csgn(r))``::

    g_re = sr*e_re + si*e_im
    g_im = sr*e_im - si*e_re

with ``sr`` and ``si`` as sign values (10-bit signed results), and sums the
four tiles (12-bit signed). The sum is scaled by the step size of its kernel
and accumulated with saturation::

    delta = round_shift(sum, mu)
    c     = sat(c + delta, -524288, 524287)

``mu`` is the 4-bit shift of the carrier's second-order kernel for the ``c_k``
and of its third-order kernel for the ``d_j``. An update happens only for a
word received since the latest reset and only while the carrier's freeze bit
is 0. Coefficients reset to zero, which is unit gain with no correction. The
tiles receive bits 19:10 of each coefficient part.

Saturation status
~~~~~~~~~~~~~~~~~

Each carrier has two sticky status bits that show when adaptation has run a
coefficient into its limit. ``SAT2`` covers the real and imaginary parts of
every ``c_k`` of the carrier, and ``SAT3`` those of ``d_0`` and ``d_1``. A
part's update is clamped when ``c + delta`` lies outside -524288..524287, so
that the part takes the limit. An update whose sum lands exactly on a limit is
not clamped.

A bit is set at a ``clk`` edge at which the update of one of its parts is
clamped. The set term of a part is its clamp condition, formed from the
accumulator and the ``delta`` register, and the conditions under which the
part updates at that edge:

* ``en`` is 1, so the edge is an enabled one,
* the word is marked,
* the carrier's freeze bit is 0, and
* the part is not preloaded at that edge.

A preloaded part therefore sets nothing, while the other parts of the carrier
set their bits as usual, and a frozen carrier sets neither bit. The
accumulator and ``delta`` hold during a stall, so a clamp condition stays true
on the held registers. Because the set term is qualified by ``en``, a held
clamp sets nothing, and a bit cleared in a stall stays 0 until the next
enabled edge whose update is clamped. The set term is an ordinary one-cycle
path from the top's copy of ``en``, timed like every other load of the stall,
with no timing exception.

The bits are cleared by writing 1 to them (see the interface description,
"Register map"). ``core_rst`` clears both bits, and a reset of the AXI4-Lite
slave alone leaves them. The status registers are placed beside each carrier's
accumulators, and their clock is not gated, so that a clear lands in a stall.

Phase error
~~~~~~~~~~~

Each tile forms ``q = Im(z * conj(D(z9)))``, which is
``z_im * D(z9_re) - z_re * D(z9_im)``. Every decision level is a multiple of
32, so the tile returns ``h = q / 32`` exactly, as an 11-bit signed value
(-768..768). The top sums the four tiles of a carrier (13-bit signed) and
returns::

    cr_phase_err = round_shift(h_0 + h_1 + h_2 + h_3, 1)

which equals ``round_shift(q_0 + q_1 + q_2 + q_3, 6)``, as a 12-bit signed
value. Its magnitude is at most 1536, so it never saturates.

The ``cr_phase_valid`` register is 1 after an edge at which a marked word
advances into cycle 16 with ``rst_delay`` and PHASE_OFF at 0 before that edge,
and 0 after every other edge. PHASE_OFF is a control bit of the macro
(interface description, "PHASE_OFF"). It acts on the valid alone, so the
phase errors advance whatever its value.

Pipeline
--------

Cycles are counted in enabled cycles with the input port register as cycle 0.
The registers of cycle ``c`` capture the word that entered the port register
``c`` enabled cycles earlier.

=====  ==========  ===================================================
Cycle  Level       Registers captured
=====  ==========  ===================================================
0      top, west   port registers (``cr_sym_a``, ``cr_sym_b``, valid copies)
1      top         ``I*I + Q*Q`` of every symbol
2      top         intensities; SRAM write of the word and read one word ahead
3      top         masked SRAM read data, differences, partial prefix sums
4      top         running sums for each position
5      top         row-bus registers: symbols, intensities, means
6      tile        tile input registers
7      tile        terms ``t_k``, third-order regressors ``u_j``, sign bits
8      tile        products ``P_k`` added in pairs, the last one alone
                   for an odd ``K`` (uses the coefficient input registers)
9      tile        term sum ``S``; products ``d_j * u_j`` (delayed ``d_j``)
10     tile        gain ``G``; ``Y3``
11     tile        partial products of ``x(n) * G``
12     tile        ``Z``
13     tile        ``z9`` and ``z``, tile output register ``eq_sym``
14     top, east   output port registers ``dm_sym_a``, ``dm_sym_b``
14     tile        error, sign bits and phase term output registers
15     top         gradient and phase-term input registers
16     top         gradient terms summed over four tiles and step shift
                   (``STEP`` as held at this edge); ``cr_phase_err``
17     top         saturating accumulate (``FREEZE`` as held at this edge)
18     top         broadcast registers (bits 19:10)
19     tile        coefficient input registers
=====  ==========  ===================================================

Input to equalized output is 14 enabled cycles. The word captured by the port
registers at one enabled edge is captured by the output port registers 14
enabled edges later, against a limit of 16.

The coefficient loop is exactly 12 enabled cycles. It runs from the output
register that holds ``z(n)`` to the first output register whose value used a
coefficient updated by ``e(n)``. The update of word ``w`` is in the
coefficient register after enabled edge ``w+17``, in the tile's coefficient
input register after edge ``w+19``, and first used by the products of word
``w+12``, which reach the output port registers at edge ``w+26``. The limit is
17, and the margin of five cycles is kept for registers that the layout may
call for. The ``d_j`` are delayed by one enabled cycle in the tile, so that
every word uses one coefficient set in all its products.

Stall
-----

``cr_valid`` is captured by the port registers. The registered valid ``en``
is the stall for the whole block. In the cycle after the port register, a low
``en`` holds every pipeline register, every SRAM pointer and every coefficient,
in the top and in all eight tiles. A stalled block is frozen and there are no
bubbles, so the output of a word leaves only after 13 more words have entered.
``dm_valid`` and ``cr_phase_valid`` are the only output registers that are not
held. Each is high for one cycle for each word that advances into its output
register, and low otherwise. PHASE_OFF holds ``cr_phase_valid`` low as well
(see "Phase error").

Every pipeline register group sits behind a clock gate (``vnle_clock_gate``).
The gate enable is ``en``, with four exceptions:

* A group that holds reset state also opens while the level's reset is high.
* Each coefficient part also opens for a preload of that part alone.
* Each term of a tile's coefficient input registers (eight second-order and
  two third-order terms, 20 bits each) opens only where its input differs from
  the register, which then holds the value that loading it would give. The
  first two enabled edges after the tile's reset load every term, because the
  top's broadcast registers hold unknown values up to their first enabled
  edge.
* Every gate opens when ``scan_en`` is high.

The symbol port registers of cycle 0 sit behind no gate and load at every edge
of ``clk``. Only a word taken with ``cr_valid`` high moves on, because the
cycle-1 registers load on ``en``, which is ``cr_valid`` registered at the same
edge. Every later register and every port therefore behaves as it did when a
gate on ``cr_valid`` held the port registers (release 3.1), and only the port
registers' own contents differ in stall cycles. That gate's enable arrives
520 ps after the mean clock edge, so the gate and its registers had to stay at
the tree's mean clock arrival, where each carrier input needed two delay cells
for hold (design review, N1). Without it the tree clocks the port registers
ahead of the mean (top-level floorplan, "Carrier-input capture (release
3.2)").

``en`` is replicated in the port register, one copy for each tile column and
one for the top. Each copy drives clock-gate enables only, except the top's
copy, which also qualifies the saturation set terms (see "Saturation
status").

Word marker and reset state
---------------------------

A marker bit travels with each word from the port register. It is 1 for a
word received since the latest reset. Registers that hold reset state are: the
marker chain, every running sum, every SRAM pointer and fill count, the
coefficients, the step and freeze registers, PHASE_OFF, the registers of the
gradient path from the tile's error and sign-bit registers to the
accumulators, the output valids, and the control state of the AXI4-Lite
slave. The running sums, SRAM writes, fill counts and coefficient updates act
only on marked words. Other datapath registers have no reset.

Delay lines
-----------

Each carrier has a 128-symbol delay line in a ``fakeregfile_32x46`` (wrapper
``vnle_sram_32x46``) and a 512-symbol delay line in a ``fakeregfile_128x64``
(wrapper ``vnle_sram_128x64``). Both ports of both SRAMs are clocked by
``clk`` through a clock gate on ``en``. A word holds the four intensities of
one word, position ``p`` in bits ``9p+8:9p``. The spare columns are written
with zero.

The write pointer advances with each marked word written. The read address is
the write pointer plus one, so that a read returns the word written 31 (127)
words before the word now being written, which is exactly the word that leaves
the window when the next word enters it. Read and write never meet on one
address in one cycle. Because the read clock is gated by ``en``, a stall holds
the read data. The SRAM contents are unknown after reset, so each delay line
masks its read data to zero for the first 32 (128) marked words after reset.

Resets
------

================== ======== ====================================================
Reset              Domain   Action
================== ======== ====================================================
``rst_n``          ``clk``  core and tiles: pipeline control, sums, coefficients,
                            step and freeze registers, saturation status bits,
                            output valids, PHASE_OFF
``s_axil_aresetn`` ``aclk`` the AXI4-Lite slave's handshake state only
================== ======== ====================================================

Each reset is asserted asynchronously at its port and released through a
two-flop synchronizer (``vnle_reset_sync``). The path from each reset port to
its synchronizer flops is bounded to 0.800 ns, one ``clk`` period, in both
modes, and the release is not timed, because it is synchronized again. The
synchronizer output then passes ordinary flops of its domain, so that both
the assertion and the release reach the logic on clock edges. ``s_axil_aresetn`` passes two such
flops (``slave_rst_early`` and the slave reset ``slave_rst``).
``s_axil_aresetn`` also gates ``s_axil_bvalid`` and ``s_axil_rvalid``
directly, without a register, as AXI4 asks of a slave in reset. That path
to the two outputs is bounded to what an ``aclk`` cycle leaves after the
AXI4-Lite input and output budgets, 0.160 ns in ``func`` and 1.000 ns in
``shift``. ``rst_n`` passes three (``rst_early``, ``rst_delay`` and the core reset
``core_rst``), because the AXI4-Lite slave must see the core reset coming two
``clk`` edges ahead to refuse a transfer from an ``aclk`` register (see
"AXI4-Lite handshakes"). The tiles receive ``core_rst`` through a register in
each tile, one edge later still.

Core reset timing, counted in ``clk`` edges:

* ``core_rst`` rises on the third edge after ``rst_n`` falls and falls on the
  fifth edge after ``rst_n`` rises.
* ``en`` is captured as ``cr_valid`` with ``rst_delay`` low, so it is 0 in
  every cycle in which ``core_rst`` is 1. The first word taken is the one
  sampled at the edge at which ``core_rst`` falls, the fifth edge after
  ``rst_n`` rises.
* ``dm_valid`` and ``cr_phase_valid`` are captured low at every edge before
  which ``rst_delay`` is 1, so they are 0 in every cycle in which ``core_rst``
  is 1, and they stay 0 until the first marked word reaches them. A word
  captured in the cycle before ``rst_delay`` rises still advances once but
  never shows a valid.

``rst_n`` must be held low for at least 8 ``clk`` cycles, and
``s_axil_aresetn`` for at least 4 ``aclk`` cycles (8 ``clk`` cycles). These
minimum lengths cover the synchronizer, the reset flops, the tile register and
a crossing in flight.

A reset of one domain alone:

* ``rst_n`` alone resets the core and the tiles, including the step sizes,
  freeze bits (to frozen), coefficients (to zero), saturation status bits
  (to zero) and PHASE_OFF (to 0). The AXI4-Lite slave keeps running but
  completes no handshake after edge ``R``, the edge at which ``core_rst``
  rises (see "AXI4-Lite handshakes"). A write accepted before that lands or
  is cleared by the reset, and its response is given. A read accepted before
  that returns the value described under "Clocks and crossings".
* ``s_axil_aresetn`` alone clears the slave's handshake state (valid and
  ready outputs, pending request). The core keeps running with its step sizes,
  freeze bits and coefficients. ``s_axil_bvalid`` and ``s_axil_rvalid`` are
  low from the fall of ``s_axil_aresetn`` until it is released. A response
  that is open at the fall (a write response waiting for ``s_axil_bready``, a
  read whose ``s_axil_rvalid`` has not yet risen or waits for
  ``s_axil_rready``) is dropped at that instant and never shows again. The
  ready outputs are masked from the second ``aclk`` edge after the fall, at
  which ``slave_rst`` rises. A ready register that rose before the fall can
  hold ``s_axil_awready`` and ``s_axil_wready``, or ``s_axil_arready``, high
  until then, so a request that the master still raises completes its
  handshake at the first or second ``aclk`` edge after the fall, and its
  response is dropped. A master on the same reset has its valids low and
  completes none. A write accepted before ``slave_rst`` rises lands in the
  core. The saturation status bits and PHASE_OFF keep their values.

Clocks and crossings
--------------------

======== ======================== ========= ====================================
Clock    Source                   Period    Use
======== ======================== ========= ====================================
``clk``  port ``clk``, south      0.800 ns  everything but the AXI4-Lite slave
``aclk`` port ``s_axil_aclk``,    1.600 ns  AXI4-Lite slave
         north
======== ======================== ========= ====================================

``aclk`` is divided from the core clock by the chip's clock generator. Its
rising edges coincide with every second rising edge of ``clk``. Both SDC clocks
start at 0, so every crossing is timed as a one-cycle path of 0.800 ns and no
synchronizer sits on them. In the counts below, ``H`` is the ``clk`` edge that
coincides with the ``aclk`` edge at which a handshake completes.

* A write handshake at ``H`` takes effect in the addressed core register at
  ``clk`` edge ``H+2``. The register holds the new value after that edge.
* A read handshake at ``H`` returns the value that the register holds after
  ``clk`` edge ``H+1``, so a write whose handshake is at the same edge is not
  yet seen. ``s_axil_rvalid`` rises at edge ``H+4``.
* When a preload and an adaptation update of the same coefficient part fall
  on the same edge, the preload wins and the update of that part is dropped.
  Other parts update as usual.

AXI4-Lite handshakes
~~~~~~~~~~~~~~~~~~~~

The slave serves one write and one read at a time, independently. Its write
ready register rises at an ``aclk`` edge at which the slave is idle for
writes, out of reset, and sees both ``s_axil_awvalid`` and ``s_axil_wvalid``
high. ``s_axil_awready`` and ``s_axil_wready`` are that register masked by a
second ``aclk`` register, ``core_busy``, which takes ``rst_early`` or
``core_rst`` at every ``aclk`` edge. The handshake therefore completes at the
next ``aclk`` edge unless the core is entering or in reset, in which case it
waits. Because ``core_busy`` sees ``rst_early`` at most two ``clk`` edges
late and ``core_rst`` follows ``rst_early`` by two edges, a handshake can meet
at most the edge at which ``core_rst`` rises, and never an edge after it. The
ready outputs are also masked by the slave reset register ``slave_rst``, so
no handshake completes after the second ``aclk`` edge after
``s_axil_aresetn`` falls until the slave is out of reset. Every term of the
ready outputs comes from an ``aclk`` register. The two response valids are
the slave's valid registers gated by ``s_axil_aresetn``, so they fall with it
(see "Resets").
At the handshake edge the ready register falls and ``s_axil_bvalid`` rises.
``s_axil_bvalid`` falls at the edge at which ``s_axil_bready`` is high, and
the slave is idle for writes again from that edge. The ready register can
rise again at the next ``aclk`` edge at the earliest, so back-to-back writes
have one idle ``aclk`` cycle between a response and the next handshake.
Reads follow the same pattern with ``s_axil_arready``, and ``s_axil_rvalid``
rises two ``aclk`` edges after the handshake and falls at the edge at which
``s_axil_rready`` is high. The read ready register can rise one ``aclk`` edge
after that at the earliest.

Modes
-----

====== ============ ============================== ===================
Mode   SDC          Clocks                         Case analysis
====== ============ ============================== ===================
func   functional   ``clk`` 0.800 ns, ``aclk``     ``scan_en`` = 0
                    1.600 ns
shift  scan shift   every clock 5.0 ns             ``scan_en`` = 1
====== ============ ============================== ===================

Each tile has four scan chains and the top four of its own, 36 in all, each on
its own top-level port pair. Chains 0 to 3 are the top's, and chain
``4 + 4t + k`` is chain ``k`` of tile ``t``, with ``t`` counting a0 to a3 and
then b0 to b3. The top's chain 3 holds the ``aclk`` flops and nothing else.
In ``shift`` the chip drives ``s_axil_aclk`` with the same 5.0 ns clock as
``clk``. The reset synchronizer flops are not scanned.

Revision
--------

``REVISION`` in INFO bits 7:4 identifies the build of the macro (see the
interface description, "Register map"). It takes a new value for every build
that software or a tester must tell apart. That includes every metal
revision, which changes the wiring and often the function on the released
base layers, and every new mask set, which stitches the scan chains again,
so that test patterns written for one build do not apply to another.
Releases 2.2 and 3.0 have the same function and read 1 and 2, because 3.0
stitched the top's chains again, and 3.2 reads 4 for the same reason. Values
are never reused, and the next build that must be told apart, a metal
revision of 3.3 included, takes 6.

=========== ============================================= ======== =========
Release     Build                                         REVISION INFO, K=8
=========== ============================================= ======== =========
1.0 to 2.0  no revision field, bits 7:4 read 0            (none)   0x08
2.1         new masks, revision pairs added               0        0x08
2.2         metal revision of 2.1, PHASE_OFF              1        0x18
3.0         new masks, 2.2's function, top's chains       2        0x28
            stitched again
3.1         new masks of both levels, every chain         3        0x38
            stitched again
3.2         new masks of the top on 3.1's tile, the top's 4        0x48
            chains stitched again
3.3         new masks of the top on 3.1's tile, response  5        0x58
            valids low in slave reset
=========== ============================================= ======== =========

Each bit comes from a wrapper, ``vnle_revision_bit``, that holds a tie-high
cell (``TIEHIx1_ASAP7_75t_L``, instance ``u_tie_high``) and a tie-low cell
(``TIELOx1_ASAP7_75t_L``, instance ``u_tie_low``). The wrapper's parameter
``VALUE``, taken from ``REVISION`` in ``vnle_core_registers``, puts the bit's
net on one of the two cells, and the output of the other cell is left open.
A new mask set changes ``REVISION`` in the RTL, and synthesis connects each
net to its cell. A metal revision moves the net of each bit that changes to
the other cell of its pair (top-level floorplan, "Metal-only changes"), and
``REVISION`` in the RTL is changed with it, so that the netlist stays equal
to the RTL. Every pair keeps both cells, so a metal revision can move any of
the four bits. Going from 5 to 6 moves two nets: INFO[4] to ``u_tie_low``
and INFO[5] to ``u_tie_high``.
The top's settings give the same value (``TOP_REVISION_VALUE``, INFO bit 7
first, ``0 1 0 1`` in 3.3), and the spare check holds the layout's pairs to
it.

Both cells of every pair carry the ``dont_touch`` attribute, because a tie
cell with an open output would otherwise be removed in synthesis. The bit's
net drives a gate input of the INFO read logic, so no constant of the bit is
folded into the read path and the moved net alone gives the new value.

======== ===================================================== ==============
Bit      Wrapper instance in the netlist                       Driver in 3.3
======== ===================================================== ==============
INFO[4]  ``u_core_registers.g_revision[0].u_revision_bit``     ``u_tie_high``
INFO[5]  ``u_core_registers.g_revision[1].u_revision_bit``     ``u_tie_low``
INFO[6]  ``u_core_registers.g_revision[2].u_revision_bit``     ``u_tie_high``
INFO[7]  ``u_core_registers.g_revision[3].u_revision_bit``     ``u_tie_low``
======== ===================================================== ==============

Physical plan
-------------

The floorplan is derived in the top-level floorplan ("Tile", "Spine" and
"Columns and die"). Its main figures, at ``SECOND_ORDER_TERMS`` = 8, are:

=================================== =============================
Item                                Value
=================================== =============================
Tile outline                        57.942 x 58.320 um, core at 58%
Top outline                         399.654 x 199.800 um (2:1)
Channels between tiles              11.610 um
Spine height                        83.160 um
West and east columns               66.528 um
=================================== =============================

Cells and thresholds
~~~~~~~~~~~~~~~~~~~~

Trial synthesis at SS gave 9,261 cells per tile at four second-order terms and
11,547 at eight, before scan, clock tree and repair. Every legal value lies
well below the plan's 27,000, so ``SECOND_ORDER_TERMS`` is 8, the value
nearest it. The design is therefore smaller than the requirements' estimate
of about 235,000 cells, and nothing is added to reach that size.

The base threshold is LVT at both levels. SLVT cells are used only where
setup repair takes them, on paths that miss the setup margin in LVT. Every
other step of either flow bars them, and they stay at or below 32% of each
level's cells.

Tile port budgets
~~~~~~~~~~~~~~~~~

Every tile input but ``en`` and the coefficient inputs meets a register inside
the tile, and every top net to or from a tile starts or ends at a top
register, so each boundary path is split between the two levels. From release
3.1 the tile clocks each coefficient term only when its input differs from its
register, so ``coef_second`` and ``coef_third`` reach a 20-bit compare and a
clock-gate enable inside the tile, as ``en`` reaches its gate enables. The
budgets count from the mean clock arrival at the tile's registers, which the
top's clock tree aligns with its own registers.

============================ ============ =========================================
Tile ports                   Budget        Reason
============================ ============ =========================================
``feed_*``, ``rst``          0.360 ns in   top register, up to about 250 um of spine
                                           wire and its buffers
``coef_*``                   0.360 ns in   coefficient register of the top, the
                                           broadcast to four tiles of a carrier;
                                           leaves 0.413 ns for the compare and the
                                           gate enable inside the tile
``en``                       0.405 ns in   west-edge copy register to column 3, about
                                           360 um; leaves 0.368 ns for the fanout to
                                           the clock-gate enables inside the tile
``eq_sym``, ``grad_*``,      0.360 ns out  spine wire to the top's input registers
``pe_term``
every port in ``shift``      2.0 ns        shift at 5.0 ns
============================ ============ =========================================

The budgets were set at a period of 0.889 ns as 0.400 ns for the row ports
and 0.450 ns for ``en``. They keep that share of the period at 0.800 ns, 45%
and 50.6%, as the chip's budgets at the macro's ports keep theirs (65% of the
``clk`` period for carrier recovery, 45% for the demapper and 45% of the
``aclk`` period for AXI4-Lite). The 0.368 ns left for the fanout of ``en`` is
the period less the budget and the 27 ps of setup uncertainty. Flat timing of
the assembled macro at 0.800 ns reads 179.6 ps of setup slack on the paths
from the top into the tiles and 308.9 ps on those from the tiles to the top
(run r21), so the split leaves room on both sides.

The gate enables inside the tile are checked against each gate's own clock
arrival, which lies ahead of its flops', so the tile's timing already holds
the clock delay below a gate (row S5 of the design review).

The top's timing views of the tile carry each coefficient pin's setup, but an
arrival budget at a block pin can't be written as a path exception, because a
path delay to the pin counts its setup too. The top's layout therefore holds
every coefficient pin to the earlier of its own requirement and the 0.360 ns
budget in each setup repair, and flat timing of the assembled macro reports
the latest coefficient pin of each tile against the budget beside the slack of
the paths through them (row M1 of the design review).

Clock tree
~~~~~~~~~~

The ``clk`` pin sits at the centre of the south edge. Its trunk runs north
through the centre channel to the spine and branches along the spine to each
tile's clock pin and to the top's register groups. Each tile pin is reached
earlier by the tile's own insertion delay, so that tile flops and top flops are
clocked together. The SRAM clock pins hang on the register tree. The ``aclk``
tree is small, sits at the centre of the spine and is given the insertion delay
of the ``clk`` tree on estimated wires. Once routed, the ``aclk`` registers are
clocked up to about 40 ps after the ``clk`` registers at SS and less at FF, and
the crossings are timed with that offset. The chip holds the
skew between the two clock pins to 30 ps (integration notes, "Clocks"), and
the top's constraints add that to the uncertainty of every crossing.

Every clock pin of both levels is held to a slew of 60 ps at every corner, and
both levels' trees are built to meet it at SS. Sharp clock edges keep the
registers' clock-to-output and hold times near their characterized values and
keep the skew between corners small.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The tile uses M1 and M2 rails and M5 and M6 straps, and its supply pins are
its M6 straps. The top adds M7 straps over the whole die, joined to every
tile's M6 straps, and M8 and M9 above, with its supply pins on M9. The SRAMs'
M4 supply pins are reached by M5 straps in a macro grid. Static IR drop is
held to 1.5% per rail in each level, so that the two add up to at most 3%.

Power and drop are computed from the sustained workload, the testbench run
``test=workload``, whose activity the sign-off power check takes from a
simulation of the final netlist in the ``func`` mode. The power is taken at TT
(0.70 V, 25 C) with the extracted wires, and the static drop of each rail at
that power, with the supply held at every point of the level's own supply
pins (M9 at the top, M6 in the tile). Each tile copy counts at the power that
the tile's own run gives under the same workload. The SRAMs have only a
typical view, so each counts at its Liberty power under the workload with the
estimated 2 mW per SRAM added, and every power and drop figure is an estimate
to that extent. The simulation has no cell delays, so glitch power is not
counted. The figures of the last sign-off run are listed in the integration
notes ("Power").

The flow's own drop step (``make ir-top``) computes power and drop in the same
way, at TT and with the extracted wires, so a change to the grid can be judged
before sign-off. The top's cells take their activity from a simulation of the
``test=workload`` run on the final netlists, with the tile's netlist in every
tile and the SRAMs' models (``make activity-top``). The run must pass, its
window opens where the sustained traffic starts after the reset, and the step
stops if the activity covers less than 95% of the top's pins. Each tile counts
at the power of the tile's own sign-off run, and each SRAM at its Liberty
power under the workload plus the estimated 2 mW, so the SRAMs' share is an
estimate here as well. The step feeds the supply at points 5.4 um apart along
the M9 pins, so its figures can differ a little from sign-off's, and the
documents quote only sign-off's.
