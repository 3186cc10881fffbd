R20 and R21: spare cells, the root delay trimmed to the sign-off reading
========================================================================

R21 is the layout of release 1.2: ``make gds`` with the flow of a7581ad, at
eight threads. Synthesis, floorplan and scan swap are R19's; placement and
every stage after it changed. It brings groups of spare cells for
metal-only fixes, a trim of the root delay after routing that reads the mean
clock arrival as the sign-off command does, and repair on the routed wires
that keeps the setup target while it pads hold. Five layouts led to it:

====== ===================================================== ======================================================
layout what changed                                          what it showed
====== ===================================================== ======================================================
R20a   spares; trim aimed at ``clk_a`` alone (379 ps)        sign-off clock checks alone: 379.99, 379.76 and
                                                             386.12 ps, ``scan_clk`` over 385 ps; setup +18.9 ps,
                                                             hold +13.1 ps
R20    trim aimed at the mean over the three sources         S18 (stopped after 37 minutes): ``equiv`` ERROR, 77
       (f2e35f7)                                             spare flops' next states undecided; the own
                                                             equivalence check gave no answer (registers without
                                                             partner)
R21a   spare flops at the end of each chain (afa4963)        both equivalence checks pass; sign-off slack alone:
                                                             setup +16.5 ps (rst_n to ``e_data``), under +18.1
R21b   repair setup target 20 ps                             sign-off slack alone: setup +22.0 ps, hold +11.6 ps
                                                             (``w_pkt`` into the ingress register, FF), under +12.0
R21    repair hold target 18 ps                              sign-off slack alone: setup +22.0 ps, hold +14.7 ps;
                                                             S19 ``SIGNOFF PASS``, 28 passed
====== ===================================================== ======================================================

Spare cells
-----------

The spare stage (``flow/spares.tcl``, sourced by ``flow/place.tcl`` after
global placement) placed 64 groups, 30 of them over control registers: 1,408
spares (128 of them scan flops) and 128 tie cells, 182.9 um2 of cell area.
The specification's section "Spare cells" gives the mix and the reasoning.
``make check-spares`` on R21:

.. code-block:: text

   check_spares: 1536 spare cells and ties, 182.892 um2: 0.86% of 177598 standard cells and 0.68% of their 27037.7 um2 (taps, fill and decaps left out)
   check_spares: PASS 11 checks on 64 groups, 1536 spares and ties; farthest register 33.57 um from an anchor (5.7 s)

The groups by unit are 16 over ``u_cfg``, 14 over ``u_mlse``, 10 over
``u_ifft``, 8 over ``u_lms``, 7 over ``u_fft_in``, 6 over ``u_fft_err``, 2
over ``u_binmul`` and 1 over ``u_egress``. The farthest register,
``u_spec_store.by_sub.r_sub_q``, stands in the channel between two of the
spectrum store's macro pairs, where no group may go. The self-test fails all
three broken copies (a spare flop removed, a spare gate moved 20 um, a spare
gate's output put on a functional net), and the fixture of ``tests/spares``
passes and fails its eleven broken copies. The placement's starting
utilization is 62.3% of the rows, and the floorplan check reads 64.4%
(63% +- 5). The scan chains hold 1,768 or 1,769 flops each, spares
included, and ``make check-scan`` shifts every bit of all 16.

The first build of R20a stopped at the clock tree stage: its removal of
unused tree buffers took the spare buffers, whose outputs are open, for
unused ones (ODB-0362 on their dont_touch). The removal now passes over the
spares.

On R20 the spare flops stood in the chains where location put them, so a
register's scan input could come from a spare and one spare could follow
another. The own equivalence check (register by register) then found
registers whose scan input rests on a register without partner, and gave no
answer; the sign-off command's ``equiv`` left 77 spare flops' next states
undecided, each of them a spare whose scan input came from another spare.
From R21 each chain takes its spares at its end, north to south. Both
checks pass on R21, the own check in 3 s (mode strict, register by
register), the sign-off command's in S19.

Clock arrival by the sign-off reading
-------------------------------------

The integration notes (section "Insertion delay") give the two readings and
why they differ. In short, on R19 the sign-off command read the mean
arrival of ``clk_a`` at SS as 390.75 ps and ``make check-clocks`` as
385.5 ps; in a session of the sign-off command's open tool on R19's DEF,
extracted with the kit's via resistances, the mean is 390.75 ps exactly,
without them 379.1 ps; the router's extraction gives 385.2 ps.

The tree is still built on the placement estimate, 49 ps under the target
(R19's difference between the estimate and the sign-off reading), with a
root delay of an inverter, two LVT BUFx12f on the inverted clock and an
inverter. After routing, the trim stage (``make clock_trim``) extracts the
routed DEF as the sign-off command does, reads each source's arrival at the
mux output, and sets the threshold voltage of each root delay cell for the
mean over the three sources nearest 380 ps. On R21:

.. code-block:: text

   clock_trim: clk_b reaches the mux output -2.65 ps after clk_a
   clock_trim: scan_clk reaches the mux output +3.48 ps after clk_a
   clock_trim: clk_a mean arrival 380.42 ps as built, aim 379.72 ps for a mean of 380.00 ps over the sources
   clock_trim: u_clk_root_chain_1 in SL moves the mean by -3.45 ps
   clock_trim: u_clk_root_chain_1 in R moves the mean by +6.40 ps
   clock_trim: u_clk_root_chain_2 in SL moves the mean by -3.56 ps
   clock_trim: u_clk_root_chain_2 in R moves the mean by +6.62 ps
   clock_trim: u_clk_root_chain_in and u_clk_root_chain_out in L moves the mean by +4.34 ps
   clock_trim: u_clk_root_chain_in and u_clk_root_chain_out in R moves the mean by +11.35 ps
   clock_trim: chose L L SL (0 changes), predicted 380.42 ps, read 380.42 ps, +0.70 ps from the aim

On R20 the same stage found the tree 2.9 ps under the aim and swapped three
cells (the first buffer to SLVT, the end inverters to LVT). The repair on
the routed wires then moved the reading of ``clk_a`` on R21 to 379.15 ps
(``make clock-reading``), since it rerouted wires near the mux. On R20a the
trim aimed ``clk_a`` alone at 379 ps, and ``scan_clk``, 6.1 ps later at the
mux output there, read 386.12 ps; the mean over the sources has been the aim
since.

``make clock-trim-selftest`` aims the trim 40 ps over the target, out of its
reach, and must fail: on R21 it chose RVT for all three units, read 405.05 ps,
14.67 ps under the aim, printed ``clock_trim: FAIL the mean is -14.67 ps from
the aim, over 1.00 ps`` and exited 1.

Setup and hold
--------------

S17's worst setup path, ``u_ifft.pair_p[3][12]`` to ``u_ifft.term_p[3][25]``
(+16.1 ps), ended in a hold buffer (BUFx2, RVT, 33.4 ps) that the repair on
the routed wires had put at the register's data pin, because its hold repair
kept setup slack only above zero. Hold repair there now keeps the setup
target. With a 15 ps setup target R21a then read +16.5 ps at sign-off on the
path from ``rst_n`` through the reset synchronizer's clear to ``e_data``,
which a hold buffer of the clock tree stage (``hold28123``, 31 ps) also
lengthens; the setup target became 20 ps. R21b then read hold +11.6 ps at FF
on ``w_pkt`` into ``u_ingress.pkt_q``, a port path that the repair's
extraction read 3.4 ps better; the hold target became 18 ps.

============ ======================================= ========================================
stage        R19                                     R21
============ ======================================= ========================================
repair on    setup +10.0 to +11.6 ps, 2 ends under   setup +9.7 to +18.8 ps, 16 ends under
routed wires 15; hold +6.4 to +15.0 ps (FF); 710     20; hold +3.5 to +18.0 ps (FF); 8,225
(func_50g)   cells added                             cells added, 455 resized
sign-off     setup +16.1 ps, hold +12.7 ps (S17)     setup +22.0 ps, hold +14.7 ps (S19)
============ ======================================= ========================================

The 18 ps hold target padded 8,691 ends that the 15 ps one left alone, with
8,225 cells, 4.6% of the standard cells. A target for the port paths alone
would have cost far fewer, and is the next thing to try.

The worst setup path of S19: ``u_ifft.fly_sub_re[1][0]`` to
``u_ifft.u_lane.g_half.wait_d_im[19]``, +22.0 ps, in the inverse transform's
lane. The launch clock arrives at 412.9 ps behind the unit's clock gate;
the flip-flop's clock to output takes 56 ps, the carry-save stages (six
full adders with their inverters, an OR2 and an AO221) about 330 ps, the
carry-propagate add (an OR3 and eight OAI21, AOI21 and AND2 stages) about
170 ps, and the sum's XNOR with the enable's OAI21 33 ps. The path from ``rst_n`` to ``e_data[20]`` follows at
+22.1 ps. The kit has no stronger full adder than FAx1, so the next step
on this path is useful skew (the launching register's clock earlier through
its own leaf buffer) or a carry-select form of the final add in synthesis.

Clock figures
-------------

=============================================== ======================== ========================
figure                                          R19                      R21
=============================================== ======================== ========================
mean arrival at SS, clock check (a / b / scan)  385.5 / 387.0 / 388.7 ps 372.4 / 372.5 / 378.6 ps
mean arrival at FF, clock check                 248.2 / 249.5 / 250.9 ps 238.1 / 238.1 / 243.2 ps
mean arrival at SS, sign-off                    390.8 / 391.7 / 393.3 ps 379.2 / 377.8 / 384.0 ps
core skew at SS                                 22.3 ps                  17.9 ps
``clk_a``, fall less rise, mux output SS / FF   +0.11 / -0.09 ps         -0.19 / -0.16 ps
``clk_a``, core registers, SS                   -1.25 to +4.30 ps        +0.36 to +4.34 ps
``clk_a``, core registers, FF                   +1.13 to +3.76 ps        +2.56 to +5.41 ps
SLVT share                                      28.2%                    26.1%
=============================================== ======================== ========================

The stage reports of R21 (``make clock-stages``, generated by
``flow/clock_stages.py`` from R21's routed SDF) are committed beside R19's,
as ``runs/r19_clock_stages/r21_slow.rpt`` and ``r21_fast.rpt``.

At SS the registers' distortion spans less than on R19, and its largest
value is within 0.5 ps of R19's. At FF it lies 1.5 to 1.8 ps higher than on
R19, more than the 0.5 ps that was allowed, and the cause is the tree: the
new placement (the spare groups moved every cell) gave a tree with 24
padding inverter pairs instead of 59, and each BUFx12f of the tree lags the
falling edge 0.6 to 1.1 ps at FF, so the lag over its levels grew. The root
delay's cells take back only 0.3 to 0.5 ps each at FF, whatever their
threshold voltage, so no trim choice could return it. The SLVT share fell
by 2.1 points with the repair of the new placement; the spares are all LVT.
