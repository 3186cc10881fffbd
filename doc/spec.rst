Lomera-EQ slice specification
=============================

The slice is one receive equalizer of a dual-rate 50G-PON ONU. It takes every
fourth window of the downstream, equalizes it with an overlap-save
frequency-domain FFE, detects it with a two-state soft-output MLSE, and adapts
the FFE by block LMS. The design is one flat level, ``eq_slice``, on ASAP7, with
32 kit macros. This document is the reference for the RTL, the reference model
(``model/``) and the testbench. Port-level behaviour, the packet format and the
ordering rules are in the interface document; this one gives the arithmetic,
the schedule and the structure.

Where a value is given for two transform parallelisms, the first is ``PAR = 8``
and the second ``PAR = 4``. The chosen value and the reason for it are in the
section on sizing.

Notation
--------

All arithmetic is on two's-complement integers. Values are exact unless one of
the three operators below is applied.

========================= ==========================================================
``rnd(v, s)``             ``floor((v + 2^(s-1)) / 2^s)``, round half up, for ``s >= 1``
``sat(v, w)``             ``v`` clamped to ``[-2^(w-1), 2^(w-1) - 1]``
``cmul(x, w)``            ``(rnd(xr*wr - xi*wi, 12), rnd(xr*wi + xi*wr, 12))``
========================= ==========================================================

A complex value is written ``(re, im)``. ``W_N = exp(-j 2 pi / N)``. Quantized
constants use ``q(v) = floor(4096 v + 0.5)``:

* ``TW(p) = (q(cos(2 pi p / 64)), q(-sin(2 pi p / 64)))`` is ``W_64^p``, for
  ``p`` modulo 64, and ``TWC(p)`` is its conjugate ``(q(cos), q(+sin))``.
* ``R = q(1/sqrt(2)) = 2896``.
* ``GF(k) = (q(-sin(2 pi k / 128)), q(-cos(2 pi k / 128)))`` is ``-j W_128^k``.
* ``GI(k) = (q(-sin(2 pi k / 128)), q(cos(2 pi k / 128)))`` is ``j W_128^-k``.

``model/tables.py`` writes these tables into ``rtl/eq_tables_pkg.sv``, so the
RTL and the model share one set of integers.

Trivial rotations ``rot(v, p)`` multiply by ``W_8^p`` for even ``p`` and are
exact: ``rot(v,0) = v``, ``rot(v,2) = (vi, -vr)``, ``rot(v,4) = -v``,
``rot(v,6) = (-vi, vr)``.

An eight-term rotated sum ``rsum(v[0..7], s)`` forms
``sum_i v[i] W_8^(i s mod 8)`` with one rounding. Terms with ``i s`` even go
into ``E = sum rot(v[i], i s mod 8)``; terms with ``i s`` odd go into
``O = sum rot(v[i], (i s - 1) mod 8)``. Then ``W_8 O`` is rounded once with a
scale shift ``h``:

* ``rsum(v, s; h).re = rnd(4096 Er + R (Or + Oi), 12 + h)``
* ``rsum(v, s; h).im = rnd(4096 Ei + R (Oi - Or), 12 + h)``

The inverse form ``isum(v, s; h)`` uses ``W_8^-(i s)``: ``E`` takes
``rot(v[i], -(i s) mod 8)`` for even products, ``O`` takes
``rot(v[i], (-(i s) + 1) mod 8)`` for odd ones, and

* ``isum(v, s; h).re = rnd(4096 Er + R (Or - Oi), 12 + h)``
* ``isum(v, s; h).im = rnd(4096 Ei + R (Oi + Or), 12 + h)``

An implementation may add the terms in any order and may share adders, because
only the final rounding is observable. A radix-2 DIT form of an eight-point
DFT meets this definition only if it rounds once per output, after the odd
terms are summed.

Window cadence
--------------

A window is 128 six-bit samples, 40 of them shared with the previous window.
It arrives as eight west beats of 16 samples. Beat ``b`` holds window samples
``16 b .. 16 b + 15``, sample ``s`` of the beat in ``w_data[6 s + 5 : 6 s]``.
The period is ``P = 10 S`` core cycles, where ``S = 8 / PAR`` is the number of
cycles that one spectral column takes (1 or 2). The eight beats of a window
come on consecutive cycles; the rest of the period is idle and may carry
packets.

Cycle ``t`` of a window is the cycle in which the ingress register holds its
first beat. All schedule offsets below count from ``t``.

Spectral order
--------------

Every spectral stream (forward spectrum, product, error spectrum, gradient and
coefficient writes) moves one column of eight words per column step, in the
column order ``D = [0, 4, 1, 7, 2, 6, 3, 5]``. Column ``c`` holds bins
``k = c + 8 r`` for ``r = 0..7``; ``r`` is the lane, and lane ``r`` is served by
coefficient bank ``r`` and spectrum lane ``r``. Column step ``j`` (0 to 7)
carries column ``D[j]``. At ``PAR = 4`` a column step takes two cycles: sub-step
``u = 0`` carries lanes 0 to 3 and ``u = 1`` lanes 4 to 7.

This order pairs bin ``k`` with bin ``64 - k`` within two steps: columns 0 and
4 pair within themselves, and the pairs (1, 7), (2, 6) and (3, 5) are adjacent.

Word 0 (column 0, lane 0) holds the two real bins: bin 0 in the I component and
bin 64 in the Q component. Every stage treats word 0 component by component.

Forward transform
-----------------

``eq_fft`` computes the 128-point real DFT of ``x[0..127]`` (width ``WI``: 6
for ``u_fft_in``, 8 for ``u_fft_err``). Let ``z[n] = (x[2n], x[2n+1])``,
``n = 0..63``, written ``n = m + 8 a`` with ``m`` the lane of the beat and ``a``
the beat.

1. Beat transform: ``U[m][c] = rsum(z[m + 8 a] over a, c; 0)`` for all
   ``m, c``. Each lane keeps the sum and the difference of beats ``a`` and
   ``a + 4`` (``WI + 1`` bits), and the even and odd sums of a column are
   formed from them and rounded when the column is drained.
2. Twiddle: ``T[m][c] = cmul(U[m][c], TW(m c))``.
3. Column DFT: ``Z[c + 8 r] = rsum(T[m][c] over m, r; 0)``.
4. Real split, for ``k = 1..63``: ``A = Z[k]``, ``B = conj(Z[64 - k])``,
   ``F = A + B``, ``G = A - B``, ``g = GF(k)``:

   * ``X[k].re = rnd(4096 Fr + Gr gr - Gi gi, 13)``
   * ``X[k].im = rnd(4096 Fi + Gr gi + Gi gr, 13)``

   Word 0 is ``(Z[0].re + Z[0].im, Z[0].re - Z[0].im)``, that is ``X[0]`` and
   ``X[64]``.

The output is exact to these roundings and needs ``WI + 8`` bits a component
(14 for the forward spectrum, 16 for the error spectrum). Intermediate values
never wrap: ``|U|, |T| <= 8 sqrt(2) 2^(WI-1)``, ``|Z| <= 64 sqrt(2) 2^(WI-1)``.

Bin multiply
------------

A coefficient ``c[k]`` is 23-bit I and Q. The 18-bit I and Q of the
requirements are the values that the multiply and read-back use; the store
keeps five more fraction bits, which fill the 46-bit macro word, so that updates
at large step shifts still accumulate. The multiply uses
``H = sat(rnd(c, 5), 18)`` per component, so unity gain is ``c = 2^19``
(``H = 2^14``). For ``k = 1..63``:
``Y[k] = (sat(rnd(Hr Xr - Hi Xi, 14), 16), sat(rnd(Hr Xi + Hi Xr, 14), 16))``.
Word 0 uses ``Y0.re = sat(rnd(H[0].re X[0], 14), 16)`` and
``Y0.im = sat(rnd(H[64].re X[64], 14), 16)``. The Q components of bins 0 and
64 are stored, preloaded and read back, but no stage uses them.

Inverse transform
-----------------

``eq_ifft`` turns the 65 product bins into 96 real outputs at four times the
input scale (two fractional bits).

1. Inverse split, for ``k = 1..63``: ``A = Y[k]``, ``B = conj(Y[64 - k])``,
   ``F = A + B``, ``G = A - B``, ``g = GI(k)``, and
   ``V[k] = (rnd(4096 Fr + Gr gr - Gi gi, 13), rnd(4096 Fi + Gr gi + Gi gr, 13))``.
   For word 0, ``V[0] = (rnd(Y0.re + Y0.im, 1), rnd(Y0.re - Y0.im, 1))``.
2. Lane DFT, per column ``c``: ``Q[q][c] = isum(V[c + 8 r] over r, q; 2)``.
3. Twiddle: ``T[q][c] = cmul(Q[q][c], TWC(q c))``.
4. Column accumulation: ``zy[q + 8 s] = isum(T[q][c] over c, s; 2)``.
5. Output: ``y[2 n - 32] = sat(zy[n].re, 12)`` and ``y[2 n - 31] = sat(zy[n].im, 12)``
   for ``n = 16..63``, which keeps window positions 32 to 127 as ``y[0..95]``.

Only ``s = 2..7`` need accumulators. With unity coefficients and a filter
delay ``d``, ``y[i]`` is ``4 x[i + 32 - d]`` within 3 LSB, the error of the
transform roundings.

MLSE
----

The channel after the FFE is taken as ``A d[n] + p d[n-1]`` with ``A = 64`` and
symbols ``d = +1`` or ``-1``. ``p`` is the postcursor in use (8-bit signed, see
the correlator). For position ``n = 0..95``:

``BM_n(d, s) = 64 d y[n] + s p y[n] - 64 d s p``

``alpha_-1(s) = 0``; ``alpha_n(d) = max_s (alpha_(n-1)(s) + BM_n(d, s))``.
``beta_95(d) = 0``; ``beta_n(d) = max_d' (BM_(n+1)(d', d) + beta_(n+1)(d'))``.

``LLR_n = alpha_n(+1) + beta_n(+1) - alpha_n(-1) - beta_n(-1)``, exact.

The decision is ``dh_n = +1`` when ``LLR_n >= 0`` and ``-1`` otherwise, and its
reliability is ``min(floor(|LLR_n| / 1024), 7)``. Decisions are formed for
``n = 3..91``; ``n = 4..91`` (88) are released, and ``dh_3`` serves only the
error of position 4. The four positions at each end are warm-up and tail.

Metrics may be normalized in any way that does not change ``LLR`` (adding one
value to both states of ``alpha_n`` or of ``beta_n``), provided nothing wraps.

Error correlator
----------------

For ``n = 4..91``: ``e[n] = y[n] - 64 dh_n - p dh_(n-1)``.

The correlator uses the ``p`` that the MLSE sampled for the same window.

Postcursor estimate: ``C = sum_(n=4..91) e[n] dh_(n-1)`` and
``p_est <- sat(p_est + rnd(C, 8), 8)`` once per window, at ``T_PUPD``. The
postcursor in use is ``p = ovr_value`` while the override is on, and ``p_est``
otherwise. While the override is on at ``T_PUPD`` the estimate holds its value,
because ``C`` then measures the error of the override and would drive the
estimate to its limit; after release the estimate resumes from where it stood.
``p_est`` is 0 after reset.

Error input to the error transform: sample ``i`` of the 128 is
``sat(rnd(e[i - 32], 2), 8)`` for ``i - 32`` in ``4..91`` and 0 elsewhere.
The error transform relies on beats 0 and 1 being zero, so it keeps no beat
differences for them.

Updater
-------

The updater forms the gradient of each window from its error spectrum ``Ee``
(``u_fft_err``) and its stored spectrum ``X``, both in column order. For
``k = 1..63``: ``Gd = Ee[k] conj(X[k])``, that is
``(Er Xr + Ei Xi, Ei Xr - Er Xi)``. Word 0 gives ``Gd0 = Er Xr`` for bin 0 and
``Gd64 = Ei Xi`` for bin 64 (the I of bin 64's coefficient).

With ``h = 2 + step`` (``step`` 0 to 15):
``c[k] <- sat(c[k] - rnd(Gd, h), 23)`` per component, written to both copies in
the same cycle. The I of bins 0 and 64 are updated from ``Gd0`` and ``Gd64``, and
their Q components are written back unchanged. No gradient constraint is
applied, so the adapted response is circular over 128 taps and may grow outside
the 33-symbol span. The testbench reports the resulting steady-state error.

Freeze is a write mask. A frozen window's update is computed and discarded as a
whole, so freeze and release take effect at an updater window boundary, and the
updater keeps running while frozen.

Schedule
--------

Offsets from ``t``, in core cycles. Column step ``j``, sub-step ``u`` is at
``base + S j + u``. Every unit is padded to these numbers, so the latency is the
same number of core cycles in both rate modes.

=============================================== ============= =============
event                                           PAR = 8       PAR = 4
=============================================== ============= =============
west beats ``b = 0..7``                         ``b``         ``b``
window kept or dropped                          8             8
forward spectrum ``X`` step ``j``               19 + j        20 + 2j + u
spectrum store write                            19 + j        20 + 2j + u
copy A read address                             21 + j        22 + 2j + u
product ``Y`` step ``j``                        24 + j        36 + 2j + u
``y[0..95]`` valid, MLSE start, ``p`` sampled   42            68
first east beat (beat ``i`` at +i)              66            112
error input beats ``b = 0..7``                  66 + b        112 + b
``p_est`` update                                69            115
error spectrum ``Ee`` step ``j``                85 + j        136 + 2j + u
spectrum store read address                     85 + j        137 + 2j + u
updater samples ``step`` and freeze             85            136
copy B read address                             88 + j        140 + 2j + u
coefficient write, both copies                  92 + j        144 + 2j + u
bin 64 write, both copies                       100           160
busy window ``T_BUSY``                          100           160
=============================================== ============= =============

Output latency is 66 (112) cycles against a bound of 80 (160). Update latency,
to the last coefficient write, is 100 (160) against 112 (224).

At ``PAR = 4`` the schedule holds 16 spare cycles between the multiply and the
inverse transform and 4 between the error beats and the error transform. The
multiply takes one of them and the inverse transform five for pipeline stages,
and delay lines fill the rest (10 cycles after the multiply, 4 before the
error transform). The coefficient writes stay at ``phi = 4..19`` because the
spares add up to whole periods.

The phase ``phi`` counts core cycles modulo ``P``. At ``PAR = 8`` the copy-A read
port serves the multiply at ``phi = 1..8`` and read-back at ``phi = 0``; the
write ports take column writes at ``phi = 2..9``, the bin 64 write at
``phi = 0`` and a preload at ``phi = 1``. At ``PAR = 4`` the multiply reads at
``phi = 2..17``, column writes fall at ``phi = 4..19``, bin 64 at 0, preload at
1 and read-back at 0. The multiply and the updater never touch one word in one
cycle.

LMS loop delay: the multiply of window ``w`` uses the whole update of window
``v`` when ``t_w - t_v >= 79`` (``>= 138``), the bin 64 write being the last,
that is eight (seven) periods later with windows back to back. Starts closer
than that only come a whole number of periods apart, so no multiply sees part
of an update. The postcursor update of window ``v`` is used from window
``v + 3`` on.

Framing and phase
-----------------

A candidate window starts at a valid beat whose previous cycle had no valid
beat. The cycle before the first cycle after reset counts as idle, so a valid
beat in that first cycle can start a window. While any kept window is within
``T_BUSY`` cycles of its start (offsets 0 to ``T_BUSY - 1``), a candidate is
accepted only at ``phi = 0``. With nothing in flight any candidate is accepted and ``phi`` is
set to 0 at its first beat. An accepted candidate is kept if beats 0 to 7 are
valid and the beat at offset 8 is not; otherwise it is dropped with no east
beats, no spectrum and no update. The decision falls at offset 8 in both
cases. A candidate that is not accepted is ignored, and so is a candidate
start that falls at offsets 1 to 8 of an accepted candidate.

Coefficient and spectrum stores
-------------------------------

=========== ========================== ===================================================== ============
store       macros                     organisation                                          word
=========== ========================== ===================================================== ============
coefficient 16 x ``fakeregfile_32x46`` copy A (banks 0 to 7) and copy B (banks 8 to 15).     I in [22:0],
                                       Bin ``k < 64`` in bank ``k div 8`` at address         Q in [45:23]
                                       ``k mod 8``; bin 64 in bank 0 at address 8.
spectrum    16 x ``fakeregfile_64x64`` two macros a lane; slot ``s`` in macro ``s div 8``    X I [15:0],
                                       of lane ``r``, at address ``8 (s mod 8) + (k mod 8)`` X Q [31:16],
                                                                                             [63:32] zero
=========== ========================== ===================================================== ============

Bin 64 of each copy also has a register copy, loaded on every write, which the
multiply and the updater use, so the macro word of bin 64 serves only
completeness. The multiply samples the copy-A register in the cycle in which it
sends the read address of column step 0 (``T_CA_READ``). The updater samples
the copy-B register one cycle before it writes bin 64 (``T_W64 - 1``), after the
previous window's bin 64 write, and holds the bin 64 gradient until then.

Every coefficient read, of a macro word or of a bin 64 register, returns the
value after all writes made up to and including its own cycle. The column
writes and the bin 64 write never meet a read of the same word in one cycle,
but a preload can. The preload at ``phi = 1`` falls among the updater's copy-B
reads, and at ``PAR = 8`` also on the multiply's read of column 0. The store
forwards the written word to such a read rather than rely on the macro's
read-during-write behaviour. At ``PAR = 4`` the copy-A reads (``phi = 2`` to
17) and read-back (``phi = 0``) never meet a preload, so the store forwards on
copy B alone and asserts that the other reads keep clear of the preload.
Read-back reads copy A in the ``phi = 0`` slot, where no column write falls,
and takes bin 64 from the register after any write in that cycle.

Each kept window takes the next spectrum slot, its count modulo 16. The write
side and the updater count kept windows in the same order, and every kept
window reaches the updater, so the updater's own count gives the slot that it
reads. Reset clears both counts.

The macro wrappers ``eq_sram_2p_32x46`` and ``eq_sram_2p_64x64`` have the kit
macro's pins. The project's own behavioural model writes masked bits only (no
ORed writes), returns the addressed word one cycle after a read, and returns
an unknown word when one address is read and written in the same cycle, as the
kit macro leaves that read undefined. The coefficient store never relies on
that last case, because it forwards a word written in the cycle of its read. The bin 64 registers have no reset, like the
macros.

Clocks, modes and resets
------------------------

============ ============ ========== =========================== ===================
clock        port         period     setup uncertainty (3%)      hold uncertainty
============ ============ ========== =========================== ===================
``clk_a``    ``clk_a``    707.31 ps  21.2 ps                     8 ps
``clk_b``    ``clk_b``    1365.33 ps 41.0 ps                     8 ps
``scan_clk`` ``scan_clk`` 5000 ps    150 ps                      8 ps
============ ============ ========== =========================== ===================

The core clock is the output of ``eq_clk_mux``. ``test_mode`` high selects
``scan_clk``; otherwise ``rate_sel`` high selects ``clk_a`` and low ``clk_b``.
Both are asynchronous.

The mux has one integrated clock gate a source, each source enters its gate
through an AND, and the three gated clocks are combined by a NOR3 and an
inverter. Exactly one source domain owns the output at a time. The owner watches
the synchronized target; when it differs, the owner closes its gate and
raises a grant to the target's domain at a later edge, once two successive
samples of the target agree. The gate's last pulse ends half a cycle after
the close, so the grant finds the gated clock low. The two selects are synchronized
apart, so a change of both can show a third target for one cycle, and the
grant must never go to a source that was only selected in passing, since that
source may be stopped. That domain synchronizes the grant, takes ownership,
acknowledges, and reads the target again: if it is still the target it opens
its gate on its next cycle, and if not it passes the grant on to the target in
the same cycle, without opening. A select that changes in mid-switch therefore
becomes another hand-over, and no two gates are ever open together. An owner
sees a change up to two of its own cycles late, so a slower owner can grant to
a source that the selects have already left, and that source may stop before
the grant reaches it. When the target has moved on, in two equal samples,
before a faster source has acknowledged the grant, the owner takes the grant
back and grants again or owns in the same cycle. An owner acknowledges any
grant that reaches it. A domain takes a grant only while none of its own is
out, so an acknowledged grant falls for at least a cycle before the domain
raises another, and no peer takes a grant for one that it answered before.

Grants and acknowledges cross between the domains as the clear of a two-flop
synchronizer whose data input is tied high. A falling flag clears both stages
at once, whether or not their clock runs, and a rising one passes after two
edges. A source that stopped with a grant half synchronized, which its owner
then took back, or with a hand-over that ended while it was stopped, therefore
holds no sample of it when it starts again. A peer that stopped before it saw
a grant fall still holds its acknowledge of that grant, so a domain counts an
acknowledge of a new grant only once it has seen it low.

After a select change the old source must keep running for 8 of its
own cycles; the new clock reaches the core within 12 cycles of the new source
after that. The old source is the one that the selects named just before the
change, whether or not it drove the core yet. A source that is not selected may
stop at either level, stay stopped from power-up and start again at any time,
and it may be selected before its first edge. In a second change within a
hand-over, each old source needs only its own 8 cycles. The owner sees the
first change at its third edge, closes, and grants at its fourth, and a
second change that comes before its fourth edge redirects the grant by its
seventh. A select that changes within the setup and hold window of a
synchronizer's first stage can be taken one edge late, which moves each of
these one edge on: the grant comes by the owner's fifth edge and the
redirection by its eighth. A faster middle source takes a grant within three
of its cycles, four with a late sample, so one that stops with the first
grant unanswered saw the second change before the grant rose, early enough
for the owner to take the grant back by its eighth edge. A slower middle
source receives the grant less than three owner cycles after the second
change, and it passes the grant on within its 8 cycles.

``rst_n`` resets every mux flip-flop asynchronously, so a mux whose old source
stopped is recovered by a reset. After reset the selected domain takes
ownership without a grant, unless a peer has owned since the reset: a source
that was stopped when ``rst_n`` rose leaves reset only at its first edges, and
it then waits for a grant like any other. A reset clears each gate's enable at
once, and the gate's latch takes the cleared enable at the source's next low
phase. A source that rests high gives its latch no such phase, so every domain
that has left reset holds the AND ahead of each gate whose domain is still in
reset low, which opens the latch. The hold starts three edges of the holding domain
after it has left reset, so neither a reset nor the skew of ``rst_n`` between
the domains, which the constraints bound to one ``clk_a`` period, cuts a core
pulse short. The core clock can therefore rest high during a reset and fall a
few cycles after the first domain leaves it.

Each gate's enable comes from a flip-flop of the gate's own source domain,
clocked by that source ahead of the mux and not by the core tree, and the
clock tree must not balance these flip-flops with the core registers. The
mode constraints hold the unused gates closed, which leaves the enables
untimed in every mode, so a timing check of its own covers them on the final
layout: at the slow and the fast corner, with no constant on any gate enable,
it checks setup and hold of each enable at its gate against the gate's own
source clock, and fails on any violation.

One tree below the mux clocks every core register and macro. The mean arrival
of the rising edge at the core registers, taken midway between the early and
the late arrival as the port budgets take it, must be 380 ps from each source
port at the slow corner, within 10 ps either way, so that it matches the
neighbouring blocks on the same synthesizers. Skew at the core registers must
stay within 60 ps. The tree is built shorter than that, and a root delay
between the mux output and the first buffer of the tree brings the mean to
the target: an inverter, a string of buffers on the inverted clock and an
inverter, then pairs of like inverters as needed. Clock tree synthesis sizes
the root delay on the placed tree, and the clock check on the routed layout
fails on either side of the band.

Each source has a duty cycle of exactly 50% at its port, and the mux check
allows no phase shorter than half a ``clk_a`` period. Every cell on the clock
path passes a falling edge with a slightly different delay from a rising
one, and the difference grows with a slow input edge and a light load: at
the slow corner a BUFx12 passes the falling edge 2 to 3 ps later, a
matched-stage BUFx12f 0.4 to 1.2 ps later, an inverter 2 to 3 ps earlier,
and an OR3 about 15 ps later. The clock path is built to keep the sum small
at both corners: each source runs from a buffer at its port to a buffer at
the AND ahead of its clock gate, so that the gate sees a sharp edge; the mux
output stage is a NOR3 and an inverter, whose differences nearly cancel; the
tree is built from matched-stage buffers, its padding buffers are pairs of
like inverters, and the root delay's buffers run on the inverted clock, where
their differences count against the tree's. The threshold voltage and size
of each cell on ``clk_a``'s way to the mux output (the buffer at the AND, the
AND, the gate, the NOR3 and the inverter) are chosen for the placement from
what-ifs on its routed database, checked on the SDF, so that the remaining
difference at the mux output is a fraction of a ps at either corner. A limit
of exactly half a period from a source of 50% duty leaves no room for any
rise and fall difference at all, so the residue that remains at the mux
output and at the registers is listed with its figure.

``rate_sel`` and ``test_mode`` must be stable from 16 cycles of the selected
source before ``rst_n`` rises until the slice is ready. After reset the
selected domain takes ownership without a grant.

============== ============= ====================================================
mode           core clock    case analysis
============== ============= ====================================================
``func_50g``   ``clk_a``     ``test_mode = 0``, ``rate_sel = 1``, ``scan_en = 0``
``func_25g``   ``clk_b``     ``test_mode = 0``, ``rate_sel = 0``, ``scan_en = 0``
``scan_shift`` ``scan_clk``  ``test_mode = 1``, ``scan_en = 1``
============== ============= ====================================================

With ``test_mode = 1`` and ``scan_en = 0`` the slice runs as in a rate mode, on
``scan_clk``.

``rst_n`` is asynchronous and active low, with one synchronizer a clock domain.
A reset closes every mux gate, so the core clock stops until ``rst_n`` rises.
The core reset then stays asserted for a stretch of core cycles, so synchronous
resets act with the clock running. The slice accepts its first west beat at the
32nd rising edge of the selected source after ``rst_n`` rises, counting the
first edge at which ``rst_n`` is sampled high as the first, and ignores beats
before it. (An ``rst_n`` edge inside the synchronizer's setup window can move
this by one edge in silicon.) ``phi`` is 0 in the cycle that follows that edge.
There is one reset input, so no clock domain is ever reset alone. The minimum reset pulse is 4 cycles of the slowest running
source clock.

Datapath registers have no reset. Control registers use the synchronous core
reset. The east port's registers (``e_valid`` and every bit of ``e_data``)
have an asynchronous clear, driven by the second (last) stage of the core reset
synchronizer. Both stages are cleared asynchronously, so the port falls within
two clear-to-output delays of ``rst_n`` falling although the clock has stopped,
and ``rst_n`` reaches no flip-flop but the two stages. These 45 registers have
no scan twin in the kit and stay out of the scan chains. The core
reset is asserted while that stage is low or while a release flop, set once
the 22-cycle count has run out, is low, so it too asserts at once and releases
on the core clock.
While the core is in reset, units behind a clock gate get the clock, so their
synchronous resets act.

A reset clears the pipelines, pending packets, the configuration (step 15,
frozen, override off) and ``p_est``. It does not clear the macros, so a reset in
mid-traffic can leave an update partly written; preload the coefficients again
after such a reset.

Clock gating
------------

The datapath units behind coarse clock gates are ``u_fft_in``, ``u_binmul``,
``u_ifft``, ``u_mlse``, ``u_corr``, ``u_fft_err`` and ``u_lms``. Each gate opens
while a travelling window token shows the unit busy, from two cycles before its
first scheduled cycle to two after its last, and during core reset. The gate of
``u_fft_in`` cannot know a window two cycles early, so it opens in every cycle
in which the ingress register holds a valid beat and while the token shows a
window in its drain. The idle beats of a period are never gated while a window
is in flight. The test enable of every coarse gate is ``scan_en``, so all
gated flip-flops shift in scan mode whatever the tokens hold.

Sizing
------

The transform parallelism ``PAR`` is a parameter of ``eq_pkg``, and it is 4.
At ``PAR = 4`` a window takes 20 cycles (``P = 20``), the output latency is 112
cycles against a bound of 160, and the update latency is 160 against 224.
The spectral-rate logic (twiddles, splits, multiplies, updater, the MLSE's
group width) scales with ``PAR``. The beat-rate sums and differences and the
stores do not.

Parallelism
~~~~~~~~~~~

The first synthesis gave 291,780 cells at ``PAR = 8`` and 212,956 at
``PAR = 4`` (runs R1 and R2 in the runs table). ``PAR = 4`` came nearer the
planned size, so the units were reworked for ``PAR = 4`` alone, and ``PAR = 8``
is kept only as a parameter value of the schedule package.

Five units elaborate only at ``PAR = 4``. The bin multiply (``eq_binmul``),
the inverse transform (``eq_ifft``), the updater (``eq_lms``) and the forward
transform (``eq_fft`` with its beat stage ``eq_fft_beats``, used by both
``u_fft_in`` and ``u_fft_err``) each stop elaboration with an error at any
other value. The MLSE, the stores, the delay lines and the control follow
``PAR`` through the schedule package. A derivative at another parallelism
therefore needs these five units reworked, not only the package changed.

Size
~~~~

The requirements' 85,000 instances are an estimate. At ``PAR = 4`` the slice
measures about 149,000 synthesized cells: 149,265 in the flow's count of
R15's synthesis, 149,233 in the sign-off command's count. The count comes from
the storage and the multipliers that the arithmetic and the schedule need at
this parallelism. The reworks of runs R6 to R9 took 30% off R2's count, and
each unit's rework found its storage and multipliers structural at
``PAR = 4``.

The storage is 28,329 registers (the synthesis of R24 and R25). The only flip-flop of the kit with a scan
twin has just an inverted output, and R2's netlist had an inverter on every
flip-flop's output, so a register costs about two cells and the registers
alone come to more than a third of the count. The 32 macros hold the
coefficients and the stored spectra.

The split of R15's synthesized cells by unit is not on record. The table
gives the last split on record, R9's synthesis (149,351 cells), and the
registers of each unit in R15, counted by instance name in R15's routed
netlist:

.. list-table::
   :header-rows: 1
   :widths: 13 9 9 37 32

   * - Unit
     - Cells, R9
     - Registers, R15
     - Storage
     - Multipliers
   * - ``u_ifft``
     - 45,699
     - 7,916
     - The product bins of a window until their partner bins meet in the
       split, the columns of the lane sum, accumulators for ``s = 2..7`` of
       all 48 complex outputs, and the 96 rounded outputs
     - Two split units, each a complex product by ``GI``; four twiddle lanes,
       each a complex product by ``TWC``; the fixed rows of 181 in the odd
       sums
   * - ``u_fft_err``
     - 25,990
     - 3,735
     - The sums and differences of beats ``a`` and ``a + 4`` in every lane,
       the column sums and the columns that the real split pairs, for 8-bit
       samples
     - Four twiddle multipliers (complex, by a 14-bit twiddle); two split
       units, each a complex product by ``GF``
   * - ``u_mlse``
     - 22,464
     - 6,408
     - The 96 equalized outputs of each window in flight (1,152 bits a
       window, with a new window every 20 cycles and 44 cycles spent in the
       MLSE), the metrics of the first half of each pass, held until the
       other pass meets them, and the 88 errors of the window
     - Ten products ``p y`` a cycle (8 by 12 bits), five positions in each
       of the forward and the backward engine
   * - ``u_fft_in``
     - 21,999
     - 3,439
     - As ``u_fft_err``, for 6-bit samples
     - As ``u_fft_err``
   * - ``u_lms``
     - 14,343
     - 2,390
     - The pipeline from the error spectrum and the spectrum read to the
       coefficient write, four lanes wide, and the bin 64 gradient
     - Four complex products ``Ee conj(X)``, 16 by 14 bits
   * - ``u_binmul``
     - 11,732
     - 1,457
     - The spectrum and the copy-A words in its four-cycle pipeline, with
       the registered Booth digits
     - Four complex products ``X H``, 14 by 18 bits
   * - ``u_pad_y``, ``u_pad_err``, ``u_pad_keep``
     - 3,596
     - 1,862
     - Delay lines of 10 cycles of the 132-bit product stream and 4 cycles of
       the 131-bit error beats, with their valid bits
     - None
   * - the rest
     - 3,528
     - 1,089
     - Ingress, configuration, the stores' forwarding and bin 64 registers,
       the correlator, egress, the window tokens, the clock mux and the reset
       synchronizer
     - None

The slice is over the sign-off machine's stated fit of about 110,000 cells in
one level, and under the ceiling of 170,000 in the specification's limits.
The whole sign-off run completes on that machine with two jobs in about two
hours (S12).

The core outline was sized from the synthesized area at 63%, as the floorplan
document describes, and is now fixed at the size that rule gave for R15: a
die of 313.632 x 157.68 um with a core of 309.312 x 153.36 um. A later
netlist changes the utilization, not the outline.

Spare cells
-----------

The layout carries groups of spare cells, so that a later functional fix of
a released slice can be made by changing metal and vias only, with every cell
of the base layers in place. A fix of this design would most likely touch the
configuration handler (a field decode or a read-back word), the LMS and MLSE
control (a strobe, a counter, the freeze condition), the egress framing (the
valid and data alignment), or one bit of a datapath (a sign, a rounding bit,
an inverted select). Such fixes need a few simple gates, a two-input mux and
one or two register bits, next to the logic they change. Every group holds the
same mix, all in LVT: the registers' flops are LVT, and LVT spares keep the
SLVT share where it is.

======================== ========= ==============================================
cell                     per group use
======================== ========= ==============================================
``INVx2``                4         inversion, a mux select, a local buffer
``BUFx2``                2         a repeated or delayed signal
``NAND2x1``, ``NOR2x1``  3 each    gating a strobe or an enable, a decode term
``AOI21x1``, ``OAI21x1`` 1 each    a missing term of a next-state or enable
``AOI22x1``, ``OAI22x1`` 1 each    the same with two terms
``XOR2x1``, ``XNOR2x1``  1 each    a single-bit datapath fix, a parity or sign
``AO22x1``               2         a two-input mux with an ``INVx2`` on the select
``SDFHx1``               2         a new state or pipeline bit, as the registers use
``TIELOx1``              2         ties the group's inputs low
======================== ========= ==============================================

The kit has no mux cell, so an ``AO22x1`` and one of the group's inverters
make the two-input mux. A group is 22 spares and 2 tie cells, 10.6 um of row
in two rows side by side, and 2.86 um2 of cell area.

The spare stage places the groups after global placement, when the units'
registers have their places. It finds each unit's registers by their
instance names and divides the core into 10 by 5 tiles of about 31 um. A tile
gets one group at the centroid of its registers, and a tile with at least 8
control registers (all of ``u_cfg`` and ``u_egress``, and the strobes,
counters and pipeline valid bits of ``u_lms`` and ``u_mlse``) gets one group
in each quarter that holds any, at those registers' centroid. Groups are then
added at the register farthest from any group until every core register lies
within 35 um of a group's anchor. A 35 um wire on M2 adds about 5 ps of wire
delay and 6.5 fF of load at SS (Elmore, with the kit's 46 ohm and 0.185 fF a
micron), well under a gate's delay, so that a spare used from the far edge of
its reach still fits a repaired path. A group stays off the macros and their
halos, the macro channels, 10 um around the clock mux's gates and output
stage, and 3 um from the core's edge.

Every spare and tie cell is fixed and kept from repair, resizing and removal.
Gate inputs are tied low through the group's two tie cells, and gate outputs
are left open. A spare flop's data input is tied low, its clock is on the core
clock tree, which the tree builder balances with the registers, and its scan
enable, scan input and output are part of the scan chains. The chains are
cut by location as before, spares included, so the 16 chains stay balanced,
and each chain takes its spare flops at its end, north to south, so that no
register's scan input comes from a spare and the equivalence check pairs
the registers one to one. The flops get
their dont_touch only after the clock tree is built, since the tree builder
stops on a dont_touch sink. To use a spare flop, cut its data input from the
tie and connect the new logic. It stays on the ungated core clock and in its
chain. ``make check-spares`` reports the spares by kind and unit, the largest
distance from a core register to a group, and fails on a spare that is
missing, moved off its group or connected.

On R25, the present layout, the stage placed 72 groups with 1,584 spares
(144 of them flops) and 144 tie cells. These 1,728 cells take 205.8 um2 of
cell area and are 0.96% of the layout's 179,254 standard cells. The core
register farthest from a group lies 31.42 um from it (``make check-spares``
on R25).

RTL freeze
----------

The RTL is frozen at commit 059db50. The last changes before it came from the
layout and sign-off runs: the reset scheme (``rst_n`` reaches only the two
stages of the core reset synchronizer, from the crossings check), the
asynchronous clear of the east port's registers (synthesis relaxed its clock
around the old gated port), and carry-save products in the transforms with
fewer loads on their digit and strobe registers (placed timing). A later RTL
change needs a reason from a report, a review or a failing test, and is
recorded with it in the runs table.
