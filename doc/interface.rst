Lomera-EQ slice interface
=========================

This document gives what you see at the ports of ``eq_slice``: the port list,
the window framing, the packets and their responses, and the outcome wherever
two requests meet on one resource. Arithmetic and the internal schedule are in
the slice specification. Times are in core cycles. A beat on ``w_*`` is sampled at a rising edge of the
core clock, and the cycle that follows that edge is the beat's cycle; ``t`` is
the cycle of the first beat of a window. East beat ``i`` of that window is
launched by the edge that starts cycle ``t + 66 + i``, so it leaves 66 edges
after the first west beat was sampled. ``P`` is the period, 10
cycles at ``PAR = 8`` and 20 at ``PAR = 4``.

Ports
-----

============== ===== ===== ===== ==============================================
port           dir   width edge  function
============== ===== ===== ===== ==============================================
``clk_a``      in    1     north 50G source clock, 1413.8 MHz
``clk_b``      in    1     north 25G source clock, 732.4 MHz
``scan_clk``   in    1     north scan shift clock, 200 MHz
``rate_sel``   in    1     north 1 selects ``clk_a``, 0 ``clk_b``; asynchronous
``test_mode``  in    1     north 1 selects ``scan_clk``; asynchronous
``rst_n``      in    1     south reset, active low, asynchronous
``scan_en``    in    1     south scan shift enable
``scan_in``    in    16    south scan chain inputs
``scan_out``   out   16    south scan chain outputs
``w_data``     in    96    west  16 samples or one packet
``w_valid``    in    1     west  sample beat
``w_pkt``      in    1     west  packet beat
``e_data``     out   44    east  11 decisions or one read-back response
``e_valid``    out   1     east  decision beat
============== ===== ===== ===== ==============================================

West and east are sampled and launched on the rising edge of the core clock,
with the budgets of the constraints (40% of the period in, 45% out).

Sample beats and framing
------------------------

A sample beat has ``w_valid`` high. Sample ``s`` (0 to 15) of beat ``b`` is
window sample ``16 b + s`` in ``w_data[6 s + 5 : 6 s]``, signed. The 128 samples
of a window include the 40 that it shares with the previous window, so the
distributor sends them again.

A window is eight consecutive sample beats with an idle cycle (``w_valid``
low) before the first and after the last. The slice takes the first beat of a
window only after an idle cycle. While an earlier window is still in flight
(within 100 cycles of its start at ``PAR = 8``, 160 at ``PAR = 4``), it takes a
new window only at a whole number of periods after the last one; a window that
starts at another phase is ignored. With nothing in flight a window may start
in any cycle, and the period phase follows it. A window with fewer or more
than eight consecutive valid beats is dropped: it gives no east beats and no
coefficient update. A window that starts within eight cycles of the start of
one that the slice took is ignored, even if that one is then dropped. The
framing therefore recovers by itself after a reset in mid-traffic or a beat
lost at a clock switch: windows at the old phase keep being taken, and after a
change of phase windows are ignored until the windows in flight have drained,
at most 110 cycles (160 at ``PAR = 4``).

Decision beats
--------------

The 88 released decisions of a window leave as eight east beats on
consecutive cycles, beat ``i`` in cycle ``t + 66 + i`` (``t + 112 + i`` at
``PAR = 4``), with ``e_valid`` high. Beat ``i`` carries positions
``4 + 11 i + j`` for ``j = 0..10``, where positions count the 96 equalized
outputs of the window (window samples 32 to 127). Decision ``j`` is in
``e_data[4 j + 3 : 4 j]``:

======== ===============================================
bit      meaning
======== ===============================================
4j + 3   sign: 1 for the symbol -1, 0 for +1
4j + 2:0 reliability, 0 (least) to 7
======== ===============================================

Outside decision and response beats ``e_valid`` and ``e_data`` are 0. While
``rst_n`` is low both are held at 0, although the clock has stopped.

Packets
-------

A packet is one west beat with ``w_pkt`` high and ``w_valid`` low, normally in
an idle beat of the period. A beat with both high is a sample beat, and its
packet is ignored. The opcode is ``w_data[95:92]``; other opcodes are ignored.

====== ============ ==================================================================
opcode name         fields
====== ============ ==================================================================
1      step         ``[3:0]`` step, the LMS shift is ``2 + step``; 15 after reset
2      freeze       ``[0]`` 1 freezes both coefficient copies; 1 after reset
3      override     ``[8]`` enable, ``[7:0]`` postcursor, signed; off after reset
4      preload      ``[6:0]`` bin (0 to 64), ``[38:16]`` I, ``[70:48]`` Q, 23-bit signed
5      read-back    ``[6:0]`` bin (0 to 64)
====== ============ ==================================================================

A preload or read-back of a bin above 64 is ignored. Step, freeze and override
take effect two cycles after the packet beat: a unit that samples them in a
cycle ``c`` sees every packet whose beat was at ``c - 2`` or earlier. The
updater samples step and freeze once for each window, at ``t + 85``
(``t + 136``), and the MLSE samples the postcursor at ``t + 42`` (``t + 68``).

A preload is held pending and written to both copies in the first cycle at
least two after its beat with ``phi = 1``. A read-back is held pending and read
from copy A in the first cycle at least two after its beat with ``phi = 0``.
Only one packet of each of these two kinds can be pending; another of the same
kind that arrives while one is pending is dropped, including one whose beat
falls in the cycle in which the pending one is served. The coefficient memories are
undefined after power-up and are not cleared by reset, and the slice comes out
of reset frozen, so preload all 65 bins before traffic. Scan shift can write
them too, so preload all 65 bins after it.

Read-back responses
-------------------

The response leaves four cycles after the read, in an idle east beat
(``e_valid`` low):

========== =========================================================
bits       field
========== =========================================================
43         marker, 1
42:36      bin
35:18      I, rounded to 18 bits with saturation: ``sat(rnd(c, 5), 18)``
17:0       Q, likewise
========== =========================================================

Requests that meet
------------------

================================================ ================================================================
case                                             outcome
================================================ ================================================================
read-back during an update in flight             Read-back returns copy A as it stands after every write made up to
                                                 and including its read cycle. Column writes never fall in the
                                                 read-back slot; bin 64 comes from its register after the write.
preload and an update of the same bin            The later write wins. The updater reads copy B four cycles before
                                                 it writes a column bin and one cycle before it
                                                 writes bin 64, so a preload that lands between that read and
                                                 the write is overwritten by the old value plus the gradient.
                                                 To make a preload stick, freeze first and send the
                                                 preload so that it is served 17 cycles (26 at
                                                 ``PAR = 4``) or more after the freeze beat, when
                                                 every unfrozen update in flight has been written.
a read in the cycle of a preload of the same     The read returns the preloaded value: every coefficient read sees
word                                             the writes of its own cycle.
preload while frozen                             Written to both copies; no frozen window writes over it.
freeze against windows in flight                 Each window's update is written or discarded as a whole, according
                                                 to the freeze value that the updater samples for that window.
read-back and preload of one bin in one period   Read-back is at ``phi = 0`` and preload at ``phi = 1``, so the
                                                 outcome follows their slots.
packet in a sample beat                          Ignored; the beat is a sample beat.
``w_valid`` and ``w_pkt`` both high              A sample beat.
a second preload or read-back while one pends    Dropped.
reset in mid-traffic                             ``e_valid`` falls at once; windows in flight are lost; pending
                                                 packets are dropped; configuration returns to its reset values.
                                                 Coefficients keep what was written.
rate change                                      The latency in core cycles is the same at both rates. Beats that
                                                 arrive while the clock switches can be lost; the windows that
                                                 they belong to are dropped. If the windows after the switch keep
                                                 the old phase they are taken at once; otherwise framing recovers
                                                 within 110 cycles (160 at ``PAR = 4``).
================================================ ================================================================

Reset and clocks
----------------

Hold ``rst_n`` low for at least four cycles of the slowest running source.
The slice takes its first west beat at the 32nd rising edge of the selected
source after ``rst_n`` rises. Keep ``rate_sel`` and ``test_mode`` stable from 16
source cycles before ``rst_n`` rises until then. After a change of
``rate_sel`` or ``test_mode``, keep the old source running for 8 of its cycles.
The new source drives the core within 12 of its own cycles after that. The old
source is the one that the selects named just before the change, whether or
not it drove the core yet. A source that is not selected may stop at either
level, stay stopped from power-up and start again at any time. You can select
it before its first edge. After a second change in mid-switch, the source
that was old at the first change needs only its 8 cycles from that change,
and the one that is old at the second its 8 cycles from the second. These
counts hold for a change at any time against the sources' edges, also where
a synchronizer takes it one edge late.
