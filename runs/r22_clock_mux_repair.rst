R22: the clock mux repair
=========================

R22 is ``make gds`` with the flow of 5f80bd4 (layout inputs; the later
commits change documents, checks and the bench), at eight threads, and S23
is ``signoff run signoff/eq_slice.toml -j 3 --record`` on it at 23ac9ab. The clock mux
changed in three ways, and the clock mux check gained the cases that showed
the faults. Everything from synthesis on is new, because the mux RTL changed.

Faults and repairs
------------------

A reset left a gate open when its source rested high. The kit's clock gate
takes its enable into its latch only while its clock is low, so a source that
stopped high after a rising edge, or that sat high from power-up with the
latch open, kept ``clk_core`` high through any reset. Each source now enters
its gate through an AND (``u_clk_mux.g_source[i].u_owner.u_clear``). Each
peer domain holds that AND low once it has been out of reset for three of its
edges while the gate's own domain is still in reset, which opens the latch to
the cleared enable. The first version held the AND one edge after the peer's
release, so a peer edge in the skew of ``rst_n`` between the domains'
synchronizers (230 to 520 ps on R22b's netlist) could set the hold and cut a
running source's pulse short when ``rst_n`` fell. Three edges of the fastest
source take 1,414 ps, more than the one ``clk_a`` period that the
constraints allow for that skew.

A source that was stopped when ``rst_n`` rose left reset only at its first
edges and went from ``START`` straight to ``OWN``. Each domain now raises a
flag once it has owned since the reset, and a domain leaves ``START`` for
``OWN`` only when it is selected and no peer's flag, synchronized, is set.

A slower owner decides on a target that is up to two of its cycles old, so
it could grant to a source that the selects had already left. That source
needed about six of its cycles to pass the grant on, and it may stop after 8
of its cycles. A source that takes a grant while deselected now passes it on
in the same cycle, and an owner whose target has moved on and held for three
cycles takes back a grant that a faster source has not acknowledged, and
owns or grants again in that cycle. An owner acknowledges any grant that
reaches it. A withdrawal that did not wait for the steady target was tried on
the RTL and opened two gates together with seed 3: ``scan_clk`` took back a
grant that ``clk_b`` had taken and passed on, before the acknowledgement came
through ``scan_clk``'s synchronizer, and its second grant reached ``clk_a``
after ``clk_a`` had handed the clock to ``clk_b``.

The clock mux check
-------------------

Stopped sources now rest high or low at random, and an unselected source can
sit high from power-up. Four directed items were added (verification plan,
section "The clock mux check"), and a watch asserts that the input of each
AND ahead of a gate changes only while the gate's enable and output are low.
That watch backs the disabled arc from the AND's hold input to its output in
the constraints. The self-tests fail a gate without its latch and a hold that
a peer's release clears only at the holder's next edge.

Before and after, the new items of the check (``tests/mux/run.sh``, seeds 1 to
3 for R21's RTL and netlist, seeds 1 to 10 for the repaired RTL, seeds 1 to 3
at both corners for R22):

========================= ================ ================ =============== ===============
item                      RTL of R21       R21 netlist      repaired RTL    R22 netlist
========================= ================ ================ =============== ===============
power-up resets           3 to 5 of 13     3 to 4 of 13     13 of 13        13 of 13
owners stopped high       0 of 30          0 of 30          30 of 30        30 of 30
sources fresh from reset  12 of 80         0 of 80          80 of 80        80 of 80
double changes, middle    1,457 to 1,470   1,458 to 1,468   1,536 of 1,536  1,536 of 1,536
stopped (of 1,536)
stop-and-reset failures   12 to 17 of 45   not recorded     0               0
gates opened together     2,380 to 2,925   2,437 to 2,944   0               0
shortest phase, mux out   353.70 ps        13.84 to 32.83   353.70 ps       352.15 (SS),
                                           ps                               353.67 ps (FF)
========================= ================ ================ =============== ===============

On the RTL of R21 the first errors were "power-up reset 2: scan_clk reached
the core at its edge -1000, not 7", "stopped high 0: clk_b reached the core
at its edge -1000, not 7" and "fresh 0 (clk_a to clk_b at its edge 0): after
the change back clk_a reached the core at its edge -1000", with 68 changes
back that hung in each seed. The watch on the AND inputs counts 569 to 714
changes a run on R22 and on the RTL, none of them with a gate's enable high
or its output open; 53 to 61 a run are the holds that close a gate left open
under a source resting high in reset, which the watch allows.

The intermediate RTL of R22b passed the RTL check but, on its routed netlist,
cut 3 to 8 core pulses a run when ``rst_n`` fell, and scan_clk granted the
final source of a double change leaving test mode only at its 13th edge after
the first change (1,534 or 1,535 of 1,536 double changes on the RTL).

Layouts
-------

====== ============================================== ===================================================
layout what changed                                    what it showed
====== ============================================== ===================================================
R22a   repaired mux, root string of two buffers        the trim read 400.5 ps from ``clk_a`` against an aim
                                                       of 378.9 ps and stopped the flow: the AND adds about
                                                       18 ps, and the placement estimate read 56.9 ps early
R22b   string of one buffer, estimate offset 57 ps,    mean 378.0 ps after the trim; setup +6.4 ps by the
       trim tolerance 1.5 ps (d13fe0a)                 repair stage; its netlist cut pulses at reset
                                                       (above); a sign-off run on it was stopped after 22
                                                       minutes
R22c   hold chains of three stages, faster             the placer left the mux output stage 66 um from the
       withdrawal (1a5af95)                            core's left edge; tree latency 402.8 to 413.8 ps,
                                                       against 315.1 to 327.0 ps on R22b; stopped after the
                                                       tree
R22d   mux output stage and gates placed at the        tree latency 329.9 to 341.5 ps; the repair stage
       middle of the core registers (215deae)          stopped on a ``clk_b`` to ``clk_a`` path through the
                                                       hold chain's timed clear arcs, which the exception
                                                       did not cover
R22    exception over the whole hold chain (5f80bd4)   tree latency 319.5 to 335.5 ps, 7 gate copies;
                                                       S20
====== ============================================== ===================================================

On R22 the trim stage read 374.57 ps from ``clk_a`` as built and set the
string buffer and its end inverters to LVT, for 377.49 ps (``clk_b``
expected at 382.84 ps, ``scan_clk`` at 382.01 ps). The repair stage left
``func_50g`` at +3.2 ps of setup at SS with 902 endpoints under its 20 ps
target, and every mode met hold at every corner. The synthesis gives 147,311
cells (R21: 147,791), the layout 178,713 standard cells, SLVT 16.4%, and
the spare stage 63 groups (1,386 spares, 126 ties; R21: 64 groups), with the
farthest core register 29.16 um from a group.

Clock figures
-------------

``make check-clocks`` and ``make clock-stages`` on R22 against R21:

========================================= =========================== ===========================
figure                                    R21                         R22
========================================= =========================== ===========================
mean insertion at SS, own check           372.4 / 372.5 / 378.6 ps    375.6 / 381.7 / 380.5 ps
skew at SS                                17.9 ps                     26.7 ps
fall less rise, mux output (SS / FF)      -0.19 / -0.16 ps            +1.55 / +0.03 ps
fall less rise, registers at SS           +0.36 to +4.34 ps           +4.43 to +8.18 ps
fall less rise, registers at FF           +2.56 to +5.41 ps           +2.52 to +5.09 ps
shortest phase, mux output (SS / FF)      353.51 / 353.54 ps          352.15 / 353.67 ps
shortest phase, registers (SS / FF)       349.45 / 349.18 ps          346.10 / 349.22 ps
========================================= =========================== ===========================

The means are for ``clk_a`` / ``clk_b`` / ``scan_clk``, and the rest for
``clk_a``. At SS the mux output moved by 1.7 ps and the registers by about
4 ps. A what-if on R22b's routed database (``flow/clock_whatif.tcl``) gave
+2.35 ps at the mux output at SS as built, and AND2x2, x4 and x6 in SLVT,
LVT and RVT all within 0.65 ps of it, so the AND's own difference stays
whatever its size. The root string lost its second buffer, which took back
about 1.65 ps of the tree's falling-edge lag, because the AND's delay left no
room for it under the insertion target. The remaining change at the
registers comes from the new tree (7 gate copies against R21's), which was
not studied further. At FF both places moved by 0.2 ps or less, and the mux
output now passes the limit there. The skew grew by 8.8 ps within its 60 ps
limit.

Own checks and sign-off
-----------------------

The own checks of ``make signoff`` on R22 pass 26 of 27, the failure being
the listed miss ``check-mux-netlist`` (phase limit only). Three of them
needed a change first. The hand-off check's reader of the written
constraints stopped on the new ``set_disable_timing`` line and now leaves it
out of the model's test bench with the other commands on inner objects
(7 of 7 views, self-test 8 of 8). The equivalence self-test's changed gate
before the output data registers left both layout jobs without an answer,
because R22's layout netlist lacks 14 merged registers of the synthesis
netlist and 11 clock gates and copies have no partner. A gate before the west
port's packet flag register is found, by the trace search in 188 s and by the
synthesis job in 404 s, and the layout and trace budget went from 240 to
480 s.

The first whole sign-off run on R22, S20, was stopped after 49 minutes:

.. code-block:: text

   FAIL  crossings    7 of 9 items passed, 2319 s
           fail unlisted/func_50g: 6 crossings with no [[crossing]] entry: u_clk_mux.g_source[1].u_owner.g_hold[0].hold_stage[2] (clk_b) to u_clk_mux.g_source[2].u_owner.u_clear (scan_clk), ...

The hold chains' last stages reach the AND ahead of each peer's gate, which
the crossing entries did not name. They are listed now as scheme ``other``,
with the reason that the clock mux check asserts. S21 is the whole run after
that:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 93 s
   PASS  design       14 of 14 items passed, 105 s
   PASS  structure    6 of 6 items passed, 170 s
   PASS  placement    4 of 4 items passed, 212 s
   PASS  grid         7 of 7 items passed, 540 s
   PASS  equiv        6 of 6 items passed, 547 s
   PASS  lvs          7 of 7 items passed, 931 s
   PASS  crossings    10 of 10 items passed, 1930 s
   PASS  coverage     3 of 3 items passed, 2101 s
   PASS  macros       11 of 11 items passed, 2708 s
   PASS  bench        15 of 15 items passed, 2855 s
   PASS  power        5 of 5 items passed, 3436 s
   PASS  electrical   19 of 19 items passed, 4317 s
   PASS  parasitics   3 of 3 items passed, 4320 s
   PASS  slack        72 of 72 items passed, 4340 s
   PASS  corners      14 of 14 items passed, 4341 s
   PASS  routing      6 of 6 items passed, 4479 s
   PASS  ir           2 of 2 items passed, 4480 s
   PASS  rtl          7 of 7 items passed, 4686 s
   PASS  gatesim      20 of 20 items passed, 5400 s
   PASS  drc          3 of 3 items passed, 7038 s
   PASS  mutants      2 of 2 items passed, 7395 s

S21 had not printed its verdict when the session that started it ended, so
it has none. S22, the same run on 7f9b7ba, was stopped after 75 minutes with
19 checks passed and none failed, because the bench changed (section "Slice
bench"). S23 is the whole run on 23ac9ab:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 75 s
   PASS  design       14 of 14 items passed, 89 s
   PASS  structure    6 of 6 items passed, 119 s
   PASS  grid         7 of 7 items passed, 167 s
   PASS  placement    4 of 4 items passed, 295 s
   PASS  crossings    10 of 10 items passed, 476 s
   PASS  lvs          7 of 7 items passed, 998 s
   PASS  equiv        6 of 6 items passed, 1322 s
   PASS  parasitics   3 of 3 items passed, 3256 s
   PASS  electrical   19 of 19 items passed, 3257 s
   PASS  slack        72 of 72 items passed, 3281 s
   PASS  corners      14 of 14 items passed, 3290 s
   PASS  power        5 of 5 items passed, 3602 s
   PASS  coverage     3 of 3 items passed, 3681 s
   PASS  macros       11 of 11 items passed, 3694 s
   PASS  bench        16 of 16 items passed, 3724 s
   PASS  routing      6 of 6 items passed, 4592 s
   PASS  rtl          7 of 7 items passed, 4635 s
   PASS  ir           2 of 2 items passed, 4880 s
   PASS  gatesim      22 of 22 items passed, 5401 s
   PASS  drc          3 of 3 items passed, 7144 s
   PASS  mutants      2 of 2 items passed, 7440 s
   PASS  exceptions   3 of 3 items passed, 11296 s
   PASS  clocks       15 of 15 items passed, 11297 s
   PASS  constrained  26 of 26 items passed, 11298 s
   PASS  sdc          31 of 31 items passed, 11298 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS eq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

S23 took 3 h 9 min at three jobs. The three exception audits, one a mode, took
about 50 minutes each after the other checks had ended.

CI17, ``.ci/run`` on a clean clone of 23ac9ab with ``CI=true`` and an empty
``HOME``, passed 34 of 34 steps in 5,836 s, and its final DEF is byte-identical
to R22's.

Slice bench
-----------

S21's mutant check passed but left four survivors, three of them in the
clock mux: ``owned`` stuck at 0 in ``scan_clk``'s domain (6), ``withdraw``
stuck at 0 where ``clk_b``'s domain clears its grant (96), and the inverted
``hand_over && (|take)`` of ``clk_b``'s domain (101). Every source ran all
the time in the bench, and two gates open together give the core the OR of
their sources without cell delays, which the bench could not see at the
east port.

The bench now stops, rests and starts sources from fields of its step
records, and attributes each change of the east port to the sources that
rose in its time step. It fails on a change with no source, on a return to a
source less than two periods of the middle one after it was left, and on a
first change on a new source less than two periods of the old one after its
last (verification plan, section "How the bench checks"). The new run
``clocks`` places each hand-over so that east beats change where a faulty
mux would open two gates.

On copies of ``rtl/eq_clk_owner.sv`` with each fault written by hand, in
that instance only, the run ``clocks`` fails:

.. code-block:: text

   6:   bench: error at 6863.841 ns, step 3847: east port changed on clk_a 3.158 ns after its last change on scan_clk, under two periods of scan_clk
   96:  bench: error at 9245.123 ns, step 5508: east port changed on clk_a 1.135 ns after its last change on clk_b, under two periods of clk_b
   101: bench: error at 2899.752 ns, step 2453: east port changed on clk_b 3.740 ns after its last change on scan_clk, under two periods of scan_clk

The old run ``switch`` fails on a copy whose owner opens its gate without a
grant, and the run ``clocks`` on a copy of the mux without its output
inverter ("east port changed with no source rising in its time step").

================================ ==================== ====================
figure                           S21                  S23
================================ ==================== ====================
bench items, RTL                 15 of 15             16 of 16
gatesim items                    20 of 20             22 of 22
mutants caught, all              28 of 30             28 of 30
mutants caught, control          18 of 20             20 of 20
survivors                        6, 18, 96, 101       6, 18
================================ ==================== ====================

Mutant 6 survives S23, although the hand-made copy fails. The mutant check
writes the flag as ``owned <= owned | (state == OWN)`` and clears the held
term, so the flag follows ``OWN`` instead of never rising, and in the run
``clocks`` ``scan_clk`` still owns when ``clk_a`` decides (``clk_a``'s gate
enable rose at 6887.5 ns with and without the mutant, read in the mutant
check's own model). With the flag following ``OWN``, a fresh source sees no
owner only after ``scan_clk``'s gate has closed, and its first core edge comes
one of its cycles earlier than through the grant. The verification plan
(section "Mutants") gives the argument that no check within the interface's
rules sees it.

``clk_b``'s withdrawal is reached only beyond the interface's rules, by
stopping ``clk_a`` while it is named: within them, ``clk_a`` passes the grant
on before its eight cycles after the change end.

What is open
------------

* The listed miss above.
* The fall-less-rise distortion at SS grew against R21 (section "Clock
  figures"); the share of the new tree in it was not studied.
* A double change that leaves test mode for the rate clock that the first
  change did not name can need ``scan_clk`` for 11 of its cycles.
* A source that stops within two of its cycles of receiving a grant, which
  its owner then takes back, keeps the grant in its synchronizer and can take
  it when it starts again. Found by reasoning; no run of the check covers it.
* Mutant 6 of the clock mux survives (section "Slice bench"), beside the
  Booth digit survivor of the verification plan.
* Setup at SS fell to +3.2 ps by the repair stage and +7.0 ps in S23 (R21:
  +22.0 ps in S19). By the repair stage's extraction the worst path runs inside the MLSE, from
  ``u_mlse.first_record`` through a carry chain of full adders to
  ``u_mlse.part_up[15]`` (+3.2 ps), with its launch clock behind a copy of
  the MLSE's clock gate at 407 ps; R22's tree has 26.7 ps of skew against
  R21's 17.9 ps. The next step is that path's placement and the tree's
  balance, which were not studied.
