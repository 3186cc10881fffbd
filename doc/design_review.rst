Design review
=============

The plan was reviewed twice before the RTL was written, by readers who had
only the requirements and the plan and who worked concrete cases through it.
Each row gives the failing case, its severity, the fix, and the test that
covers it with the last run of that test and its result. The tests are the
testbench runs and layout checks of the verification plan. The runs are those
of the runs table: R19 is the layout of release 1.1,
which keeps the synthesized netlist, placement and scan stitching of R18 and
R17 and changes the clock path below the ports (row B1). R17 was the layout
of release 1.0, R16 brought the first clock changes of row B1, and R15 came
before it. S17 is the whole sign-off run on R19, which ends in ``SIGNOFF
PASS`` with 28 checks, and S15 the same run on R17. S17 ran every
bench run on the RTL and, at gate level, on the synthesized and the routed
netlist (10 of 10 and 20 of 20 pass). R21 is the layout of release 1.2, with spare
cells and the root delay trimmed to the sign-off reading, and S19 its whole
sign-off run (section "Review of release 1.1"). R22 has the clock mux
repaired, and S23 its whole sign-off run, which ends in ``SIGNOFF PASS`` and
runs the eleven bench runs on the RTL and 22 of 22 at gate level (section
"Review of release 1.2"). R23 has the clock mux repaired a second time, and
S26 its whole sign-off run (section "Review of R22"). R25 is the present
layout, whose mux owner grants one edge earlier (R24) and whose scan enable
tree has SLVT drivers where it was slow (section "Review of R23"). S27 is the
whole sign-off run on R24, which failed the electrical check alone, and S29
the one on R25, which ends in ``SIGNOFF PASS`` with 28 checks passed.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - O1
     - Gating the datapath clocks in the idle beats moves a window 8 cycles
       in 10, so the first east beat lands at cycle 81 and the last
       coefficient write at 124.
     - Serious
     - No gating on idle beats. A unit's gate opens from a travelling window
       token, two cycles before its first scheduled cycle until two after
       its last.
     - Bench ``workload`` measures both latencies with the gates in, and
       ``framing`` sends sparse windows. Both pass in S17, which measures
       112 cycles to the first east beat and 160 to the last coefficient
       write, with one output latency in every run.
   * - O2
     - Freeze by clock gating leaves windows in the LMS path; after 16
       periods their spectrum slots hold other windows, and a preload made
       while frozen is overwritten by a stale write.
     - Serious
     - Freeze is a write mask sampled once per window by the updater, the
       updater keeps running, and each window's spectrum slot follows it.
     - Bench ``freeze``: freeze at every phase, preloads of bins in flight,
       release after more than 16 periods, read-back against the model.
       Passes in S17.
   * - O3
     - Word 0 carries the real bins 0 and 64. Through a complex product a DC
       input of 1 returns 2, 0, 2, 0.
     - Serious
     - Word 0 is handled component by component in the multiply, the
       gradient and the update; bin 64 has its own coefficient word.
     - Bench ``passthru`` (DC, Nyquist and impulse with unity coefficients),
       and model comparison on random data in every run. All pass in S17.
   * - O4
     - The update has no gradient constraint, so lags 33 to 127 grow and the
       96 kept outputs are no longer a 33-tap filter.
     - Serious, no datapath fix
     - A constraint needs two more transforms and puts the last write near
       cycle 140, past the bound of 112. The specification states the
       circular response and the model implements it.
     - Bench ``adapt`` reports the steady-state error against a constrained
       variant computed beside the model. It passes in S17, and its error
       figures are for information. Over 120 windows of a channel with one
       precursor and one postcursor at step 0, the squared error per
       released sample, in squared LSBs of the equalized output, is 264.07
       over the first 5 windows and 77.42 over the last 40, and 77.46 with
       the gradient constrained to 33 taps. The figures come from ``python3
       tests/gen_cases.py adapt --out build/adapt``, which writes the same
       case file that the bench plays and prints. On this short channel the
       constraint gains nothing within 120 windows, so the run shows no
       growth of lags 33 to 127 either way. Listed as a known weakness.
   * - O5
     - The free read cycles of copy A fall inside the updater's write sweep,
       so a read-back can read a word while it is written.
     - Moderate
     - Read-back uses the slot at ``phi = 0``, where no column write falls;
       bin 64 comes from its register. The outcome is stated in the interface
       document.
     - Bench ``packets``: read-back of every bin while adapting. The
       register-file models return an unknown word for a read of the word
       written in the same cycle, so a read that the forwarding did not cover
       would fail the bench. Passes in S17.
   * - L1
     - The core clock stops in reset, so a synchronously cleared ``e_valid``
       stays high and repeats one beat about 1,400 times in 1 us.
     - Serious
     - The east port's registers, ``e_valid`` and the read-back marker
       among them, are cleared asynchronously by the last stage of the core
       reset synchronizer, whose stages are cleared asynchronously.
     - Bench ``reset``: reset in each cycle of a period at both rates.
       Passes in S17. The four-state reset check keeps ``e_valid`` known
       through reset on the RTL and on the routed netlist, and passes on R19,
       R17 and on R15 (CI10).
   * - L2
     - See O2: freeze by gating pairs a resumed gradient with the wrong
       spectrum.
     - Serious
     - As O2.
     - As O2.
   * - L3
     - Two select changes 13 ns apart open the clk_a and clk_b gates
       together; a source that stops at the select change hangs the mux.
     - Serious
     - Ownership hand-over with a grant; only the owner acts; a select that
       changes in mid-switch becomes another hand-over; ``rst_n`` recovers a
       stopped source.
     - Clock mux unit test (pulse widths, two changes in one switch, stopped
       source): no run of it on the present mux RTL, last changed at
       7bd0e54, is on record. The clock mux check, which covers the same
       cases at random phase, passes on R15's RTL (CI10) and on R19's. On
       the routed mux and tree of R19 with extracted delays it passes every
       item at both corners but the phase limit. The shortest ``clk_a``
       phase is 353.59 ps at the mux output and 350.49 ps at the core
       register pins at SS, and 353.61 and 350.33 ps at FF, against
       353.7 ps (353.65 ps with its tolerance), a listed miss (verification
       plan, section "The clock mux check"). On R22 it passes every item, the
       items of rows M1 to M3 included, but the phase limit (352.15 and
       346.10 ps at SS, 353.67 and 349.22 ps at FF).
   * - L4
     - Framing from the first valid beat keeps any offset for good after a
       reset in mid-window or a lost beat.
     - Serious
     - A window starts only after an idle beat, has exactly eight valid
       beats, and is dropped otherwise.
     - Bench ``reset`` (release at each beat) and ``switch`` (a beat dropped
       or repeated). Both pass in S17.
   * - L5
     - The top 18 bits of ``2^22 - 1`` round to ``2^17``, which wraps to
       ``-2^17``, and the 23-bit add wraps.
     - Serious
     - Saturating add to 23 bits and saturating rounding to 18 bits in the
       multiply and in read-back.
     - Bench ``saturate``. Passes in S17.
   * - B1
     - An LVT clock path cannot reach 380 ps of insertion.
     - Serious
     - The whole clock path is SLVT, with clock wires on M5 to M7, and the
       tree builder may copy the units' clock gates next to their registers.
       The tree is built below the target and brought to it at the root: a
       root delay (``u_clk_root_*``) between the mux output and the tree is
       sized at clock tree synthesis so that the mean arrival at the core
       registers, midway between early and late, is 380 ps within +-10 ps at
       SS, the target of the requirements that the neighbouring blocks on
       the same clock synthesizers share. On R19 the root delay is an
       inverter, three BUFx12f on the inverted clock and an inverter, and
       the tree is built from matched-stage buffers, so that rising and
       falling edges arrive together; the mux's output stage is a NOR3x2 and
       an inverter. Each source's port buffer stands beside its port and
       drives the long wire to a buffer beside its clock gate and the buffer
       to the mux flip-flops, which stands among those flip-flops.
     - ``make check-clocks`` on R19 passes, with mean arrival at SS 385.5 ps
       from ``clk_a``, 387.0 ps from ``clk_b`` and 388.7 ps from
       ``scan_clk``, and skew 22.3 ps. Its self-test fails both cases, the
       first tree buffer slowed (mean 440.4 ps) and the first buffer of the
       root delay's string taken out (mean 366.2 ps). Sign-off reads the
       mean arrival at SS as 390.8 ps, 391.7 ps and 393.3 ps (S17), above
       the band by its reading, 4.6 to 5.3 ps later than the own check.
   * - B2
     - ``PAR = 8`` may not fit the sign-off machine (about 110,000 cells).
     - Serious
     - Synthesize at full size first and choose ``PAR`` from the counts by
       unit.
     - First synthesis: R1 (291,780 cells at ``PAR = 8``) and R2 (212,956 at
       ``PAR = 4``), so ``PAR = 4`` was chosen. After the reworks of R6 to R9
       and the clock mux change, the synthesis of R16 to R19 gives 147,791
       cells, still over the fit, and the whole sign-off run S12 completes on
       the machine with two jobs in about two hours.
   * - B3
     - The south edge cannot hold sixteen spectrum macros and copy B in one
       row.
     - Serious
     - Each spectrum lane's two macros are stacked; four pair-columns stand
       in the south-west; copy B's pairs sit under the updater.
     - Floorplan check and its self-test in CI. The check passes on R19's
       placement, which is R17's (9 of 9), and both pass in CI10 on R15's. Global routing of
       R15 has no overflow, and the router leaves 0 violations.
   * - B4
     - The scan swap raises utilization from 63% to 66 to 70%.
     - Moderate
     - The core is sized as an area from the swapped cell area.
     - Utilization check on the placed design in CI. It passes on R19 as on R17,
       placed at 64.0% by the plan's count (63% +- 5), and in CI10 on R15 at
       64.2%.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Framing accepts a window at any spacing. After a missed idle beat a
       window starts 9 cycles after the last, or a later one at 77 instead of
       80, and its multiply reads copy A in the cycles in which an earlier
       window's update writes the same rows.
     - Serious
     - While a kept window is within 100 cycles (160 at ``PAR = 4``) of its
       start, a new window is taken only at a whole number of periods after
       the last; with nothing in flight the phase follows the new window.
     - Bench ``framing``: starts at a wrong phase while busy. Passes in
       S17.
   * - R2
     - Case analysis on the mux gate enables leaves their setup and hold
       untimed in every mode, so an enable that changes at the gate's
       closing edge goes unseen.
     - Serious
     - Each gate enable comes straight from a flip-flop of the gate's own
       source domain, clocked ahead of the mux and outside the core tree.
     - ``make check-mux-enables`` times each gate enable against its own
       source clock with no case analysis, at SS and FF, on the routed layout
       with extracted wires. It passes on R19 at both corners, with setup
       slack of at least 497.6 ps and hold slack of at least 43.0 ps, and in
       CI10 on R15's layout. Its self-test, with the source periods cut to a
       tenth, fails as it must (CI10).
   * - R3
     - With the bin 64 read in one free cycle, read-back of one bank 0
       coefficient always meets the updater's write.
     - Moderate
     - Bin 64 has a register copy in each coefficient copy, so it needs no
       read cycle, and read-back reads in the one slot where no column write
       falls.
     - Bench ``packets``: read-back of every bin while adapting. The
       register-file models return an unknown word for a read of the word
       written in the same cycle, so a read that the forwarding did not cover
       would fail the bench. Passes in S17.

Changes to the plan
-------------------

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Change
     - Reason
     - Test or run
   * - Coefficient bin ``k`` is in bank ``k div 8`` at address ``k mod 8``,
       not the reverse.
     - The forward transform is decimated in frequency on natural-order
       input, so each column step yields the eight bins of one residue
       ``k mod 8``. Banking by ``k div 8`` lets one column step read one word
       from each bank, with no transpose buffer and no added latency.
     - Every bench run compares with the model, which uses the same order.
       All ten pass in S17.

Review of the revised plan
--------------------------

The specification was reviewed again after the coefficient layout changed,
and writing the reference model found two more faults (M1, M2). The layout
change itself was found correct.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M1
     - The updater sampled bin 64's copy-B register at ``t + 88``, before the
       previous window's bin 64 write at ``t + 90``, so every second bin 64
       update was lost.
     - Serious
     - The register is sampled at ``T_W64 - 1``, after that write.
     - Model check of the loop delays, which passes with the model tests in
       CI10. Bench ``workload`` and ``freeze``, which pass in S17.
   * - M2
     - A preload at ``phi = 1`` can write the word that the multiply (column
       0) or the updater (column 7, or column 0 at ``PAR = 4``) reads in the
       same cycle; the macro's read-during-write result is then undefined.
     - Serious
     - Every coefficient read sees the writes of its own cycle: the store
       forwards a word written in the cycle of its read, on both copies and
       into both bin 64 registers.
     - Bench ``packets`` (preloads while adapting). Passes in S17.
   * - V1
     - In scan shift with no window in flight every coarse clock gate is
       closed, so the chains through the datapath get no clock.
     - Serious
     - The test enable of every coarse gate is ``scan_en``; the mux and
       reset synchronizer flip-flops stay out of the chains.
     - ``make check-scan`` shifts a random pattern through all 16 chains of
       the routed netlist. It passes on R19, R17, R15 and in CI10, and its
       self-test, chain 0 claimed one flop longer, fails as it must (CI10).
   * - V2
     - A beat lost at a clock switch can shift the window phase, and the
       busy rule then ignores the intact windows that follow for up to 110
       cycles.
     - Moderate
     - Kept as the price of R1, and stated in the interface document with
       its bound.
     - Bench ``switch`` and ``framing``. Both pass in S17.
   * - V3
     - With the override on, the estimator integrates the override's error
       and reaches its limit (127) in about 18 windows.
     - Moderate
     - The estimate holds while the override is on.
     - Model check of the override, which passes with the model tests in
       CI10. Bench ``packets``, which passes in S17.
   * - V4
     - The interface gave the copy-B read-to-write distance as five cycles
       at ``PAR = 4``; it is four at both values.
     - Moderate
     - Corrected.
     - Bench ``freeze``. Passes in S17.
   * - V5
     - The requirements give 18-bit I and Q; the plan stores 23 bits.
     - Moderate
     - Recorded: the multiply and read-back use 18 bits; five guard bits
       let small updates accumulate and fill the 46-bit macro word.
     - Bench ``saturate``. Passes in S17.
   * - V6
     - With a freeze beat at ``c`` and a preload right after it, an update
       that sampled freeze before ``c`` can still overwrite the preload.
     - Minor
     - The interface states the wait after a freeze.
     - Bench ``freeze``. Passes in S17.
   * - V7
     - ``e_data`` kept its last decisions through a reset.
     - Minor
     - All of ``e_data`` is gated with ``e_valid`` by the asynchronous reset
       stage.
     - Bench ``reset``. Passes in S17.
   * - V8
     - The two select inputs are synchronized apart, so a simultaneous change
       can pass the grant to an unintended, stopped source and hang the mux
       until reset.
     - Minor
     - The owner raises its grant only once two successive samples of the
       synchronized target agree (the grant comes at the old source's fourth
       edge after a change, row M10).
     - Clock mux unit test: single and double changes, both selects changing
       together. In zero-delay simulation both synchronizers see a change in
       the same edge, so this test passes with and without the filter; it
       shows only that the filter costs no hand-over. No run of it on the
       present mux RTL is on record. The clock mux check on R19's routed mux
       with extracted delays, where the synchronizers can see a change at
       different edges, passes its double-change item at both corners (90
       double changes a run), and so does R22's.
   * - V9
     - Reset exit, the cycle of a window's start and the phase after reset
       were open to two readings.
     - Minor
     - Stated in the specification and the interface document.
     - Bench ``reset`` (an access in the first cycle after reset). Passes in
       S17.

Review of release 1.1
---------------------

Release 1.1 (R19, S17) was read against the requirements and the README
with no flow run. Each row gives what that reading found, the fix in
release 1.2, and the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Case
     - Finding
     - Severity
     - Fix
     - Test or run
   * - G1
     - The sign-off command read the mean clock arrival at SS as 390.8,
       391.7 and 393.3 ps (S17), over the band that the neighbouring blocks
       match, while the flow aimed at its own reading through an offset that
       a change of tree moves.
     - Serious
     - A trim stage after routing reads the arrival as the sign-off command
       does and sets the threshold voltage of each root delay cell so that
       the mean over the three sources is 380 ps. The integration notes
       (section "Insertion delay") give both readings and why they differ.
     - ``make clock_trim`` on R20: 377.85 ps from ``clk_a``, the three
       sources expected at 377.6 to 384.0 ps. S19 and V3 read 379.2, 377.8 and 384.0 ps from ``clk_a``, ``clk_b`` and ``scan_clk``.
   * - G2
     - Setup fell from +18.1 ps (S16) to +16.1 ps (S17): a hold buffer of
       the repair on the routed wires sat in the worst path.
     - Moderate
     - Hold repair on the routed wires keeps the setup target.
     - S19 and V3: setup +22.0 ps at SS, hold +14.7 ps at FF. The worst setup path and what to try next on it are in the run record of R20 and R21.
   * - G3
     - No spare cells, so a fix of a released slice needs new base layers.
     - Moderate
     - Groups of 22 LVT spares and 2 ties, placed by unit, every core
       register within 35 um of a group; spare flops on the clock tree and
       in the scan chains (specification, section "Spare cells").
     - ``make check-spares`` on R21 passes (farthest register 33.57 um, the
       same in V3) and its self-test fails all three broken copies; ``make check-scan``
       shifts every chain with the spares in; S19's ``equiv``, ``rtl``, ``gatesim`` (20 of 20) and ``lvs`` pass with the spares in.
   * - G4
     - The README had grown to 20,000 characters.
     - Minor
     - A short README with the targets table and a line a release; each
       release's record in ``runs/``.
     - The README of release 1.2 (about 7,000 characters).

Review of release 1.2
---------------------

Cases run against release 1.2's clock mux (R21) in the clock mux check found
three faults of the mux and one gap of the check, and the sign-off mutant
check on R22's RTL found a gap of the slice bench. Each row gives the case,
the fix in R22 and the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M1
     - A reset leaves a gate open when its source rests high, from power-up
       or after it stopped right after a rising edge, so the core gets no
       clock edge after the reset.
     - Serious
     - Each source enters its gate through an AND, which the peer domains
       hold low three of their edges after leaving reset while the gate's
       own domain is still in reset. The held AND opens the gate's latch to
       the cleared enable, and the hold never starts when ``rst_n`` falls.
     - Clock mux check, items "power-up resets" and "owners stopped high":
       13 of 13 and 30 of 30 in every run on the RTL (seeds 1 to 10)
       and on R22's routed netlist (seeds 1 to 3, both corners). The
       watch on the AND inputs finds none that changes with a gate's enable
       high or its output open.
   * - M2
     - A source that was stopped when ``rst_n`` rose takes the clock
       without a grant when it starts: it opens while the owner's gate is
       open, or the next change back hangs.
     - Serious
     - A domain owns without a grant after reset only when no peer has
       owned since the reset (a flag of each domain, synchronized into the
       peers).
     - Clock mux check, item "sources fresh from reset": 80 of 80 in every run on the RTL (seeds 1 to 10) and on R22's
       routed netlist (seeds 1 to 3, both corners), with the change back
       within the rule and no gate opened while another was open.
   * - M3
     - A grant from a slower owner reaches a source that the selects have
       already left, and that source stops before it passes the grant on.
     - Serious
     - A source that takes a grant while deselected passes it on in the same
       cycle. An owner takes back a grant that a faster source has not
       acknowledged once its target has moved on and held.
     - Clock mux check, item "double changes with the middle source
       stopped": 1,536 of 1,536 in every run on the RTL (seeds 1 to 10)
       and on R22's routed netlist (seeds 1 to 3, both corners). Row M6
       drops the longer wait for ``scan_clk`` that R22 still needed.
   * - M4
     - The clock mux check stopped and started every source low, so its
       reset-recovery item could not fail.
     - Moderate
     - Sources rest high or low at random, also from power-up, and the four
       items of M1 to M3 were added.
     - On the RTL of release 1.2 the new items fail (power-up resets 3 to 5
       of 13, owners stopped high 0 of 30, sources fresh from reset 12 of
       80, double changes 1,457 to 1,470 of 1,536, seeds 1 to 3), and on
       R21's routed netlist at both corners (3 to 4, 0, 0 and 1,458 to 1,468,
       shortest phase 13.8 to 32.8 ps).
   * - M5
     - The slice bench ran every source all the time and could not see two
       gates open together, so three mutants of the mux survived the sign-off
       mutant check in S21.
     - Moderate
     - The bench stops, rests and starts sources, and checks at the east
       port that no two sources clock the core together. The run ``clocks``
       covers M1 to M3 at the ports.
     - S23: the bench passes 16 of 16 items and gatesim 22 of 22, and the
       mutant check catches two of the three (verification plan, section
       "Mutants"). The third, ``owned`` stuck at 0 in ``scan_clk``'s domain,
       only moves a fresh source's first core edge one cycle earlier and
       stays open. On copies of the RTL with each of the three faults written
       by hand the run ``clocks`` fails.

Review of R22
-------------

Cases run against R22's clock mux found two more hand-overs that leave the
core without a clock under the interface's rules, and R22's repair had made
the listed phase miss worse. R23 is the layout with the fixes.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M6
     - A second change reaches the owner while it waits to grant, and the
       owner stops after its 8 cycles: the wait for a target held three
       cycles pushed the grant to the owner's 9th to 11th edge, so it never
       came (for example ``clk_a`` to ``clk_b`` to ``scan_clk`` with the
       second change 2.3 ns after the first).
     - Serious
     - The grant, a pass-on, a withdrawal and owning again wait only for two
       equal samples of the target (specification, section "Clocks, modes
       and resets").
     - Clock mux check, item "double changes with the first source
       stopped": 3,072 of 3,072 on the RTL (seeds 1 to 16) against 104 to
       107 hangs on R22's RTL (seeds 1 to 3); slice bench run ``clocks``,
       parts 1a and 1b.
   * - M7
     - A source that stopped with a withdrawn grant in its synchronizer took
       it when it started again and passed it to the owner, which was
       granting it the clock at the same time: each waited for the other's
       acknowledge.
     - Serious
     - Grants and acknowledges clear the other domain's synchronizer as they
       fall, stopped clock or not, a grant counts an acknowledge only after
       seeing it low, and a domain takes a grant only while none of its own
       is out.
     - Clock mux check, item "rate clock stopped after leaving test mode,
       then selected again": 540 of 540 on the RTL (seeds 1 to 16) against
       24 to 28 hangs on R22's RTL; slice bench run ``clocks``, part 2.
   * - M8
     - Random double changes with every source running hang R22's mux in 6
       of 96 seeds of the clock mux check (only seeds 1 to 3 had run): a
       grant raised again to a peer that still held its acknowledge of the
       last one was taken for that one, and a withdrawal took back a grant
       that an owner had already acknowledged.
     - Serious
     - A domain takes a grant only while none of its own is out, so each
       grant falls before the next, and a withdrawal waits for two equal
       samples of the target.
     - Clock mux check on the RTL, seeds 1 to 96: every item passes on the
       present RTL (6c45745 and later).
   * - M9
     - R22's AND ahead of each gate made the falling edge of ``clk_a`` reach
       the mux output 1.55 ps late at SS, and the registers up to 8.18 ps
       late, against R21's 0.19 ps early and 4.34 ps late.
     - Moderate
     - The buffer at each AND, the gates, the NOR3 and the output inverter
       were chosen by what-ifs on routed trial layouts, and the root string
       got a stronger buffer on the inverted clock (specification, section
       "Clocks, modes and resets").
     - Row M11.

Review of R23
-------------

Cases run against R23's clock mux found a hand-over that a late select
sample leaves without a clock, and R23's flavours had left the listed phase
miss at FF worse than its listed figure. R24 is the layout with the fixes,
and R25 adds a step for the slews of the scan enable tree (row M12).

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M10
     - A select that a synchronizer's first stage takes one edge late moved
       the owner's grant to its 6th edge and a withdrawal after a second
       change to its 9th. With ``scan_clk`` owning, ``clk_a`` as the middle
       source stopped after its 8 cycles and the second change 0 to 1.2 ns
       after ``scan_clk``'s 5th edge, ``clk_b`` never got the clock.
     - Serious
     - The owner grants at the first edge after it closes, once two samples
       of the target agree, so it grants at its 4th edge (5th with a late
       sample) and redirects the grant by its 8th (specification, section
       "Clocks, modes and resets").
     - Clock mux check, item "double changes with a late first sample": 540
       of 540 on the RTL (seeds 1 to 96) against 27 to 33 hangs on R23's RTL
       (seeds 1 to 8), and every trial of the item on R25's routed netlist
       at both corners; slice bench run ``clocks``, the legs with a late
       first sample.
   * - M11
     - The flavours chosen for R23 centred the mux output at SS and left it
       0.50 ps early at FF: the shortest phase at the mux output at FF was
       353.20 ps, under R21's 353.54 ps and R22's 353.67 ps.
     - Moderate
     - R24 and R25 keep R23's flavours, which on their placement put the mux output
       within 0.12 ps of centre at both corners.
     - ``make clock-stages`` on R25: +0.12 / -0.05 ps at the mux output (SS
       / FF), +0.02 to +3.15 / +2.21 to +4.74 ps at the registers. ``make
       check-mux-netlist`` on R25: shortest phases 353.58 / 351.31 ps at SS
       and 353.65 / 349.75 ps at FF, each at or above R21's, still under the
       limit (a listed miss).
   * - M12
     - Every mode holds ``scan_en`` at a constant, so the repair never saw
       the slews of its buffer tree. S27's electrical check on R24, which
       times them without the constant, failed 12 pins of one net at SS: an
       INVx1 of the tree drove 11 inverters at 0.3375 ns against 0.32 ns.
     - Moderate
     - A step after the repair takes the constant off at SS and gives each
       driver of a pin over 288 ps its SLVT flavour, which keeps the wires
       (5 cells on R25; worst such slew 345.25 to 283.04 ps by the router's
       extraction).
     - S29's electrical check on R25 passes 19 of 19 items; its worst slew
       at SS is 0.254 ns, on a hold buffer's output. S29 ends in
       ``SIGNOFF PASS``.
