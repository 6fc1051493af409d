Response valids in slave reset, two top layouts
===============================================

This run laid out the top of release 3.3 twice against 3.1's tile views,
once for each way of holding ``s_axil_bvalid`` and ``s_axil_rvalid`` low
while ``s_axil_aresetn`` is low. Each layout is the whole top flow from
synthesis, four threads, about twelve minutes, in a build folder of its own
(``make TOP_BUILD=build/c35/top final-top`` and ``build/c36/top``). Each was
judged by ``signoff run signoff/vnle_top.toml --only ... -D top_build=...``.

Synchronizer output as the mask
-------------------------------

The first layout gated the two valids with the slave reset synchronizer's
second stage, which ``s_axil_aresetn`` clears without a clock. It met
timing with room (setup +34.16 ps, hold +8.06 ps at sign-off, slack and
electrical only). But the bound of 160 ps that the constraints put on the
path from ``s_axil_aresetn`` to the valids matched no path. The path runs
through the flop's asynchronous clear to its output, which the timer does
not time by default, so a report from the port to the valids read::

    No paths found.

The bound was therefore neither repaired by the flow nor judged by sign-off,
and sign-off's exceptions check requires every exception to match real
paths. The mask moved to the port itself.

Port as the mask
----------------

The second layout gates the valids with ``s_axil_aresetn`` directly. The
slave's registers are cleared by ``slave_rst`` at the third ``aclk`` edge
after the fall, before a reset of the minimum length (4 ``aclk`` cycles)
ends, so the valids show the same values as with the synchronizer's mask in
every legal reset, and the vectors came out byte-equal under both. The path
is an ordinary combinational one, which the flow repairs and sign-off times:

.. code-block:: text

    Startpoint: s_axil_aresetn (input port)
    Endpoint: s_axil_rvalid (output port clocked by aclk)
    Path Group: path delay
      12.4   12.4 v s_axil_aresetn (in)
      31.4   43.8 v port_buffer58157/Y (BUFx12f_ASAP7_75t_L)
      22.3   66.1 v load_slew44146/Y (BUFx6f_ASAP7_75t_L)
      28.1   94.1 v _37517_/Y (AND2x4_ASAP7_75t_L)
      22.2  116.3 v port_buffer58164/Y (BUFx12f_ASAP7_75t_L)
      13.4  129.7 v s_axil_rvalid (out)
     880.0  880.0   max_delay
    -720.0  160.0   output external delay
              30.3   slack (MET)

================================ ================= =================
Figure                           Synchronizer mask Port gate
================================ ================= =================
Synthesized cells                31,495            33,717
Setup at SS, flow / sign-off     +34.12 / +34.16   +25.98 / +26.28
Hold at FF, flow / sign-off      +8.10 / +8.06     +8.11 / +8.09
``s_axil_aresetn`` to the valids not timed         +30.3 / +34.0 ps
Sign-off checks run              slack, electrical slack, electrical,
                                                   constrained,
                                                   exceptions, clocks,
                                                   sdc: all pass
================================ ================= =================

The two netlists differ by 2,222 cells out of synthesis, although the RTL
differs in the two gates alone. The port gate's layout repairs setup to the flow's margin of
26 ps, the project's goal of 25 ps and 1 ps for the flow's difference from
sign-off (flow/top/settings.mk), where the first layout kept more. Its worst
setup path is a coefficient update of carrier B, as in release 3.2, with
the capturing flop clocked 48 ps before the launching one. The port-register
spread at SS is 38.9 ps against the 40 ps limit (``en_column[3]``).

The working checkout's ``make handoff`` later rebuilt the second layout
byte-equal, from the synthesized netlist to the final DEF and netlist.
