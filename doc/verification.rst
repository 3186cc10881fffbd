Verification plan
=================

The testbench ``eq_slice_tb`` drives the slice at its ports only and compares
the east port with the bit-exact reference model. It has eleven runs, each
selected with ``+test=NAME``. The reference model writes the stimulus and the
expected east output of every run into case files; the bench reads them with
``$readmemh`` and plays them out.

Running it
----------

Regenerate the cases after any change to the model, the schedule package or
the generator. The generator reads ``PAR`` from the schedule package, uses
fixed seeds, and prints one summary a run::

    python3 tests/gen_cases.py            # all runs into tests/cases/
    python3 tests/gen_cases.py reset      # one run
    python3 tests/gen_cases.py --par 4 --out /tmp/cases4

Build and run the bench in Verilator from the project's root, with the design
files of ``design.json`` and the macro and cell models under ``tb/``::

    verilator --binary --timing -j 2 --top-module eq_slice_tb -Mdir build/tb_obj \
        $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
        tb/macros/*.sv tb/cells/*.sv tb/eq_slice_tb.sv
    build/tb_obj/Veq_slice_tb +test=workload +period_ns=0.70731

The bench also runs in the four-state simulator of the unit tests, ``$(SIM)``
in ``tools/tools.mk``, with the same files in a list file::

    $(SIM) sim -f FILES.f --top eq_slice_tb --seed 1 +test=workload +period_ns=0.70731

The sign-off command runs every entry of ``bench.plusargs`` in ``design.json``
in Verilator.

A run prints its progress, ``FIGURE`` lines, and last ``BENCH PASS`` only when
every check of the run passed. Any failed check prints a line starting with
``bench: error``, and the run ends with ``BENCH FAIL`` and ``$error``. A
watchdog ends a run that takes more than one and a half times its planned
simulated time.

How the bench checks
--------------------

Each case step is one rising edge of a source clock: the bench drives the west
port and ``rst_n``, ``rate_sel`` and ``test_mode`` at the falling edge before
it, and samples the east port at the falling edge after it. ``clk_a`` runs at
``+period_ns`` (0.70731 ns), ``clk_b`` at 1.36533 ns and ``scan_clk`` at 5 ns,
with edge times accumulated so that the mean period is exact. A case can hold
a source high or low from power-up, stop it after a given number of further
rising edges at either level, and start it again, with its first edge half a
period later. No step is ever in the domain of a stopped source, and the bench
fails a run whose step waits on one. ``scan_en`` and ``scan_in`` stay 0.

Every run starts with ``rst_n`` low. Model cycle 0 is the 32nd rising edge of
the selected source after ``rst_n`` rises (interface document, section Reset
and clocks). A step is checked in one of three ways:

* While ``rst_n`` is low and until model cycle 0, ``e_valid`` and all of
  ``e_data`` must be 0 (interface document, section Decision beats). The bench
  also checks them 1 ps after ``rst_n`` falls, while the clock is stopped.
* From model cycle 0, ``e_valid`` and all of ``e_data`` must equal the model's
  value of that cycle (0 outside beats). This is the check of every run except
  the rate switches.
* Across rate switches the core clock stops for a number of cycles that the
  interface document bounds but does not fix, so the bench compares the
  sequence of east beats instead of their cycles. It takes each change of the
  east port once it has settled (at the first event of a later time step, since
  a gate netlist can reach its value in steps) and matches each group of eight
  beats against the expected windows in order. A window that
  straddles a switch may be missing, and may come out with samples that the
  switch mixed; every other window must come out, bit-exact, in order.
  Read-back responses are matched in order against the expected list in the
  same way: a required one that does not come, and one that matches no
  expected response, fail the run. ``e_data`` must be 0 whenever ``e_valid``
  is low.

When rate, mode or reset change, no step is compared across the change of
source clock.

A reset in mid-traffic is placed in the model after the last rising edge before
``rst_n`` falls: the model runs that cycle completely, writes included, and is
then reset.

Every run also checks that no two sources clock the core together, from the
ports alone, so that the same check runs on the netlists. Without cell delays
the east port changes in the time step of the core edge, so the bench assigns
each settled change, while ``rst_n`` is high, to the sources that rose in that
time step. It fails a run on:

* a change with no source rising in its time step;
* a change on source X after changes on Y, when X was left for Y less than a
  period of Y and two of X before (X, then Y, then X again);
* the first change on a new source less than a period of the old one and two
  of the new one after the old source's last change.

Two open gates give the core the OR of their sources, so its edges alternate
between them within a period. The mux never trips the check. Every core edge
is an edge of the owner's source. The old owner closes its gate at the edge
where it sees the change, raises its grant at its next edge at the
earliest, and the new owner needs two edges to synchronize the grant, one to
take it and one to enable its gate, so a hand-over leaves the core without an
edge for more than one period of the old source and four of the new one. A
pass-on or a withdrawal only adds time. After a reset a late domain waits for a
grant once a peer has owned. The check sees a fault only while east beats
change, so the cases that test the mux keep windows flowing through each
hand-over.

The bench's own failures are shown on faulty designs, not on a stand-in: the
sign-off mutant check must see its mutants fail a run (section "Mutants"), the
faulty copies of the RTL in that section each fail a run, and the check of
open gates fails the old ``switch`` run on a copy of the mux whose owner opens
its gate without a grant and the ``clocks`` run on a copy without the mux's
output inverter (a change with no source rising). A case name without case
files ends the run with ``BENCH FAIL``.

All eleven runs together simulate in under 2 s on the RTL at ``PAR = 4``
(Verilator's own figures, ``clocks`` 0.33 s). Building the bench takes most of
the sign-off bench check's time.

Figures
-------

Each run prints ``FIGURE parallelism`` from the schedule package. The other
figures are measured at the ports:

``output_latency_cycles``
    For every answered window whose whole life lies in one clock domain, the
    bench counts source edges from the edge that samples its first west beat
    to the edge that launches its first east beat. The window is identified by
    the content of its eight beats. All such windows in a run must give one
    value, and the bench prints it. Every run prints it, at both rates and on
    ``scan_clk``.

``cycles_per_window``
    The smallest spacing, in edges, of the first east beats of two windows
    that were sent back to back and both answered. Printed by the runs with
    back-to-back traffic.

``update_latency_cycles``
    Printed by ``workload``. After the sustained traffic drains, the bench
    sends one window at step 0 with full-scale random samples, so that its
    bin 64 update is large enough to show in the 18-bit read-back. It reads
    bin 64 back once a period, at ``phi = 0``, from the cycle of the window's
    first beat (``t``) on. A read returns copy A after every write up to and
    including its own cycle, so the first read that differs from the read at
    ``t`` bounds the cycle of the bin 64 write: the bench prints the offset of
    that read from ``t`` and also reports the offset of the last read that
    still showed the old value. With the write at ``t + 100`` and reads at
    ``t + 10 k``, the observation gives 100 at ``PAR = 8`` and 140 at
    ``PAR = 4``. The read cycle is taken as four cycles before its response.

Runs
----

All runs compare every east beat and every read-back response bit-exactly
with the model, cycle by cycle, except ``switch`` and the hand-overs of
``clocks``.

.. list-table::
   :header-rows: 1
   :widths: 12 68 20

   * - Run
     - What it checks
     - Figures
   * - workload
     - 50G on ``clk_a``: preload of all 65 bins (a delay-16 unity response),
       postcursor override, step 2, release of freeze, 64 back-to-back windows
       of a channel with pre- and postcursors and noise, cut from one stream as
       the specification frames them; the override is switched off half-way so
       ``p_est`` takes over. Then the update latency probe. Gives the activity
       for power.
     - all four
   * - rate25
     - The same traffic at 25G on ``clk_b``, with a read-back while adapting.
     - latency, spacing
   * - switch
     - 50G, 25G, 50G, ``scan_clk`` through ``test_mode``, 50G, each change in
       mid-traffic while ``clk_a`` and ``clk_b`` keep running. The bench moves
       its west traffic to the new clock at once, so beats are repeated (50G to
       25G) or dropped (25G to 50G) at the switch. Coefficients are frozen and
       the postcursor overridden, so each window's decisions depend only on its
       samples. Sequence comparison; latency must return to the same value in
       every leg.
     - latency, spacing
   * - packets
     - Every opcode; read-back of all 65 bins while adapting; a read-back and a
       preload of one bin in one period; a second read-back and a second
       preload while one pends; bins above 64 (and that an ignored read-back
       does not block the next one); unknown opcodes 0, 6, 9 and 15; override
       values 127, -128 and off; freeze with other bits set; two sample beats
       with ``w_pkt`` high whose data decode as a preload and a read-back; a
       packet in place of a sample beat, which breaks its window.
     - latency, spacing
   * - freeze
     - Windows every three periods; freeze and release packets at each phase of
       the period (the updater's sampling cycle moves across them), each with a
       preload pending of a bin that the update is about to write; read-back of
       the preloaded bin and of bin 64 after each. Then a freeze held over 20
       back-to-back windows (more than 16 periods and more than 16 spectrum
       slots), a preload while frozen, release, and 16 more windows with
       read-back.
     - latency
   * - saturate
     - Preload of +max, +max - 15, +max - 16, +max - 17, -max, -max - 1 and
       values around the rounding steps of read-back, each in I and in Q;
       read-back of all 65 bins;
       windows on the saturated products. Then step 0 with a full-scale DC and
       Nyquist input until bins 0 and 64 reach both updater limits, with
       read-back of both bins each period. Then one bin of every lane is driven
       into both limits of I and Q by a full-scale tone, and full-scale DC and
       Nyquist take bins 0 and 64 past the gradient limit.
     - latency
   * - passthru
     - Unity coefficients at delay 0 and delay 16, override 0; DC at four
       levels, two Nyquist patterns, two impulses, a ramp and 24 full-scale
       square waves, three at one bin of each row of the spectrum. With
       ``p = 0`` each decision shows the sign and ``|y| / 8`` of its output,
       so the decisions show ``y``. The generator also checks ``y`` against
       ``4 x[i + 32 - d]``: DC and Nyquist are exact, the others within the
       specified 3 LSB (1 LSB seen). It stops with an error unless every
       Booth digit of the spectrum takes each value that it can reach in
       every lane of the multiply, in I and in Q, against a nonzero real and
       imaginary gain.
     - latency
   * - adapt
     - 120 windows of a channel with one precursor and one postcursor, step 0.
       Prints the squared error per released sample from the model at the start
       and over the last 40 windows, beside a variant with the gradient
       constrained to 33 taps computed in the generator with the same loop
       delays. For information only; the RTL has no constraint.
     - latency, spacing
   * - reset
     - Continuous traffic through 20 resets, one in each phase of the period at
       each rate (``clk_a`` for the first ten, ``clk_b`` for the rest, switched
       in reset), with updates in flight, so some are left partly written. Each
       release is placed so that the first accepted edge falls on each beat of
       a window and on the idle beats; on the idle beats a packet arrives in
       the first accepted cycle. After each release the bench sends release of
       freeze, step and override again and reads back bin 64 and one other bin.
       Ends with plain traffic and read-back of eight bins.
     - latency
   * - framing
     - Back-to-back windows, a start at a wrong phase while busy, short (7, 6
       and 4 beats) and long (9) windows, a window straight after each dropped
       one, a start at offset 8 of an accepted candidate, a start 9 cycles
       after a window and one 77 instead of 80 cycles after, a start at any
       phase when nothing is in flight, a start inside a short candidate with
       nothing in flight (ignored), sparse windows, and random data on idle
       beats. Long windows of 9, 10 and 12 beats one period after a kept window,
       a long window before a wrong-phase candidate, and a window at every start
       10 to 25 cycles after a long one.
     - latency
   * - clocks
     - Sources that stop, rest and start, with windows back to back through
       each hand-over and required windows after it: ``clk_b`` and
       ``scan_clk`` resting high from power-up with 50G traffic; ``clk_a``
       stopping high while it drives the core, ``rate_sel`` falling and a
       reset, then 25G traffic (these two cycle by cycle); two exits from
       test mode into ``func_25g``; two exits from test mode into ``func_50g``
       as a ``clk_a`` that was stopped through the reset (high, then low)
       starts. Last, twice, ``clk_a`` stops, is selected and deselected four
       ``clk_b`` cycles later, so that ``clk_b``'s domain takes back its grant
       and keeps the core, and is selected again as it starts. That part
       goes beyond the interface's rules, which ask the old source of the
       second change to run 8 more cycles. Then, within the rules, double
       changes whose first source stops after its 8 cycles (``clk_a`` to
       ``clk_b`` to ``scan_clk`` 2.339 and 2.531 ns apart; ``scan_clk`` to
       ``clk_a`` to ``clk_b`` 15.294 ns apart, with ``clk_a`` stopped after
       its 8 from the second change), and three exits from test mode whose
       middle ``clk_a`` stops after its 8 cycles from the second change while
       ``scan_clk`` runs, is selected again while stopped, and starts 0,
       17.7 and 39.6 ns later. Last, four double changes whose first change
       comes 2 to 20 ps after an owner edge that counts as the first of the
       owner's 8 cycles, as for a select that a synchronizer takes one edge
       late: ``clk_a`` to ``clk_b`` to ``scan_clk`` with the second change
       0.153 ns after ``clk_a``'s 5th edge, and three times ``scan_clk`` to
       ``clk_a`` to ``clk_b`` with ``rate_sel`` falling 0.519 and 1.227 ns
       after ``scan_clk``'s 5th edge and, in the last, 0.181 ns after it and
       7 ps after a ``clk_a`` edge that counts as the first of ``clk_a``'s 8.
       Each old source stops after its counted 8 rising edges. Read-backs are
       sent every third window. Each
       hand-over is placed so that east beats change where a faulty mux would
       open two gates.
     - latency

Mutants
-------

``make bench`` also runs the sign-off mutant check, which draws 30 mutants
over all modules and 20 in control logic and needs 26 and 14 of them caught.
In S29 it passes with 28 of 30 and 20 of 20 caught (three more mutants of the
draw are proved equivalent). Two survivors are left open, one in the Booth
digits of the multiply and one in the clock mux (below). The forward
transform's drain, an open survivor of an earlier draw, is kept below with its
argument.

Three mutants of the clock mux survived S21, because every source ran all the
time and the bench could not see two gates open together. The run ``clocks``
and the check of open gates (section "How the bench checks") answer two of
them, which S23 catches: ``withdraw`` stuck at 0 where ``clk_b``'s domain
clears its grant (the grant stays up after a withdrawal, and ``clk_a`` takes
it when it starts again while ``clk_b``'s gate is still open), and the
inverted ``hand_over && (|take)`` of ``clk_b``'s domain (``clk_b`` owns
without a grant when test mode ends, 7 ns before ``scan_clk``'s gate closes).
Within the interface's rules ``clk_b``'s domain never withdraws a grant: a
grant raised at most two ``clk_b`` cycles after the change that deselects
``clk_a`` is passed on by ``clk_a`` about 4.9 ns after that change, before its
eight cycles (5.7 ns) end. The run reaches the withdrawal only by stopping
``clk_a`` while it is named, beyond the rules.

The third survivor, ``owned`` stuck at 0 in ``scan_clk``'s domain, stays
open. The synthesis front end writes the flag as ``owned <= owned | (state ==
OWN)`` and the mutant clears the held term, so the flag follows ``OWN`` instead
of staying set. A source that starts fresh from reset then sees no owner only
once ``scan_clk`` has left ``OWN``, which closes its gate. The fresh source then
owns at once instead of taking ``scan_clk``'s grant, and its first core edge
comes one of its cycles earlier. No gate is open at that time, since a peer
that owns has its own flag set, so no check of the interface's rules can see
it; the run ``clocks`` fails on a copy of the RTL that never sets the flag.
This is an argument, not a proof.

A wrong upper clamp in the updater's final limit of lane 2 (``!value[WI-1]``
stuck at 1, which writes 0 instead of +max) survived while the saturation run
drove only bins 0 and 64 into the limits. That run now also preloads one bin of
every lane (bins 3, 12, 17, 31, 34, 46, 53 and 56, one in each column) at a
corner made of +max, +max - 15, -max and -max - 1, and sends 24 windows of a
full-scale tone at each of these bins with step 0. The updates of one tone pile
up past zero during the loop delay, so each bin runs into the opposite limits
and back, and it is read back every period. Full-scale DC and Nyquist windows
then take the updates of bins 0 and 64 past the 24-bit limit that the updater
puts on the scaled gradient before it subtracts. The generator stops with an
error unless each of these bins is clamped at both limits in I and in Q (in I
only for bins 0 and 64), a later read-back shows each limit, and bins 0 and 64
reach the gradient limit in both directions. On copies of the RTL with a wrong
clamp in the final limit of any of the four datapath lanes of the updater
(lane ``l`` serves lanes ``l`` and ``l + 4``), in I or in Q, in the bin 64
limit, or in the gradient limit of lane 0, the saturation run fails. The
earlier run, with bins 0 and 64 alone, failed only for lane 0 and bin 64.

Note that the gradient limit of datapath lanes 1 to 3 never acts. A full-scale
tone at any bin other than 0 and 64, with the error at its limit in every
position, gives at most about two thirds of it, so no run can catch a fault
there. This is a bound from a search over tones, not a proof.

The multiply recodes the 14-bit spectrum into seven radix-4 Booth digits. A
spectrum part sets the top digit (digit 6) only above 2047 or below -2048, and
the runs reached it only in word 0 of lane 0, through the DC and Nyquist
inputs. The ``+2`` and ``-2`` of digit 5 need a part between 1536 and 2560 in
magnitude, which the I part of lanes 1 to 3 never had. On copies of the RTL
with the one or sign select of digit 6 stuck in any lane, in I, in Q or in the
gain-crossed term alone, or with the two select of digit 5 stuck at 0 in the I
part of lanes 1 to 3, every run passed. The passthru run now sends full-scale
square waves at bins 1, 11, 21, 31, 33, 43, 53 and 63, one in each row, so
every lane of the multiply sees two of them. The fundamental lies on each axis
and on a diagonal. An axis gives a part of about 2560 and a diagonal about
1810 in both parts. On each of those copies the passthru run fails, and a
sweep over the one, two and sign selects of every digit in every lane found no
other stuck select that the runs miss, apart from the two select of digit 6.

The open survivor in the multiply is ``bits[12]`` stuck at 1 in ``~bits[2*k]``
of ``u_booth_im`` in lane 2. It clears the term of the two select of digit 6
that is set only for a part at or below -6145. The forward spectrum of six-bit
samples never exceeds 128 x 32 = 4096 in magnitude, so no input at the ports
sets the two select of digit 6 in any lane and no run can catch a fault that
only changes it. The unit test of the multiply drives the whole 14-bit range
and catches it. A copy of the RTL with the same fault passes every run, as
expected.

The open survivor in the forward transform is ``drain_run`` stuck at 1 in
``drain_run || in_keep`` in the transform of the samples. At ``PAR = 4`` the
drain passes the beat sums of a kept window to the column DFT for 14 cycles
from offset 8. With the fault it also runs after a dropped window. Nothing is
emitted for that window, because the split and the output start only for a
kept window, so the fault can only change the valid flags of the twiddle
stage, the column sums and the two registers that hold the last columns. No
run shows a difference at the ports, and the following argument says that none
can on this RTL:

* A dropped window has a drain only if beats 0 to 7 are valid and so is the
  beat at offset 8 (a long window). A short or broken window never delivers
  beat 7 to the transform.
* While a kept window is in flight, a long window is accepted only a whole
  number of periods after it, so its drain starts 20 cycles after that of the
  kept window at the earliest. Its first column sum reaches the column
  registers five cycles after the split of the kept window has read them for
  the last time.
* The next kept window restarts the drain at its own offset 8 and writes the
  column sums and both column registers before its split reads them. The
  clock gate of the transform can stop a drain after a dropped window and
  resume it at the next valid beat, which only moves the same writes later,
  ahead of that restart.

The argument has not been proved, so the item stays open. The framing run
covers these cases at the ports: long windows of 9, 10 and 12 beats one period
after a kept window, a long window followed by a candidate at a wrong phase,
and, with nothing in flight, a window at every start from 10 to 25 cycles
after a long one. On a copy of the RTL with the fault, the forward spectrum
stayed identical in every valid cycle over the framing run and over random and
directed framing sequences with about 550 drains after dropped windows, and
every run passed. If you rework the forward transform, check the second point
again, because a longer pipeline between the drain and the split removes its
margin, and the framing run is where a fault would show.

The earlier survivors in the framing logic (a start inside a candidate) and
in the Q read-back saturation were answered by the framing and saturation
runs as they now stand.

Checks on the layout
--------------------

The project's own checks run on the routed layout after the sign-off command
(``make signoff``), and in CI. Each has a self-test that feeds it a bad input
and must see it fail.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - target
     - what it checks
     - bad input of its self-test
   * - ``check-scan``
     - Shifts a random pattern through all 16 chains of the routed netlist at
       ``scan_clk`` (delay-free cell models from the kit's Liberty, four-state
       simulator). Each chain must return every bit after its stitched length,
       inverted once a stage.
     - chain 0 claimed one flop longer
   * - ``check-clocks``
     - Clock arrival at the core registers from ``clk_a``, ``clk_b`` and
       ``scan_clk``, each in its own mode, with extracted parasitics
       (``flow/check_clocks.tcl``). At the slow corner the mean arrival,
       taken midway between early and late over the core registers, must lie
       within 380 +- 10 ps, and the skew, latest minus earliest late arrival,
       must stay within 60 ps. The fast corner is printed for information.
     - the first tree buffer swapped for BUFx2 RVT (mean and skew too high),
       and the first buffer of the root delay's inverted string taken out
       (mean too low)
   * - ``check-mux-enables``
     - Setup and hold of each mux gate's enable against its own source clock,
       at the slow and the fast corner, with no case analysis on the gates.
     - source periods cut to a tenth
   * - ``check-mux``, ``check-mux-netlist``
     - Select changes at random phase among ``clk_a``, ``clk_b`` and
       ``scan_clk``, two changes in one hand-over, and old sources that stop,
       watched at the core clock. On the RTL, and on the routed mux and clock
       tree with extracted delays at the slow and the fast corner.
     - RTL gate without its latch; routed ``clk_b`` gate enable 30 ns late;
       three variants of the mux output (section "The clock mux check")
   * - ``check-slvt``
     - SLVT share of the final layout's instances, at most 32%, fill, decap and
       tap cells left out.
     - every LVT cell made SLVT
   * - ``check-xcheck``, ``check-xcheck-netlist``
     - Four-state reset from an unknown start at both rates: ``e_valid`` must be
       known in every ``clk_a`` cycle during and after reset, in the RTL and in
       the routed netlist.
     - RTL with an undriven ``e_valid``
   * - ``check-floorplan``
     - Utilization counted as the plan says, macro edges, orientation and
       channels, keep-outs, pin sides and routing layers, on the placed design.
     - seven broken copies of the placed DEF
   * - ``check-eco-selftest``
     - The repair on the routed wires (``flow/eco.mk``) stops when a cell that
       it must keep, such as a clock tree buffer, changes master, place or
       orientation, or when the router leaves a violation.
     - a tree buffer resized in the main mode's session
   * - ``handoff``
     - Every hand-off view read back and compared with the final layout
       (integration guide, section "Hand-off views"). The timing model check
       failed on R17 (release 1.0) at one scan input and passes on R18 and
       R19, which buffer each scan input beside its pin; CI runs all seven
       checks.
     - eight broken views (``handoff-selftest``): a GDS without one cell, half
       a database, a LEF without ``w_valid``, a netlist without one instance,
       a SPEF without one net, an input delay 10 ps late, a timing model with
       its tables scaled by 1.1, and the slow model named as the fast one
   * - ``check-spares``
     - The spare groups of the final layout against the plan that the spare
       stage wrote (``flow/check_spares.py``): every spare and tie present,
       fixed, in place and within its group; gate inputs only on their
       group's ties and gate outputs open; each spare flop's data on a tie,
       clock on a clock net, scan enable on the enable tree and output only
       into the scan chain; every core register within 35 um of a group.
       It reports the count by kind and unit, the area and the share.
     - a spare flop removed, a spare gate moved 20 um, a spare gate's output
       put on a functional net (``check-spares-selftest``); eleven broken
       copies of the small layout of ``tests/spares`` (``check-spares-fixture``)
   * - ``clock-reading``, ``clock_trim``
     - A report and a flow stage rather than checks: the mean clock arrival
       read as the sign-off command reads it (``flow/clock_trim_measure.tcl``),
       on the final layout and, for the trim, on the routed one. The trim
       fails when no choice of cells brings the mean within 1 ps of its aim.
     - the trim aimed 40 ps over the target (``clock-trim-selftest``)
   * - ``clock-stages``
     - A report rather than a check: the rise and fall delay of each stage
       of the clock paths from the routed SDF at SS and FF
       (``flow/clock_stages.py``), with the distortion (falling less rising
       arrival) at the mux output and at all core register clock pins from
       each source. It fails only where it cannot follow a path: a delay it
       cannot read, a cell of unknown polarity, a core register reached at
       the inverted polarity or not reached at all.
     - the output inverter's falling delay 5 ps longer (must move the mux
       output by 5 ps), and one register's clock wire taken out (must fail)

The routed netlist of R9 failed ``check-xcheck-netlist``: ``e_valid`` was
unknown for one ``clk_a`` cycle at ``rate_sel = 1`` and two at
``rate_sel = 0`` right after ``rst_n`` rose, although the RTL stayed known.
Since the reset scheme of R11, in which ``rst_n`` reaches only the two stages
of the core reset synchronizer, the check passes on the routed netlist (R11,
R15, R16, R17, R19) and runs in CI (CI10 and later).

The clock mux check
~~~~~~~~~~~~~~~~~~~

``make check-mux`` runs the mux RTL with seed 1. ``make check-mux-netlist``
runs the routed netlist with its extracted delays at the slow and the fast
corner, once for each seed of ``MUX_SEEDS`` (1, 2 and 3 unless you set it),
keeps each run's log in its own folder and prints a table of the shortest
phases of every run. It fails when any run fails. Both use one testbench
(``tests/mux/tb_mux_check.sv``), which drives only the mux's ports and watches
the core clock at the mux output and at the core registers. A run has 6 reset
acquisitions, 240 single select changes (half of them with the old source
stopped after its 8th edge), 90 double changes within one hand-over and 45
sources stopped too early and recovered by a reset, all at random phases. A
stopped source rests high or low, drawn at random, and an unselected source
rests at its drawn level from power-up until it is started. Seven directed
items follow:

* 13 power-up resets, the first from the simulator's unknown start and 12
  with each gate's latch drawn open or closed, with the unselected sources
  resting high;
* 30 owners that stop right after a rising edge with their gate open, each
  followed by a select change and a reset, over all six ordered pairs;
* 80 sources that were stopped when ``rst_n`` rose and are selected before
  their first edge or at their first, second or third edge, over every pair
  in both rate modes and into and out of test mode, each followed by a change
  back;
* 1,536 double changes over all 12 ordered triples, at gaps of 0 to 16 cycles
  of the first source in eighths of a cycle, with the middle source stopped
  after 8 of its cycles counted from the second change;
* 3,072 double changes over the same triples at gaps of 0 to 16 cycles in
  sixteenths of a cycle, where the first source stops after 8 of its cycles
  counted from the first change whenever the final source is another one,
  and the middle source stops after 8 of its cycles counted from the second
  change in every other trial;
* 540 exits from test mode followed by a change of ``rate_sel`` 0 to 80 ns
  later (in steps of 0.05 ns from 20 to 30 ns), in both rate modes, with the
  middle rate clock stopped after 8 of its cycles counted from the second
  change and ``scan_clk`` kept running. Once the core runs on the other rate
  clock, the stopped one is selected again and started 0 to 40 ns later;
* 540 double changes over the six ordered triples of distinct sources, where
  the first change comes 2 to 20 ps after an owner edge that counts as the
  first of the owner's 8 cycles, as for a select that a first synchronizer
  stage takes one edge late. The second change is swept from a quarter cycle
  before the owner's 4th edge to a quarter cycle after its 6th, and from 0 to
  1.5 ns after its 5th, and in every third trial it comes 2 to 20 ps after
  the middle source's nearest rising edge, which then counts as the middle
  source's first. The owner stops after its 8th edge and the middle source
  after its 8th from the second change.

The netlist runs take the fifth and sixth items at half that density and the
last at the same. On the routed netlist a select reaches each
synchronizer's first stage 12 to 18 ps before the source clock does, so the
netlist run takes, from the cut SDF, the clock's rising delay to that flop's
``CLK`` pin less the earlier of the select's rise and fall delays to its
``D`` pin, and places each late change that offset plus 2 to 20 ps after the
source's port edge, still counting the port edge as the owner's first. No
other source's edge may lie in the span from the port edge to the change. The
RTL run uses offsets of zero, and a run stops if an offset is missing,
negative or above 332.7 ps. The summary prints the offsets of every run.

For the netlist, ``tests/mux/cut_netlist.py`` takes out of
``build/route/eq_slice.v`` every cell named ``u_clk_mux.*``, all the logic
between those cells and the ports ``clk_a``, ``clk_b``, ``scan_clk``,
``rate_sel``, ``test_mode`` and ``rst_n`` (clock input buffers, hold buffers,
the selects' input buffers), and the core tree's buffers and inverters down to
three core registers that hang on such cells alone. It fails when that logic
reaches a register outside the mux, a port other than these six or a net
without a driver, and prints how many cells it kept. ``flow/write_sdf.tcl`` writes the delays of the whole routed database
with extracted wires, with all three source clocks and no case analysis, and
``tests/mux/cut_sdf.py`` keeps the rows of the kept cells.

The mux output is found by structure, as the one ``u_clk_mux.*`` cell that the
core registers' clocks reach through buffers and inverters outside the mux
(the inverter ``u_clk_mux.u_clk_out`` behind the NOR3). The cut fails unless
there is exactly one such cell and every source reaches it at the source's own
polarity. The walk down the tree counts inverters, and a register whose clock
is inverted from the sources is left out. You read the clock at the output pin
of the mux output cell, before its wire delay, and at each kept register's
``CLK`` pin, after its wire delay.

The testbench learns the rise and fall latency of each source at the mux output
and at each register pin from the first pulse after a reset into that source,
and compares it with the sum of the SDF's delays along that path, which shows
that every delay on the clock paths was annotated. It then checks the items
below. The latency, edge, pulse and phase items are checked at the mux output and
at every register pin, and the hand-over items at the first register pin.

============================== ===================================================
item                           pass condition
============================== ===================================================
latency                        learned latency within 0.05 ps of the SDF's sum
source of each core edge       every rising edge lies within 0.2 ps of one
                               source's rising edge plus that source's latency
whole pulses                   every high phase is one whole pulse of its source,
                               except one that a source resting high began before
                               a reset or at power-up, which must end after the
                               release and before the acquisition
phases at the sources          every high and low phase, with each core edge moved
                               back by its latency, at least 353.7 ps
phases at the mux output       every high and low phase at least 353.7 ps
phases at the register pins    every high and low phase at least 353.7 ps
latency return                 after every change the new source reaches the core,
                               at its own latency
hand-over                      the old source stops by its 8th edge after the
                               change and the new one starts by its 12th edge
                               after that; the third source never drives the core
one gate open                  no gate opens while another is open (RTL)
gate clock inputs              the AND ahead of each gate changes only with the
                               gate's enable and output low, except when it
                               closes a gate left open under a source resting
                               high in reset
power-up, stopped high         the selected source reaches the core at its 7th
                               edge after ``rst_n`` rises
fresh source                   as the hand-over, then the change back also
                               passes it
middle source stopped          the final source reaches the core by its 12th
                               edge after the later of the middle source's 8th
                               edge and the first source's 8th edge
first source stopped           as the middle source stopped, with the stopped
                               sources still stopped; the middle source never
                               drives the core after its 8th edge
late first sample              as the first source stopped
rate clock selected again      the other rate clock as the middle source
                               stopped, then the one selected again by its 12th
                               edge after the later of its start and the running
                               clock's 8th edge; ``scan_clk`` never drives the
                               core after its 8th edge
double change                  the first target drives the core for at most 4 of
                               its edges after the second change
reset                          the selected source reaches the core at its 7th
                               edge after ``rst_n`` rises, and no source edge
                               later than 300 ps after ``rst_n`` falls does
============================== ===================================================

On the netlist the acquisition may be at the 6th or the 8th edge when ``rst_n``
rises within 300 ps of a source edge, which is the synchronizer's window that
the specification allows. The RTL run has neither this window nor the 300 ps
after ``rst_n`` falls.

Each column names the run that gave it. The RTL column and the R11 columns
come from the check's first run, on the routed layout of R11 (922168c), and
the RTL check passes again in CI10 on R15's RTL. The R15 and R16 columns come
from the record of R16, which ran the present check on both layouts with
seeds 1 to 3, each giving the same figures, except R15's latency return,
which comes from R15's own record. The R17 columns come from the check on
R17, where seeds 1 to 3 again give the same phases and hand-over figures, and
the R19 columns from the check on R19, the layout of release 1.1, again the
same for seeds 1 to 3; at FF its shortest phase at the mux output is a high
one. The mux output was first watched for R16, and a figure that no record
gives is marked as not recorded.

=================================== ========== ========== ========== ============ ============ ========== ========== ========== ========== ========== ==========
figure, seed 1                      RTL        R11, SS    R11, FF    R15, SS      R15, FF      R16, SS    R16, FF    R17, SS    R17, FF    R19, SS    R19, FF
=================================== ========== ========== ========== ============ ============ ========== ========== ========== ========== ========== ==========
cells simulated                     mux RTL    333        333        not recorded not recorded not        not        340        340        356        356
                                                                                               recorded   recorded
``clk_a`` rise, fall latency, pin 0 0, 0 ps    309.9,     199.0,     not recorded not recorded not        not        390.8,     245.4,     401.7,     255.3,
                                               349.6 ps   214.3 ps                             recorded   recorded   399.2 ps   251.1 ps   404.9 ps   257.7 ps
shortest phase at the sources       353.70 ps  353.70 ps  353.70 ps  353.70 ps    353.70 ps    353.70 ps  353.70 ps  353.70 ps  353.70 ps  353.70 ps  353.70 ps
shortest phase at the mux output    not        not        not        337.57 ps    343.74 ps    351.09 ps  352.90 ps  350.61 ps  352.81 ps  353.59 ps  353.61 ps
                                    watched    watched    watched
shortest phase at the register pins 353.70 ps  313.98 ps  338.33 ps  321.90 ps    337.66 ps    345.75 ps  348.07 ps  345.29 ps  348.06 ps  350.49 ps  350.33 ps
changes with the latency returned   330 of 330 330 of 330 330 of 330 every change every change 330 of 330 330 of 330 330 of 330 330 of 330 330 of 330 330 of 330
latest old edge, latest new edge    3, 5       3, 5       3, 5       not recorded not recorded 3, 5       3, 5       3, 5       3, 5       3, 5       3, 5
result                              pass       fail       fail       fail         fail         fail       fail       fail       fail       fail       fail
=================================== ========== ========== ========== ============ ============ ========== ========== ========== ========== ========== ==========

No run record holds R11's 313.98 ps. The listed miss written with it gave
322.0 ps at the slow corner for the same layout, so take the R11 columns as
the history of the check.

The repaired mux and the present check give the figures that stand. The RTL
column is ``make check-mux`` with seeds 1 to 96, and the R25 columns are
``make check-mux-netlist`` on R25 with seeds 1 to 3, which give the same
phases. R23 gave 353.57 and 353.15 ps at SS and 353.20 and 350.03 ps at FF,
and R21 353.51, 349.45, 353.54 and 349.18 ps.

=================================== ============ ============ ============
figure                              RTL          R25, SS      R25, FF
=================================== ============ ============ ============
shortest phase at the mux output    353.70 ps    353.58 ps    353.65 ps
shortest phase at the register pins 353.70 ps    351.31 ps    349.75 ps
power-up resets                     13 of 13     13 of 13     13 of 13
owners stopped high                 30 of 30     30 of 30     30 of 30
sources fresh from reset            80 of 80     80 of 80     80 of 80
double changes, middle stopped      1,536 of     1,536 of     1,536 of
                                    1,536        1,536        1,536
double changes, first stopped       3,072 of     1,536 of     1,536 of
                                    3,072        1,536        1,536
rate clock selected again           540 of 540   340 of 340   340 of 340
double changes, late first sample   540 of 540   540 of 540   540 of 540
gates opened together               0            0            0
gate clock inputs changed wrongly   0            0            0
result                              pass         fail         fail
=================================== ============ ============ ============

The RTL run gives the synchronizer no window where ``rst_n`` rises in the
same time step as a source edge. On R23's RTL seed 89 met that coincidence
and failed one reset acquisition, and on the present RTL no seed of 1 to 96
meets it. On R25 every item but the phase limits passes, and every phase is
at or above R21's figure. The cells on ``clk_a``'s way to the mux output
keep the flavours chosen on R23 (run record of R24 and R25).

The routed netlist fails the phase limits at both corners and passes every
other item, on R11 also with seeds 2 to 8. Switching is not the cause: every
phase at the sources is 353.70 ps, so the short phases come from the clock
path alone, which passes the falling edge of ``clk_a`` later than the rising
one. On R15 the difference came to about 32 ps at the core registers at the
slow corner, of which the mux's OR3x2 gave 17.3 ps and each of the seven
buffers on the path 1.9 to 3.3 ps.

R16 replaced the OR3x2 by a NOR3x2 and an INVx8 and added the root delay, and
R17 keeps that path. By the slow SDF of R17 the falling edge reaches the mux
output 3.1 ps after the rising one. The port buffer gives +2.6 ps, the clock
gate +3.8 ps, the NOR3 -0.3 ps and the inverter -2.8 ps, and the wires make up
the rest. The gate's share went from -2.1 ps on R15 to +3.8 ps, because its
clock input comes over the long wire from the port buffer with a slower slew.
Below the mux each root delay pair gives -1.0 ps and the pair that drives the
tree -4.0 ps. These 8 ps offset part of what the tree buffers add, and the
falling edge reaches the registers 8.4 ps late. On R16 the same path gave
2.6 ps at the mux output and about 8 ps at the registers. The limit is exactly
half a period of a source with 50% duty and leaves no room for any difference.

R19 is the third design of the path, made from each stage's rise and fall
delay (``make clock-stages``; record ``runs/r19_clock_edges.rst``): a
buffer at each port and one at each gate, a tree of matched-stage buffers
whose padding buffers are inverter pairs, and a root delay whose buffers run
on the inverted clock. By its SDF the falling edge of ``clk_a`` reaches the
mux output 0.11 ps after the rising one at SS and 0.09 ps before it at FF,
and the core registers -1.25 to +4.30 ps (SS) and +1.13 to +3.76 ps (FF)
after it. The check reads 353.59 and 353.61 ps at the mux output, 0.06 and
0.04 ps under what it accepts, and 350.49 and 350.33 ps at its registers.
The item stays a listed miss: the limit leaves 0.005 ps, under the SDF's
0.01 ps step, and the stages' differences vary from branch to branch and
between the corners, which the run record gives with each stage's figures.

Setup and hold are not checked in this simulation, because the synchronizers'
first stages sample asynchronous inputs on purpose. ``check-mux-enables``
covers the gate enables. Conditional delays of the SDF are left out, and each
cell takes its plain delay for each pin pair.

Each target has a self-test, which must fail with partial pulses:

* ``check-mux-selftest`` runs the RTL with a clock gate that has lost its
  latch (an AND of clock and enable), which gives zero-width pulses.
* ``check-mux-netlist-selftest`` sets the clock-to-output delay of the
  ``clk_b`` gate's enable flop to 30 ns in the slow corner's SDF, so that its
  gate is still open when the next source opens its own.

``make check-mux-output-selftest`` (``tests/mux/output_selftest.sh``) tests
the search for the mux output. ``tests/mux/nor_output.py`` makes three
variants of the routed cut, which ends in the NOR3 and the output inverter
(an INVx6 in R25), and rewrites a cut that ends in an OR3 into a NOR3, an
INVx8 and one root pair first. The first variant adds a register on the
inverted branch behind the first root inverter. The cut must take the output
inverter as the mux output at the sources' polarity, keep the NOR3, the
output inverter and every root inverter, and
leave that register out. All 12 latencies must match the SDF, and the run may
fail the phase limits alone, as the routed netlist does. The second variant
hangs the register on the NOR3's output, which the cut must refuse as a
second mux cell on the tree. The third takes the output inverter out, which the cut must
refuse as a mux output inverted from the sources.

Known limits
------------

* The rate switches run with frozen coefficients. They show that windows and
  latency survive a switch, not that an update in flight does.
* The run ``reset`` takes the model's reading that an update write in the last
  cycle before ``rst_n`` falls is made. The interface document does not say
  whether that write lands.
* ``passthru`` cannot show ``y`` beyond ``|y| = 56``, where the reliability
  saturates, nor a 1-LSB error that does not cross a multiple of 8.
* No run uses ``test_mode`` with ``scan_en`` high; scan shift is not part of
  this bench.
* The check of open gates sees two open gates only while the east port
  changes, and only without cell delays. The clock mux check judges pulse
  widths and gate overlaps with the routed delays.

What is closed and what is open
-------------------------------

Closed: the specification, the interface document, the integration notes,
the design review's table, the bit-exact reference model (``model/``), the
RTL of every unit at full size, the testbench with eleven runs that all pass
at ``PAR = 4``, the unit tests, the constraints of the three modes, and the
flow from synthesis through the spare cells, scan stitching, clock tree with
its root delay, routing, the root delay trim, the repair stage on the routed
wires, fill and GDS, with the project's own checks on the layout (section
"Checks on the layout") and the hand-off views. The RTL was frozen at
059db50; 7bd0e54 changed the clock mux's output cell for the failing mux
check, fa1b82e and 1a5af95 repaired the clock mux, 383334a and f3df19b
repaired it again, and 6c45745 made its owner grant one edge earlier
(section "The clock mux check"). This section describes R25 and S29, the
whole sign-off run on R25, which passes (SIGNOFF PASS, 28 checks). S27, the
same command on R24, had failed the electrical check alone, on the scan
enable tree that R25's step after the repair mends.

Open, each with its row in ``signoff/pending`` where a check fails:

* The clock mux check on the routed netlist (``make check-mux-netlist``) fails
  its phase limit of exactly half a ``clk_a`` period: on R25 353.58 ps at the
  mux output and 351.31 ps at the core register pins at SS, 353.65 and
  349.75 ps at FF (seeds 1 to 3), against 353.65 ps with the check's
  tolerance (R23: 353.57, 353.15, 353.20 and 350.03 ps; R21: 353.51, 349.45,
  353.54 and 349.18 ps). By R25's SDF the falling edge of ``clk_a`` reaches
  the mux output 0.12 ps after the rising one at SS and 0.05 ps before it at
  FF, and the core registers +0.02 to +3.15 ps (SS) and +2.21 to +4.74 ps
  (FF) after it. Every other item of the check passes. It runs in ``make
  signoff``; its self-tests run in CI.
* The own equivalence check's self-test (``make equiv-selftest``) fails on
  R25: with its gate changed in the layout netlist, the layout job finds the
  register behind it different but answers inconclusive, because 16 merged
  registers, 8 clock gates and 144 spare flops have no partner by name, and
  the trace job finds no relation. Its case with the gate changed in the
  synthesis netlist finds it. So on R25 the layout job is not seen to fail
  on a bad input (run record of R24 and R25).
* The slice has 148,071 synthesized cells against the plan's 85,000 and the
  machine's stated fit of about 110,000 in one level, and the layout 179,254
  standard cells, with 8,009 cells added by the repair on the routed wires,
  most of them hold cells of its 18 ps hold target. The specification says
  by unit where the cells go (section "Size").
* Two mutants survive (section "Mutants"). A withdrawal of the clock mux that crosses an
  acknowledge in flight leaves a second grant for an owner to absorb, and a
  grant cleared in the instant its taker samples it can leave that domain
  half taken; no run shows either. On the netlist the mux check keeps other
  sources' edges clear of a late change's span at the ports alone, while one
  select's sample offsets differ between the sources by up to 3.1 ps on R25,
  so in a trial drawn near 2 ps another source's edge up to about 1.1 ps
  before the owner's port edge can take the change already (by reasoning).
* The slice bench's run ``clocks`` has 1,003 of its 1,024 entries, so a new
  leg must fit in 21 more or the bench's limit must grow.
* What S29 leaves unjudged on R25, by its own notes: its DRC deck ran on 103
  of the die's 512 windows (drawn by its seed), and 55,612 markers in 16 rules
  that stock blocks also break were not judged; 1,484 of the 92,229 compare
  points of its RTL-to-netlist check rest on 20,000 random cycles (the
  project's own equivalence check proves them); two mutants survive; power
  (393.1 mW, clock 16.1 mW) and IR drop rest on the macros' typical-only views.

Worst slack of each mode and corner in S29 on R25, in ps (setup / hold),
ports included:

============== ================ ================ ================
mode           SS               TT               FF
============== ================ ================ ================
``func_50g``   +10.5 / +37.0    +132.2 / +22.5   +188.1 / +13.6
``func_25g``   +99.8 / +37.0    +281.6 / +24.1   +385.2 / +13.7
``scan_shift`` +99.8 / +37.0    +281.6 / +24.0   +385.2 / +13.7
============== ================ ================ ================

The worst setup path runs in the inverse transform, from
``u_ifft.even_swap`` into ``u_ifft.even_im[3][2][1][20]``, and the reset
clear bound from ``rst_n`` to the east port has +33.6 ps. The worst hold
path runs from ``scan_in[5]`` into the update's register
``u_lms.lane[2].u_re.u_csa.reduced[61]``.
