E1: timing repair on the routed wires of R15
============================================

The flow gains two stages between detailed routing and the GDS. ``make eco``
repairs timing on the extracted wires of the routed design, and ``make fill``
then places the fill that detailed routing used to place. Detailed routing
itself no longer fills.

The repair stage
----------------

The stage runs one router session for each mode, in the order ``func_50g``,
``scan_shift`` and ``func_25g``, each on the database of the session before.
A second mode's constraints read into the same session would add to the
first one's, and the case analysis of ``func_50g`` and ``scan_shift`` together
stops every mux source. The timer's named modes (``set_mode``) were not used,
because the repair commands have not been tried with them. One session a mode
gives every mode exactly its own constraints, as sign-off reads them, and it
is how the hold stages before routing already work. Because a
later session can in principle undo what an earlier one repaired, every mode
is timed again on the last database, and those tables are the ones that
``build/eco/eco.rpt`` gives as after.

Each session removes the fill, if there is any, reads the mode's constraints
behind the built tree, extracts the routed wires and times the SS, TT and FF
corners. It repairs only the classes that fail at some corner: slew,
capacitance and fanout limits by ``repair_design``, setup under
``eco_setup_margin`` (0 ps) and hold under ``eco_hold_margin`` (the flow's
15 ps) by sizing and buffers. The clock mux with its enable flip-flops, every
clock gate, the tree's buffers, the mux buffers, the clock root cells and
every clock net are set ``dont_touch`` first. New and resized cells are then
legalized with every other cell held in place, the wires of each net whose
pins changed or moved are taken off, and only those nets are routed again. If
nothing fails, the session says so and changes nothing. The session fails if
a kept cell changed master, place or orientation, or if the router leaves a
violation.

You can set the targets on the command line, for example ``make eco
ECO_HOLD_MARGIN=10``. With the default hold repair, ends that already meet
the target also get padding: at 10 ps that put 2,247 buffers on 16 ends, so
the repair hook pads only the ends under the target (22 buffers for the same
16 ends).

Slacks with three corners loaded agree with one corner a session. The
tables below come from sessions with all three corners. ``make
check-eco-corners`` times each mode and corner of R15 again in a session of
its own and compares the worst setup and hold slacks, with a tolerance of
2 ps. It passed. The largest difference is 0.9 ps of setup at FF in
``scan_shift`` and ``func_25g`` (+385.3 ps with three corners, +384.4 ps
alone), and hold differs by at most 0.3 ps (+13.7 against +14.0 ps at TT in
``func_25g``). At FF the three-corner session counted 17 hold ends under
10 ps in those two modes, and the lone corner 16. The constraints have no
generated clocks, which are where corners mix in one session. With the hold
figure of ``func_50g`` at FF lowered by 5 ps in a copy of its table, the
comparison failed as it must.

Demonstration on R15
--------------------

The input is a copy of R15's routed folder (``eq_slice.odb`` of b859c56,
with its fill) in ``build/route``, run at four threads. Because
``flow/flow.mk`` does not include the new stages yet, the command names
``flow/eco.mk`` and keeps the routed design as it is::

    make -f Makefile -f flow/eco.mk -o build/route/eq_slice.def PNR_THREADS=4 \
        ECO_HOLD_MARGIN=10 fill

R15 reads +5.8 ps of hold at FF by the stage's extraction (sign-off read
+4.9 ps), so 16 ends of ``func_50g`` lie under the 10 ps target. Worst slack
in ps by mode and corner, before and after, with the count of ends under the
target:

========== ====== =============== =============== ===============
mode       corner setup           hold            hold ends under
                  before, after   before, after   10 ps, before
========== ====== =============== =============== ===============
func_50g   SS     +13.1, +13.1    +22.9, +22.9    0
func_50g   TT     +145.3, +145.3  +14.0, +15.6    0
func_50g   FF     +201.0, +201.0  +5.8, +10.2     16
scan_shift SS     +86.4, +86.4    +22.9, +22.9    0
scan_shift TT     +277.3, +277.3  +13.9, +15.6    0
scan_shift FF     +385.3, +385.3  +5.8, +10.2     17
func_25g   SS     +86.4, +86.4    +22.9, +22.9    0
func_25g   TT     +277.3, +277.3  +13.7, +15.6    0
func_25g   FF     +385.3, +385.3  +5.8, +10.2     17
========== ====== =============== =============== ===============

The ``func_50g`` session added 22 hold buffers and resized one cell (the scan
port repeater ``scan_in_repeater_7_2``, BUFx4 LVT to BUFx2 RVT). It took 41
nets off and routed them again in 3.5 s with 0 router violations. The other
two sessions found nothing under the target, since the same ends had been
repaired, and changed nothing. No slew, capacitance or fanout limit was
broken before or after, and no setup end was under 0. A comparison of the
DEFs before and after shows 22 new components, one new master and no other
component moved. All 836 kept cells are unchanged, and only the 41 repaired
nets differ in their wires. The whole ``make eco fill`` took 167 s, with a
peak of 4.1 GB for one session. After fill the SLVT share is 26.1%.

With the default targets (hold 15 ps), 913 ends of ``func_50g`` were under
the target (910 at FF, 3 at TT), and 915 in each of the other two modes. The
three sessions added 916, 6 and 2 cells and resized 47, 2 and 0, for 1,932
routed nets and 0 router violations. Every mode then met 15.0 ps of hold at
FF and 22.7 ps at TT, with setup within 0.1 ps of before. That took 204 s with a peak of
4.3 GB, and the SLVT share went to 25.9%.

With ``ECO_HOLD_MARGIN=0`` nothing on R15 is under a target, and each of the
three sessions reported ``nothing under the targets at any corner, nothing
changed``.

The setup repair was tried once, in the ``func_50g`` session alone with
``ECO_SETUP_MARGIN=20`` and ``ECO_HOLD_MARGIN=0``. 99 ends at SS lay under
20 ps. The repair resized 135 cells (80 of them to another threshold
voltage) and added 3 buffers, and routed 473 nets again with 0 router
violations. The worst setup slack at SS went from +13.1 to +19.2 ps, and 3
ends stayed under the target. Hold did not change.

The limit counts were seen to fail too. With a slew limit of 40 ps, a load
limit of 2 fF and a fanout limit of 4 put on R15, the table of ``func_50g`` at
FF counted 138,090, 86,761 and 14,211 violations.

The check on the kept cells was seen to fail: ``make check-eco-selftest``
resizes one tree buffer past its ``dont_touch`` after the repair, and the
session then stops with ``eco: FAIL 1 kept cells changed``.

What was not checked
--------------------

* Sign-off was not run on the repaired layouts. On R15 the stage's slacks
  differ from sign-off's by up to 6.7 ps in setup (+86.4 against +93.1 ps at
  SS in ``scan_shift`` and ``func_25g``, +13.1 against +18.6 ps in
  ``func_50g``) and 0.9 ps in hold (+5.8 against +4.9 ps at FF), so a stage
  target does not promise the same figure at sign-off.
* The equivalence check, the scan shift simulation and the four-state reset
  check were not run on the repaired netlists.
* No GDS was made from the filled layout.
* The setup trial was not followed by the other two modes or by fill, and
  its SLVT share was not measured.
* A later mode's session is not followed by a second pass over the earlier
  modes. The final tables show whether one is needed. In these runs none was.
