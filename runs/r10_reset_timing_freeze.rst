R10 to R15: reset scheme, placed timing, repair after the tree, power grid, RTL freeze
======================================================================================

R10 is the clean-clone CI run at 175e07c. A one-module change (the reset
count) had moved the synthesized netlist, and placement repair ended at
-47.3 ps on the inverse transform's twiddle product
(``u_ifft.coef_cross_re[1][6]``, fan-out 21, then four full-adder levels and
a 30-bit add in one cycle) and on the MLSE metric behind a 10-input OR with a
fan-out of 39, against the bar of -35 ps.

R11 (922168c) rebuilt the reset scheme after S1's crossings failure. ``rst_n``
now clears only the two stages of the core reset synchronizer. The east port
is gated by the second stage, and the core reset is formed from that stage and
a release flop, so it still asserts at once with the clock stopped and
releases after core edge 25. The crossings check passed all its items (run
S4, below), and the four-state reset check of the routed netlist, which had
seen ``e_valid`` unknown for one or two cycles, passed too.

R12 (059db50) took three RTL changes. The transforms' products register
carry-save words and resolve them in the rounding cycle, with operand, digit
and strobe registers copied to cut fan-out, and the MLSE decodes its
multiplier select a cycle early. Synthesis had also reported its worst path
from the reset synchronizer through 45 AND gates to ``e_data``, 122 ps short by
its layout estimate, and with the clock out of reach it relaxed the whole clock
(FLOW-042 in the synthesis log). The east port's 45 registers now take the
synchronizer's last stage on an asynchronous clear and drive the port
straight. The estimate's miss fell to 47 ps (the port registers' own
clock-to-output), and placement met setup with ideal clocks.

After the tree, R12's repair stopped at -82.9 ps with 61% of the cell area
still free (RSZ-9933 in ``build/cts/cts.log``), and sign-off read -70.4 ps.
R13 sources a repair hook (``tools/repair_hook.tcl``) that prices 1% of the
period at 20% of area, and the same placed design then routed with setup
+8.1 ps and hold +6.9 ps at sign-off. R13 was built at four threads.

R14 adds the new power grid (an M7 pin strap over every macro, wide M5 straps
over the macros), built by the clean-clone CI run at eight threads. Its tree
repair stopped at -78.7 ps, and CI failed on sign-off slack (setup -66.7 ps,
the ``rst_n`` to ``e_data`` bound -4.9 ps, hold at the typical corner -1.5
ps). The log named the cause: the worst end before repair was ``scan_out[0]``
at -272 ps, an unbuffered wire of about 250 um from chain 0's last flop to
its port in the south-east corner (the rate modes now give the scan ports the
data ports' budgets), and with it the repair took the target to be out of
reach. A run with the repair cut to a few cells at a time did no repair at
all for the same reason. R15 repeats every scan port wire with buffers at most
50 um apart when the chains are stitched; on the same placement the repair
after the tree meets setup and the global routes read met, hold +5.8 ps.

============================== ========== ========== ========== ========== ========== ==========
figure                         R10        R11        R12        R13        R14        R15
============================== ========== ========== ========== ========== ========== ==========
commit                         175e07c    922168c    059db50    9f51ade    859618d    b859c56   
synthesized cells              151,863    151,729    149,265    149,265    149,265    149,265
synthesis estimate miss        103 ps     122 ps     47 ps      47 ps      47 ps      47 ps
placed WNS, SS, ideal clocks   -47.3 ps   -34.6 ps   +10.0 ps   +10.0 ps   +11.1 ps   +11.1 ps
placed, ``func_25g``           met        met        +90.7 ps   +90.7 ps   +97.1 ps   +97.1 ps
after the tree (flow)          met        -43.2 ps   -80.6 ps   -21.6 ps   -74.3 ps   met
global routes (flow estimate)  met        -20.5 ps   -79.2 ps   -12.3 ps   -76.7 ps   met
router violations              0          0          0          0          0          0
sign-off setup, worst          n/a        +8.7 ps    -70.4 ps   +8.1 ps    -66.7 ps   +18.6 ps  
sign-off hold, worst           n/a        +7.3 ps    +8.4 ps    +6.9 ps    -1.5 ps    +4.9 ps   
clock insertion, SS (a/b/scan) n/a        n/a        n/a        337.5/     n/a        343.0/
                                                                344.7/                348.8/
                                                                340.5 ps              346.4 ps
core skew, SS                  n/a        n/a        n/a        18.9 ps    n/a        19.8 ps
SLVT share                     n/a        n/a        n/a        12.8%      n/a        26.1%
============================== ========== ========== ========== ========== ========== ==========

Partial sign-off runs on these layouts:

===== ============================================= ======================================
run   what, on which layout                         result
===== ============================================= ======================================
S3    ``--only constrained,clocks``, a38d6f8's flow 26 of 26 and 15 of 15 items pass: the
      (scan port budgets, BUFx12 mux buffers)       scan ports have budgets in both rate
                                                    modes, clock slew at most 60 ps
S4    ``--only crossings``, R11                     8 of 8 items pass (one stale pending
                                                    row aside)
S5    ``--only slack``, R11                         72 of 72, setup +8.7 ps, hold +7.3 ps,
                                                    15 minutes
S6    ``--only lock,design,bench,mutants,           coverage 99.5% of lines, 98.6% of
      coverage`` at 4003370                         branches; mutants 29 of 30 (20 of 20
                                                    in control); 4 min 49 s
S7    ``--only slack``, R12                         fail, setup -70.4 ps
S8    whole run, R13                                killed by the machine's memory limit
                                                    after 63 minutes, when other runs
                                                    started beside it; until then lock,
                                                    size, placement, design, structure,
                                                    grid, equiv, lvs, crossings, macros
                                                    and coverage passed
S9    ``--only grid,routing,ir``, a trial layout    ir 2.54% (VDD), 2.65% (VSS); grid and
      of the new grid on a38d6f8's RTL              routing pass
S10   whole run, R15                                stopped with the session after 1 h 45 min: lock,
                                                    size, design, structure, equiv,
                                                    placement, lvs, crossings, grid,
                                                    macros, power, parasitics,
                                                    electrical, slack (72 of 72), corners,
                                                    ir (2.54% and 2.65%), routing, bench
                                                    and coverage passed; rtl passed all
                                                    its items (the retimed list holds)
                                                    and failed only on its stale pending
                                                    row, now removed; drc, clocks, sdc,
                                                    constrained, exceptions, gatesim,
                                                    mutants, goals and record had not
                                                    finished
S11   whole run, R15 (``s11_whole_signoff``)        ran to its end in 2 h 14 min: 27
                                                    checks pass; sdc failed on the scan
                                                    ports' missing rate-mode entries in
                                                    the configuration and record on its
                                                    stale pending row (both fixed in
                                                    69aad13); setup +18.6 ps, hold
                                                    +4.9 ps
S12   whole run, R15, configuration of 69aad13      SIGNOFF PASS, 28 checks, 7,057 s
S13   ``--only sdc``, R15, beside S12               31 of 31 items pass
===== ============================================= ======================================

The clock mux check on the routed mux and tree found the tree's falling edges
15 to 40 ps later than its rising edges, so a ``clk_a`` low phase at the core
registers is 321.9 ps at the slow corner (R15) against the 353.7 ps limit;
with each edge moved back by its path delay every phase is 353.7 ps, switches
included. It is a listed miss. R15's own checks otherwise pass: scan shift
through 16 chains, clock insertion and skew, SLVT share, the four-state reset
check of the routed netlist and the own equivalence check (58 s and 2 s for its
two proofs).
