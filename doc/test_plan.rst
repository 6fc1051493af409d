Dorking-VNLE test plan
======================

The top-level testbench (tb/vnle_tb.sv) places ``vnle_top`` as ``dut`` and
replays one case per run (``+test=NAME``, with ``+seed=N`` choosing the
case ``NAME_N``), or two cases one after the other (``+then=NAME``, see
"PHASE_OFF"). A case is written by model/gen_cases.py from the reference
model into tests/cases/NAME/: the inputs of every ``clk`` cycle, the
AXI4-Lite requests with the cycle on which each is raised, and the outputs and
responses that the model gives. The AXI4-Lite master raises each request just
after an ``aclk`` edge and holds it until its handshake. ``s_axil_bready``
and ``s_axil_rready`` are high unless the case holds them low in chosen
cycles, and they change only just after ``aclk`` edges. A request that the
case marks as withdrawn is raised only while ``s_axil_aresetn`` is high. If
``s_axil_aresetn`` falls before its handshake, the master drives its valids
low in that cycle, as AXI4-Lite requires of a master in reset, and abandons
it. Other requests are kept through a slave reset. A response whose handshake
is done is dropped in the first cycle from its handshake in which
``s_axil_aresetn`` is low, and the master takes the channel back in that
cycle (model/README.rst).

Checks
------

Every run makes these checks from the first core reset on. A run passes when
none fails and at least one equalized word was compared.

========================= =====================================================
Check                     Rule
========================= =====================================================
Data path                 ``dm_valid`` and ``cr_phase_valid`` equal the model's
                          in every cycle, and ``dm_sym_a``, ``dm_sym_b``,
                          ``cr_phase_err_a`` and ``cr_phase_err_b`` wherever
                          their valid is high. The phase errors are also
                          compared for a word that PHASE_OFF holds back.
PHASE_OFF                 The bench keeps its own copy of PHASE_OFF from the
                          ports. A write at 0x00 with ``s_axil_wstrb[0]`` set
                          lands data bit 1 at ``H+2``, and the core reset
                          clears it. In every cycle ``cr_phase_valid`` must be
                          1 exactly when a marked word reaches cycle 16 with
                          PHASE_OFF at 0 before that edge, whatever the case
                          gives.
CONTROL and INFO          A read of CONTROL (0x00 or 0x80) returns PHASE_OFF
                          in bit 1 as it was at ``H+1``. A read of INFO (0x08
                          or 0x88) that answers OKAY returns 0x58 (REVISION 5,
                          K = 8), and the case must expect 0x58 as well. The
                          bench holds INFO to a constant of its own, so that
                          REVISION changed in the RTL and in the model
                          together still fails.
Core reset                ``dm_valid`` and ``cr_phase_valid`` are 0 in every
                          cycle in which ``core_rst`` is 1, with ``core_rst``
                          rebuilt from the ports as the specification gives it
                          (section "Resets").
Stall                     At an edge without ``en`` no valid rises and
                          ``dm_sym_*`` and ``cr_phase_err_*`` hold.
Latency                   After each core reset, the first word out leaves 14
                          enabled cycles after the first word captured.
Handshakes                Each request is raised on its cycle in the case, and
                          its handshake falls on the edge that the model gives,
                          never while the core or the slave is in reset.
                          ``s_axil_awready`` equals ``s_axil_wready``. No ready
                          is high without a request, except after a withdrawal
                          (below), and none is high while the slave's reset
                          register is, from the second ``aclk`` edge after
                          ``s_axil_aresetn`` falls to the fourth after it
                          rises.
Responses                 ``s_axil_bvalid`` is high from the handshake edge
                          ``H`` and ``s_axil_rvalid`` from ``H+4``, with the
                          model's response code and read data, up to the first
                          ``aclk`` edge before which the master's ready is high
                          (``H+2`` and ``H+6`` when the ready stays high). A
                          response is dropped in the first cycle from its
                          handshake in which ``s_axil_aresetn`` is low, and its
                          valid stays low from that cycle on. Each response
                          must end as the model gives.
Valids in slave reset     ``s_axil_bvalid`` and ``s_axil_rvalid`` are exactly 0
                          in every cycle in which ``s_axil_aresetn`` is low,
                          from the cycle whose inputs drive it low and from the
                          first cycle of the run. An unknown value fails. AXI4
                          asks this of a slave in reset (AMBA AXI and ACE
                          Protocol Specification, ARM IHI 0022, section A3.1.2
                          "Reset").
Waiting responses         In a cycle in which ``s_axil_aresetn`` is high, a
                          valid that was high in the cycle before stays high
                          with the same response code and read data, unless an
                          ``aclk`` edge with the master's ready high lies
                          between.
Withdrawn requests        The model gives a withdrawn request no handshake.
                          Until the slave's reset register rises, the ready of
                          that channel is high exactly when the slave saw the
                          request at an ``aclk`` edge out of its reset and
                          ``core_busy`` is low, since only a handshake or the
                          slave reset lowers the ready register. The testbench
                          rebuilds ``core_busy`` from ``rst_n``. A withdrawn
                          write does not land, which a read after the reset
                          shows.
Tile outputs after reset  On the testbench's own tile ``u_tile_alone``,
                          ``grad_err`` and ``grad_sign`` are zero from edge R+1
                          until the first enabled edge after F, and ``eq_sym``
                          and ``pe_term`` hold at every edge without ``en``
                          (interface description, section "Tile outputs after
                          reset").
========================= =====================================================

The testbench may not reach inside the design, so the tile's outputs are
checked on ``u_tile_alone`` and not on the eight tiles in ``dut``, whose
gradient outputs no top-level port shows. Its inputs are random, and its
``rst`` and ``en`` follow the core's in every run. The gate-level runs replace
``u_tile_alone`` with the tile's netlist as well.

Responses held by the master
----------------------------

In ``registers`` the master holds its readies low so that responses wait for
the numbers of ``aclk`` cycles below, beyond the first cycle of the valid. The
generator confirms that each response ends at that edge.

========= ================ ========================================================
Channel   Waits            Accesses
========= ================ ========================================================
write     1, 2, 3, 10      OKAY, the longest while two reads pass with their
                           ready high
write     5, 8             SLVERR (unaligned and unmapped address)
write     0                ready low before the handshake only
read      1, 2, 3          OKAY
read      5, 8             SLVERR (unmapped and unaligned address)
read      6                a write to the same register lands at ``H+6``, while
                           the read shows the value before it
read      0                ready low, high and low again before the valid rises
========= ================ ========================================================

Responses in slave reset
------------------------

The slave shows no response valid while ``s_axil_aresetn`` is low. The port
gates ``s_axil_bvalid`` and ``s_axil_rvalid`` without a register, while the
slave's own registers take the reset at the third ``aclk`` edge after the
fall. A ready raised before the fall can therefore still complete a
handshake at the first or the second ``aclk`` edge after it, when the master
keeps its valids up, and that response is never shown.

``reset_response`` holds the cases below, with ``s_axil_aresetn`` alone, in
traffic and on parts of the frozen carrier B. It runs after ``reset_axi`` in
one simulation (``+test=reset_axi +then=reset_response``), because the
sign-off command allows twelve bench runs. It reads no INFO, so that on
release 3.2's RTL it fails on the valids alone. ``H`` is the handshake edge
of the request named first.

====== ============ ====== =====================================================
Reset  Fall         Cycles Responses
====== ============ ====== =====================================================
1 to 3 ``H+1`` to   8      A read whose ``s_axil_rvalid`` would rise 3 to 1
       ``H+3``             cycles after the fall, and a write whose
                           ``s_axil_bready`` is low, refused at 0, 1 and 1
                           edges. Both are dropped, and the write lands.
4      ``H+8``,     8      A read refused at 2 edges, dropped with the value
       even                that it showed. A write raised 2 cycles before the
                           fall is accepted at the first ``aclk`` edge after it
                           and dropped, and the next write, raised in that
                           cycle, is accepted at the sixth ``aclk`` edge after
                           the release. Both writes land.
5      ``H+7``,     12     A write refused at 3 edges. A read raised a cycle
       odd                 before the fall is accepted at the second ``aclk``
                           edge after it and dropped, and the next read is
                           accepted at the sixth ``aclk`` edge after the release
                           and returns the write's value.
6      ``H+6``,     8      A read, and a write accepted 4 cycles after it, are
       even                both taken at the edge that starts the cycle of the
                           fall.
====== ============ ====== =====================================================

The generator stops with an error unless each request ends as the table
gives, and unless the model shows both valids low in every cycle of every
run in which ``s_axil_aresetn`` is low.

The bench was run with the simulator from the checkout's root on a copy of
release 3.2's RTL (``git show 5895cd2:rtl/FILE`` for each file) and on
release 3.3's RTL, with the bench and vectors of release 3.3 and
``+period_ns=0.8``.

=========================================== ================== ==================
Run                                         Release 3.2's RTL  Release 3.3's RTL
=========================================== ================== ==================
``+test=reset_response``                    fails              passes
``+test=reset_axi``                         fails              passes
``+test=reset_axi +then=reset_response``    fails              passes
=========================================== ================== ==================

Every failure on release 3.2's RTL is a response valid in a cycle with
``s_axil_aresetn`` low. The simulator starts registers unknown, so the valids
are unknown from cycle 0 until the slave's registers are cleared at the third
``aclk`` edge of the first reset. Some lines of ``+test=reset_response``,
which stops after 20 failures::

   ERROR cycle 0 s_axil_bvalid x s_axil_rvalid x while s_axil_aresetn is low
   ERROR cycle 5 s_axil_bvalid x s_axil_rvalid x while s_axil_aresetn is low
   ERROR cycle 399 s_axil_bvalid 1 s_axil_rvalid 0 while s_axil_aresetn is low
   MISMATCH cycle 399 s_axil_bvalid (write -1) expected 0 actual 1
   ERROR cycle 402 s_axil_bvalid 1 s_axil_rvalid 1 while s_axil_aresetn is low
   MISMATCH cycle 402 s_axil_rvalid (read -1) expected 0 actual 1
   ERROR cycle 496 s_axil_bvalid 1 s_axil_rvalid 0 while s_axil_aresetn is low
   BENCH FAIL

In cycle 399 the write refused by ``s_axil_bready`` still shows its valid,
and from cycle 402 the read's ``s_axil_rvalid`` rises in the reset.
``+test=reset_axi`` fails first on the write in flight (cycles 2178 and 2179)
and then on the writes accepted after the fall, from cycle 3356.

Saturation status
-----------------

The ``STATUS`` checks are made in the ordinary runs, as the table below gives.
The generator puts the parts that a case needs onto a limit with writes that
land in a stall, choosing for each a part whose next update pushes past that
limit. It stops with an error unless a count in the model's statistics shows
each case in its run and every read of ``STATUS`` returns the value the case
was built for.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Case
     - Run
     - What is checked
   * - Register access
     - ``registers``
     - ``0x0C`` and ``0x8C`` answer OKAY to reads and writes, and bits 31:2
       read as 0. With both bits set on A and ``SAT2`` alone on B, writing 1
       to one bit clears it and leaves the other. Writes of 0, of bits 31:2
       alone and with ``s_axil_wstrb[0]`` low answer OKAY and change nothing,
       and a write to one carrier leaves the other.
   * - Addresses beside ``STATUS``
     - ``registers``
     - ``0x0D`` to ``0x0F`` and ``0x8D`` to ``0x8F`` still answer SLVERR, and
       so does a write to INFO. Written with all ones while the bits are set,
       none of them changes a bit.
   * - One kernel alone
     - ``saturation``
     - With the step of the other kernel at 15, so that its deltas are zero,
       two ``c_k`` parts of each carrier are clamped, one at each limit, and
       only ``SAT2`` is set. Then two parts of ``d_0`` and ``d_1`` are
       clamped and only ``SAT3`` is set.
   * - An update landing on a limit
     - ``saturation``
     - An update whose sum is exactly -524288 or 524287 sets nothing, on both
       kernels of both carriers.
   * - A preload at a clamped update
     - ``saturation``
     - A preload landing at the edge of its part's clamped update sets
       nothing when it is the only clamp. Beside a clamped ``c_k`` part of
       the same carrier ``SAT2`` is set, and beside a clamped ``D0_RE`` only
       ``SAT3`` is set.
   * - A frozen carrier
     - ``saturation``
     - A frozen with a ``c_k`` part and a ``d_j`` part pushed past their
       limits sets nothing, while B, clamped at the same edge, sets ``SAT2``.
   * - Set and clear
     - ``adapt``
     - A clamp sets ``SAT2``, and a clear returns it to 0. A read whose
       handshake is 2 edges before the set returns the bits as before, and
       the next read shows the set.
   * - A clear meeting a set
     - ``adapt``
     - A clear of ``SAT2``, already set, that lands at the edge of a clamped
       update of a ``c_k`` part leaves the bit at 1.
   * - A clamp held through a stall
     - ``stalls``
     - A ``c_k`` part of A and a ``d_j`` part of B are clamped at the last
       enabled edge before a stall of 40 cycles, and their accumulators and
       deltas hold the clamp through it. Clears written in the stall land,
       reads in the stall return 0, and the first enabled edge after it sets
       both bits again.
   * - Unmarked words
     - ``first_word``
     - After a core reset with traffic up to it, every part of both carriers
       is put on a limit and adapts. The 16 unmarked words that reach the
       accumulators set nothing, and neither does the stall of 40 cycles that
       holds the first marked word before its update.
   * - Core reset
     - ``reset_core``, ``reset_both``
     - ``rst_n`` clears both bits of both carriers, also with
       ``s_axil_aresetn`` at the same time (``reset_both``). In
       ``reset_core``, a read and a clear of A are accepted with their
       handshakes 1, 2 and 3 ``clk`` edges after ``rst_n`` falls, and the
       read returns 3 for 1 and 2 and 0 at the edge at which ``core_rst``
       rises.
   * - Slave reset
     - ``reset_axi``
     - A read and a clear of A have their handshakes at the first and the
       second ``aclk`` edge after ``s_axil_aresetn`` falls, which falls in an
       odd and in an even cycle. The reads are dropped, each clear lands, and
       the reset keeps the other bit of A and both bits of B.
   * - Four-state reset
     - ``make xprop``
     - The four-state reset simulation reads ``STATUS`` of both carriers
       after both resets and after ``rst_n`` alone, and fails when the data
       is unknown or not 0.

Resets
------

The two resets are ``rst_n`` (core, ``clk``) and ``s_axil_aresetn``
(AXI4-Lite, ``aclk``). Their minimum lengths are 8 ``clk`` cycles and 4
``aclk`` cycles (8 ``clk`` cycles). Below, ``r`` is the first cycle in which
the reset is high again, and ``H`` is the edge at which a handshake completes
when no reset meets it, 4 cycles after its request is raised. In every case
the reset falls in even and in odd cycles, so both ``aclk`` phases are met.

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 54

   * - Case
     - Reset
     - Runs
     - What is checked
   * - Alone
     - ``rst_n``
     - ``reset_core``
     - Four resets, at random and at constant intensity and with ``cr_valid``
       low throughout. The outputs and register reads follow the model, which
       returns step sizes, freeze bits and coefficients to their reset values.
   * - Alone
     - ``s_axil_aresetn``
     - ``reset_axi``
     - Three resets, then one at each cycle offset of a transfer (below). The
       core keeps its step sizes, freeze bits and coefficients, which read back
       as the model gives.
   * - In mid-traffic
     - ``rst_n``
     - ``reset_core``, ``reset_both``, ``first_word``
     - ``cr_valid`` high through the reset (in all its cycles, or in all but
       the second), with a read and a write raised during it. In
       ``first_word``, traffic up to the reset.
   * - In mid-traffic
     - ``s_axil_aresetn``
     - ``reset_axi``
     - ``cr_valid`` high through each reset, reads raised during it and a write
       in flight. The data path follows the model throughout.
   * - A word in the first cycle after the reset
     - ``rst_n``
     - ``reset_core``, ``reset_both``, ``random_start``
     - ``cr_valid`` high in cycle ``r+4``, whose word is the first taken (at
       the edge at which ``core_rst`` falls), and in ``reset_core`` and
       ``reset_both`` also in cycles ``r`` to ``r+3``, whose words the core
       ignores. A word taken a cycle early or late fails the data path and
       latency checks.
   * - A word in the first cycle after the reset
     - ``s_axil_aresetn``
     - ``reset_axi``
     - ``cr_valid`` high in every cycle before and after the release.
   * - A request in the first ``aclk`` cycle after the reset
     - ``rst_n``
     - ``reset_core``, ``random_start``
     - A write (and in ``random_start`` a read) raised in the first ``aclk``
       cycle from ``r``, with its handshake at the first ``aclk`` edge at or
       after ``r+8``.
   * - A request in the first ``aclk`` cycle after the reset
     - ``s_axil_aresetn``
     - ``reset_axi``, ``random_start``
     - A write, or a write and a read, raised in the first ``aclk`` cycle from
       ``r``, with the handshake at the sixth ``aclk`` edge after the release.
   * - Minimum length alone
     - ``rst_n``
     - ``reset_core``, ``reset_both``, ``first_word``, ``random_start``
     - Every reset after the first is 8 cycles long. The first reset of
       ``reset_core``, ``reset_both`` and ``first_word`` is 12 cycles long, and
       that of ``random_start`` 8.
   * - Minimum length alone
     - ``s_axil_aresetn``
     - ``reset_axi``, ``random_start``
     - Every reset after the first is 8 ``clk`` cycles long.
   * - Both at minimum length
     - both
     - ``reset_both``, ``random_start``
     - ``reset_both``: both fall and rise in the same cycle, mid-traffic, with
       a write raised in the first ``aclk`` cycle after them and accepted at the
       sixth ``aclk`` edge. ``random_start``: both at cycle 0 from the
       simulator's start state, and once mid-run with ``s_axil_aresetn``
       falling a random 0 to 3 cycles after ``rst_n`` (1 and 3 in the two
       seeds).
   * - From a random start state
     - each alone and both
     - ``test=random_start,seed=1``, ``test=random_start,seed=2``
     - Random preloads, step sizes and freeze bits, adaptation, random
       ``cr_valid`` rates, and a write and a read raised shortly before the
       reset. Then ``rst_n`` alone, ``s_axil_aresetn`` alone and both, each at
       its minimum length at a random cycle, in a random order. Every output is
       compared with the model before and after each reset.
   * - In each cycle of a transfer between the clocks
     - ``rst_n``
     - ``reset_both``
     - ``rst_n`` falls in each cycle from ``H-5`` to ``H+2`` of a write and of
       a read. The handshake is at ``H`` when it falls in ``H-3`` or later and
       otherwise at the first ``aclk`` edge at or after ``r+8``. The read
       returns the reset value when ``rst_n`` falls in ``H-3`` or earlier and
       the value before the reset when it falls later. The write is cleared by
       the reset when ``rst_n`` falls in ``H-3`` or later and lands after the
       reset when it falls earlier, as a read after the reset shows.
   * - In each cycle of a transfer between the clocks
     - ``s_axil_aresetn``
     - ``reset_axi``
     - ``s_axil_aresetn`` falls in each cycle from ``H-6`` to ``H+2`` of a
       write and of a read, to a frozen coefficient. The handshake is at ``H``
       when it falls in ``H-4`` or later and otherwise at the sixth ``aclk``
       edge after the release. The response is dropped when it falls in
       ``H-4`` to ``H+1`` of the write and in ``H-4`` to ``H+2`` of the read,
       and the write response falling in ``H+2`` is taken at that edge. The
       write lands in every case, as a read after the reset shows.
   * - A response waiting for its ready
     - ``s_axil_aresetn``
     - ``reset_axi``
     - The master holds ``s_axil_bready`` or ``s_axil_rready`` low from the
       request until 4 cycles after the release, and ``s_axil_aresetn`` falls
       in each cycle from ``H-4`` to ``H+3`` of a write and from ``H-1`` to
       ``H+3`` of a read, to a frozen part. Each request is accepted at ``H``
       and each write lands. Every response is dropped in the cycle of the
       fall, the write's after 1 refused edge when it falls in ``H+2`` or
       ``H+3``, and the read's before ``s_axil_rvalid`` rises.
   * - Responses as the reset falls
     - ``s_axil_aresetn``
     - ``reset_response``
     - Six resets, five of them 8 cycles long and one 12, see "Responses in
       slave reset".
   * - A request withdrawn by the master
     - ``s_axil_aresetn``
     - ``reset_axi``
     - A marked write and a marked read are due at ``H-4``, and
       ``s_axil_aresetn`` falls in each cycle from ``H-4`` to ``H-1``. Falling
       in ``H-4``, the master holds the request back until the release, and it
       is accepted at the sixth ``aclk`` edge after it. Falling in ``H-3`` to
       ``H-1``, the request is withdrawn. In ``H-3`` its ready never rises,
       and in ``H-2`` and ``H-1`` the ready is high from ``H-2`` until the
       slave reset masks it at ``H+2``. The write does not land.
   * - A request withdrawn by the master
     - both
     - ``reset_both``
     - A marked write and a marked read, raised just after the first ``aclk``
       edge 2 cycles or more after ``rst_n`` falls (in an even and in an odd
       cycle), wait on ``core_busy`` and are withdrawn when ``s_axil_aresetn``
       falls 4 cycles after ``rst_n``. Both resets last 8 cycles. The readies
       stay low, and the register reads its reset value afterwards.

The generator stops with an error when a case lacks what it was built for,
such as a handshake edge, a dropped or withdrawn request, the edge at
which a response ends or a read-back value other than those above. No run of
the table fails on the RTL.

PHASE_OFF
---------

PHASE_OFF has two cases of its own, ``phase_off`` and ``phase_reset``. The
sign-off command runs at most twelve bench runs, which the other cases
already use, so each follows an existing case in the same simulation. The
second case starts on an even cycle, so that ``aclk`` keeps its phase, and
opens with both resets. Its cycles and operations are numbered on from those
of the first case.

In the second case the master also moves ``s_axil_araddr`` after each read's
handshake, to an address of the other response code (0x10 after a read that
answers OKAY, 0x04 after one that answers SLVERR). AXI4-Lite allows it, and
the response must still follow the address taken at the handshake. The first
case drives the AXI4-Lite ports as in every other run, so the workload's
activity is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Case
   * - ``+test=latency +then=phase_off``
     - PHASE_OFF set and cleared in full traffic. A read of CONTROL at 0x00
       or 0x80 with its handshake at the write's returns the old value, and
       one ``aclk`` edge later the new one. The word whose valid is
       registered at the landing edge ``H+2`` follows the old value, and the
       word at ``H+3`` the new one. Set for a whole workload, with the
       coefficients read meanwhile, it holds back every phase word. Writes
       land in a stall of 40 cycles, in its middle and at its last edge, and
       PHASE_OFF is toggled under random stalls. 0x3 written at 0x00, then
       0x1 and 0x0 at 0x80, keep it set, and writes to ``STEP``, ``STATUS``,
       ``C_IM`` and ``D1_RE`` of A leave it. Writes with strobe 0 low change
       neither bit. FREEZE A and PHASE_OFF are written in all four
       combinations, and each acts alone. INFO of both carriers is read.
   * - ``+test=first_word +then=phase_reset``
     - ``rst_n`` alone clears PHASE_OFF in traffic and with ``cr_valid`` low,
       and so do both resets. The first word after each such reset shows
       its valid. ``s_axil_aresetn`` alone leaves PHASE_OFF set, and a clear
       accepted as ``s_axil_aresetn`` falls lands. ``rst_n`` falls 1 to 4
       edges before the handshake of a set: at 1 to 3 the set is accepted and
       the reset clears it, at 4 the write waits for the reset to end and
       then lands.

The generator stops with an error unless each write lands on the edge the
case was built for, with phase words on both sides of the landing, and each
combination and reset above shows in the model's outputs.

Faults of the RTL
-----------------

The bench was run by hand once on faulty RTL (run r36). On release 2.1's RTL
(commit ``12c47f1``), which has no PHASE_OFF and reads INFO 0x08, five runs
fail:

===================================== =======================================
Run                                   Fails on
===================================== =======================================
``test=registers``                    INFO
``test=random_start,seed=1``          INFO
``test=random_start,seed=2``          INFO
``test=latency,then=phase_off``       INFO and ``cr_phase_valid``
``test=first_word,then=phase_reset``  ``cr_phase_valid``
===================================== =======================================

With REVISION set to 1 in the folded RTL (INFO 0x18, as in release 2.2), the
four runs that read INFO fail and ``test=first_word,then=phase_reset``,
which reads none, passes. With REVISION 1 in the RTL and in the model, and
the cases written again from that model, the same four runs still fail,
because INFO differs from the bench's own constant. In release 2.2 the
PHASE_OFF checks, which the bench keeps unchanged, failed the two PHASE_OFF
runs when built with each cycle count of the table in the interface
description moved by one. Release 3.2's RTL, whose response valids stay high
in a slave reset, fails ``reset_axi`` and ``reset_response`` on the check of
the valids in slave reset (see "Responses in slave reset").

Four-state reset
----------------

``make xprop`` simulates the whole RTL (tests/xprop/vnle_xprop_tb.sv) from
an unknown start through both resets at their minimum lengths, and then
through ``rst_n`` alone in mid-traffic, with random stalls and register
accesses after each. From the end of the first reset it fails when a
valid, a ready or a response code is unknown in any cycle, when a data
output is unknown while its valid is high, and when a read of ``STATUS`` or
``CONTROL`` after a reset is unknown or differs from the reset value.

It also checks the ten clock gates of the coefficient registers in every
tile (``coefficient[k].u_gate``). The third-order delayed copy
(``u_third_order.coefficients_delayed``) stays on the regressor gate and
loads at every enabled edge, as in release 3.0, so it has no enable of its
own. The enable at the gate cell's ``ENA`` pin must be known at every
enabled edge from the second after each core reset. The top's broadcast
registers have no reset, so the first enabled edge may compare and load
unknown coefficients. At the second the tile's registers can still be
unknown, and only the forced load keeps the enables known. The simulation
fails unless all eight tiles were checked after both core resets. On the
RTL of run r42 it checked 80 enables at 5,848 enabled tile edges (731 in
each tile) and passed. On release 3.3's RTL it passes, with the same
80 enables at 5,848 edges, in 899 cycles with 13 writes and 9 reads answered.

``make checks-negative`` runs the check on a copy of the RTL whose forced
load covers the first enabled edge alone (``coefficient_force`` taken from
``coefficient_edges[0]``). It must fail there, and does. Each of the 80
enables is unknown once, at the second enabled edge after the first core
reset, the first of them in ``u_tile_a0`` (``coefficient[0].u_gate``) in
cycle 47 after the reset. After ``rst_n`` alone the broadcast registers are
already known, and no enable is unknown.

Input stage of release 3.2
--------------------------

From release 3.2 the port registers of ``vnle_input_stage`` load at every
``clk`` edge, stalls included, and only the word that ``en_top`` lets into
the cycle-1 registers may reach an output. Besides the cases, the unit is
held to release 3.1's RTL edge for edge. ``make compare-input-stage`` runs
it beside 3.1's unit from unknown and from equal random starts, and ``make
prove-input-stage`` proves by induction that every output equals 3.1's at
every edge from an equal start, both with ``scan_en`` at 0. Faults planted
in a copy of the unit fail both (checks/README.rst, "Input stage against
release 3.1").

Vectors of earlier releases
---------------------------

When REVISION changes, the cases are written again from the model and
compared with those of earlier releases by checks/case_diff.py, which goes
through both folders run by run and file by file. Each run is of one of the
kinds below, and the runs of the last three kinds are named on its command
line.

========== ==================== ==============================================
Kind       Option               Allowed difference
========== ==================== ==============================================
equal      (none)               none
INFO       ``--info-runs``      the expected data of INFO reads, from the old
                                release's value to the new one, and the run
                                must hold INFO reads
changed    ``--changed``        any line, and the run must differ. Every INFO
                                read carries its own set's value.
added      ``--added``          the run is in the new set alone, and its INFO
                                reads carry the new value
========== ==================== ==============================================

It fails on any other difference, when a file is missing or line counts
differ outside a changed run, and when a run is in one folder only without
being named as added. In release 3.3 the five runs with a slave reset are
changed, because a response open when ``s_axil_aresetn`` falls is now
dropped and the status code of a withdrawn request moves from 3 to 2, and
``reset_response`` is added (checks/rules.mk, ``CASE_DIFF_INFO_RUNS``,
``CASE_DIFF_CHANGED`` and ``CASE_DIFF_ADDED``).

``make case-diff-3.0``, ``make case-diff-3.1`` and ``make case-diff-3.2``
take the cases of release 3.0, 3.1 or 3.2 from commit ``276a5f6``,
``1d10ccf`` or ``5895cd2`` with ``git archive`` into
``build/checks/case-diff-RELEASE`` and compare tests/cases with them, with
INFO moving from 0x28, 0x38 or 0x48 to 0x58. They fail when git or the
commit is missing, so they need a checkout with the history. All three pass,
and each finds the same lines. Of 144,210 lines, 3,165 differ, 3,111 of them
in the added run:

============== ======= ============= ============================================
Run            Kind    Lines changed What changes in ``axi_expect.hex``
============== ======= ============= ============================================
phase_off      INFO    2             2 INFO reads
registers      INFO    5             5 INFO reads
phase_reset    changed 1             the clear accepted as ``s_axil_aresetn``
                                     falls, dropped
random_start_1 changed 6             3 INFO reads, a write and two reads dropped
random_start_2 changed 6             3 INFO reads, a write and two reads dropped
reset_axi      changed 32            26 responses dropped, 6 withdrawn requests
reset_both     changed 2             2 withdrawn requests
reset_response added   3,111         the whole run
============== ======= ============= ============================================

The seven other runs (workload, stalls, adapt, latency, saturation,
reset_core, first_word) are equal to each release's. ``make case-diff-3.2``
was seen to fail on nine bad inputs: copies of tests/cases with a stimulus
line of ``workload`` changed, a line of ``registers`` outside an INFO read
changed, an INFO read of ``registers`` left at 0x48, an INFO read of
``random_start_1`` left at 0x48, ``reset_response`` taken away, ``reset_axi``
put back to release 3.2's, a run added under another name and a line cut
from ``reset_core``, and the commit replaced with one that is not in the
checkout.

Release 3.0's cases were compared with those that release 2.2's bench read,
written by ``make eco-source`` in a tree of commit ``61ce59d`` (run r36).
Only the expected data of 13 INFO reads differed, 0x08 to 0x28 in
``registers`` and both ``random_start`` runs and 0x18 to 0x28 in
``phase_off``. The script now takes the runs with INFO reads by name:

.. code-block:: sh

   python3 checks/case_diff.py --old OLD --new tests/cases \
       --old-info 0x08 phase_off=0x18 phase_reset=0x18 --new-info 0x28 \
       --info-runs phase_off registers random_start_1 random_start_2

Sign-off figures
----------------

The function checks of the sign-off command were run on the folded sources
of release 3.0 with four threads (run r36) and on the sources with REVISION
3 (run r41). Run r42 made them again on the tile's power changes, with the
coefficient registers clocked for each term and the second-order products
added in pairs before the cycle-8 register, and made the draws of seeds 2
and 3 at both levels.

.. code-block:: sh

   signoff run signoff/vnle_top.toml --only lock,design,bench,coverage,mutants -j 4
   signoff run signoff/vnle_tile.toml --only lock,design,bench,coverage,mutants -j 4
   signoff run signoff/vnle_top.toml --only mutants --seed 2 -j 4
   signoff run signoff/vnle_top.toml --only mutants --seed 3 -j 4
   signoff run signoff/vnle_tile.toml --only mutants --seed 2 -j 4
   signoff run signoff/vnle_tile.toml --only mutants --seed 3 -j 4

==================== ============================= ==========================
Check                ``vnle_top``                  ``vnle_tile``
==================== ============================= ==========================
bench                12 runs pass (16 items)       12 runs pass (15 items)
coverage, lines      382 of 382                    136 of 136
coverage, branches   140 of 140                    21 of 21
mutants, all         30 of 30                      30 of 30
mutants, control     20 of 20                      19 of 20
mutants, seed 2      30 of 30, 20 of 20            29 of 30, 19 of 20
mutants, seed 3      29 of 30, 20 of 20            30 of 30, 19 of 20
==================== ============================= ==========================

The tile's changes add 4 lines and 3 branches at each level (378 lines and
137 branches at the top and 132 and 18 in the tile in run r41). The top's
survivor of seed 3 is the 32x46 SRAM's write clock inverted at its pin, as
before. The tile has four survivors, one in each control draw and one in
the draw of all with seed 2. All four lie in the new load logic and are
described under "Limits of the plan". The tile's control draws take nearly
all their mutants from that logic (32 of 34 in the first draw, 30 of 32
with seed 2 and 30 of 31 with seed 3). Those of the forced loads and of
``coefficient_edges``, and those that make a term load at every enabled
edge, are proved equivalent by the sign-off (14, 12 and 11 of them). In a
two-state simulation they only add or drop loads of the value that a
register already holds, and the forced loads matter for unknown values
alone, which the four-state reset simulation checks (see "Four-state
reset").

Release 3.3 reads INFO 0x58, and the bench expects 0x58 as well as the
vectors. Release 3.3's sign-off run r53 ran the bench, the gate-level runs,
coverage and the default draw of mutants at both levels, and the seed draws
ran on the same sources beside it:

.. code-block:: sh

   make signoff-clean CLEAN_COMMIT=fa60200
   signoff run signoff/vnle_top.toml --only mutants --seed 2 -j 4 --out build/c38/seed2-top
   signoff run signoff/vnle_top.toml --only mutants --seed 3 -j 4 --out build/c38/seed3-top
   signoff run signoff/vnle_tile.toml --only mutants --seed 2 -j 4 --out build/c38/seed2-tile
   signoff run signoff/vnle_tile.toml --only mutants --seed 3 -j 4 --out build/c38/seed3-tile

==================== ============================= ==========================
Check, run r53       ``vnle_top``                  ``vnle_tile``
==================== ============================= ==========================
bench                12 runs pass                  12 runs pass
gate-level runs      synthesis and final netlists  synthesis and final
                     pass                          netlists pass
coverage, lines      382 of 382                    136 of 136
coverage, branches   140 of 140                    21 of 21
mutants, all         30 of 30                      30 of 30
mutants, control     20 of 20                      19 of 20
mutants, seed 2      30 of 30, 20 of 20            29 of 30, 19 of 20
mutants, seed 3      29 of 30, 20 of 20            30 of 30, 19 of 20
==================== ============================= ==========================

The gate adds no line or branch. The top's draw of all catches the slave's
write valid stuck at 0 in its gate with ``s_axil_aresetn`` (mutant 24). The
survivors are those of releases 3.1 and 3.2: in the tile a coefficient
term's gate enable stuck at 1, which loads the term in a stall as well
(mutants 100, 97 and 117), and one bit of a term's compare stuck at 0
(mutant 5), all caught by ``make compare-tile``; at the top, with seed 3,
the 32x46 SRAM's write clock inverted at its pin (mutant 18).

In the top's bench, ``test=latency,then=phase_off`` lands 34 writes at 0x00
and holds back 6,057 phase words, ``test=first_word,then=phase_reset`` lands
19 and holds back 551, and their second cases move 117 read addresses after
the handshake (100 and 17). ``test=reset_axi,then=reset_response`` drops 45
responses (35 in ``reset_axi``) and moves 13 read addresses after the
handshake. The 13 INFO reads of the cases return 0x58. The tile's bench runs
the same runs, PHASE_OFF's among them (``+then=``), apart from
``reset_response``, which changes nothing in the tile.

Limits of the plan
------------------

* The RTL runs start every register at zero, so the random start state of
  ``random_start`` is made by traffic and register writes. Random register
  contents at the first reset come only from the gate-level runs of the
  sign-off, which start from random and all-ones states.
* The deltas of the unmarked words after a reset come from data left in the
  tiles, which the model does not keep. The model shows only that an
  unfrozen carrier holds parts on a limit while those words reach the
  accumulators. That they push past it in the RTL is seen from an RTL whose
  set terms leave out the marker, which fails ``first_word``.
* The extra draws of mutants (``--seed 2`` and ``--seed 3``) were first
  made on release 2.2's RTL, where each left one mutant in logic that 2.1
  already had. ``read_handshake`` stuck at 1 as the condition of the
  ``s_axil_rresp`` update (vnle_axil_slave.v) is caught by the moved read
  addresses of the second cases (see "PHASE_OFF"). On the folded RTL of
  run r36, seed 2 draws it again, and ``test=first_word,then=phase_reset``
  catches it.
* The 32x46 SRAM's write clock inverted at the macro pin (vnle_sram_32x46.v,
  ``u_line_short_a``) survives seed 3, on release 2.2's RTL, on the folded
  RTL of run r36 and on the RTL of run r42, and no zero-delay RTL run can
  show it. The write then happens at the falling edge after an enabled edge,
  half a cycle early, while the enable (``marker[1]``), the address
  (``write_pointer``) and the data (``next_intensities``) hold from that
  edge to the next, so the same word lands at the same address, and the read
  at the next edge is at the next address. After a core reset with ``en``
  low the mutant keeps a write that the design drops, but that word is read
  only while the line is filling, when its output is masked, and the 32
  writes after the reset overwrite it. In run r36 the mutant was applied by
  hand and every port and the line's masked output traced at each falling
  ``clk`` edge of the twelve runs. All twelve pass, and the 61,186 traced
  cycles equal those of the unchanged RTL. The line's raw read data differs
  in 40 cycles, all in the five runs with core resets (``reset_core``,
  ``reset_both``, ``first_word`` and both ``random_start`` runs), and none
  of them reaches the masked output. Applied by hand to the RTL of run r42,
  the mutant again passes all twelve runs, the ports of the top and of every
  tile equal those of the unchanged RTL in all 61,186 cycles, and the line's
  raw read data differs in the same 40 cycles of the same five runs. Only
  timing with real delays could show it.
* A coefficient register of the tile that also loads in a stall survives
  each of the tile's control draws. Mutant 100 of the first draw sets
  ``en`` to 1 in the enable of ``coefficient[0].u_gate``, mutant 117 of
  seed 3 does the same on ``coefficient[6].u_gate`` (the report names
  ``en`` after the net ``u_gain.u_delay_gate.enable``), and mutant 97 of
  seed 2 holds the whole enable of ``coefficient[6].u_gate`` at 1. The term
  then loads at edges without ``en`` as well, at each one where its input
  differs from it (100 and 117) or at every one (97), although a stall must
  hold every coefficient. Loading a value that the register already holds
  changes nothing, so mutants 97 and 117 give the same traces. Each mutant
  was applied by hand to the RTL of run r42 and the twelve runs traced at
  each falling ``clk`` edge. All twelve pass, and the ports of the top and
  of the eight tiles in ``dut`` equal those of the unchanged RTL in all
  61,186 cycles. The values inside those tiles differ in the cycles below,
  counted over the twelve runs.

  ============================= =========== ================
  Traced value                  Mutant 100  Mutants 97, 117
  ============================= =========== ================
  coefficient registers         49          100
  pair registers, cycle 8       48          38
  sums, cycle 9                 44          14
  totals, cycle 12              11          6
  9-bit values, cycle 13        0           0
  tile ports                    0           0
  ============================= =========== ================

  The rounding of the totals to the 9-bit values of cycle 13 hides every
  difference. The ports of ``u_tile_alone``, whose coefficients are random
  at every edge, differ in 1,995 and 2,026 cycles, but the bench compares no
  value of that tile, and its hold check looks at the output registers,
  which still hold. The same faults on other terms are caught. With the
  enable of ``coefficient[2].u_gate`` held at 1 (mutant 95 of the first
  draw) four runs fail (``test=latency,then=phase_off``,
  ``test=reset_axi`` and both ``random_start`` runs), and the draws also
  catch ``en`` set to 1 or the enable held at 1 on terms 1, 3 and 7.
* Bit 5 of the real part of the ``c_6`` input stuck at 0 in its compare
  (seed 2, mutant 5 of the draw of all, ``coefficient_inputs[125]``)
  survives as well. The term then misses a change in which its input differs
  from its register in that bit alone, from 0 to 1, and keeps the old value
  until another bit changes. The coefficients of the bench change mostly in
  steps of one, which move several low bits at once. Over the twelve runs
  the ten terms of the two carriers change 21,340 times, and only 39 of the
  200 compare inputs ever see a change confined to them from 0 to 1, among
  them the lowest bit of every part but not bit 5 of ``c_6``. With the
  mutant applied by hand to the RTL of run r42 the twelve runs pass, and
  every traced port and register equals that of the unchanged RTL, in
  ``u_tile_alone`` as well. Its random coefficients change a term 556,230
  times over the twelve runs, and only once in a single bit from 0 to 1, in
  another input. A preload that sets that bit alone would show it, and no
  case has one. The same fault on any of the other 160 compare inputs that
  never see such a change would go unseen as well.

The four survivors of the tile are gaps of the locked bench. The testbench
and the vectors were locked for release 3.2, so no case was added for
them. The comparison with 3.0's tile (``make compare-tile``)
does show them. It runs the tile beside 3.0's for nine runs of 200,000
edges, three from an unknown start and six from equal random starts, with
random stalls and random coefficient changes (the whole set, one term or one
bit), and compares every output and kept register of the two tiles at every
edge. On the RTL of run r42 all nine runs pass. With mutant 100, 97, 117 or
5 applied by hand, all nine fail.

The cases and both benches run at K = 8 alone, so an odd K is covered only
by the comparison with 3.0's tile. Release 3.1 left product K-1 out of the
cycle-9 sum at K = 5 and K = 7, which no case could show.
``make compare-tile-odd`` runs the nine runs at both values, and
``make compare-tile-odd-negative`` plants the dropped product again at
K = 7, where every run must catch it. ``make prove-tile-range`` proves the
tile equal to 3.0's at K = 4 to 7 by the same inductions as at K = 8,
and ``make prove-tile-odd-negative`` shows the planted product leaving the
proof at K = 7 undecided.
