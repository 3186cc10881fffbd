R24 and R25: the clock mux with a late select sample
====================================================

R24 is ``make gds`` with the flow of 486bbae at eight threads, in 17 min
36 s, and S27 is ``signoff run signoff/eq_slice.toml -j 3 --record`` on it.
Everything from synthesis on is new, because the mux RTL changed. S27 failed
the electrical check on the slews of the scan enable tree, and R25 is R24
with a step for them after the repair (a01d471), rebuilt from that stage in
2 min 55 s; S28 is ``signoff run signoff/eq_slice.toml -j 5 --record`` on
R25; the machine's memory limit ended S28 before its end. S29 is the
command at three jobs on R25, alone on the machine, and ends in ``SIGNOFF
PASS``. The later commits change documents and run records only.

Fault and repair
----------------

An owner saw a select change at its third edge, closed its gate, waited two
cycles and granted at its fifth edge. A select that changes within the setup
and hold window of a synchronizer's first stage can be taken one edge late,
while the user counts that edge as the first of the old source's 8 cycles.
The grant then came at the owner's sixth edge. With ``scan_clk`` owning, a
second change to ``clk_b`` 0 to 1.2 ns after ``scan_clk``'s 5th edge, and
``clk_a``, the middle source, stopped after its 8 cycles from the second
change, ``clk_a`` stopped before it could take the grant, and ``scan_clk``
would have taken the grant back only at its 9th edge, after it had stopped.
The core got no clock.

The gate's last pulse ends half a cycle after the close, so the owner now
grants at the first edge after the close, once two samples of the target
agree (6c45745): at its 4th edge after a change, or its 5th with a late
sample, and a second change that comes before the grant is redirected by
its 8th edge. No other rule changed.

Tests
-----

The clock mux check gained the item "double changes with a late first
sample" (e5d733e, 32ded76): 540 trials a seed over the six ordered triples,
the first change 2 to 20 ps after an owner edge counted as the owner's
first, the second change swept over the owner's 4th to 6th edges, and every
third trial with a late sample of the second change in the middle source's
domain. On the routed netlist each late change is placed from the time the
source clock reaches the synchronizer's first stage, from the cut SDF:

.. code-block:: text

   corner  seed  sample offsets, rate_sel/test_mode
   slow    1     clk_a 15.26/15.23, clk_b 12.15/12.16, scan_clk 14.09/14.10 ps
   fast    1     clk_a 16.09/18.45, clk_b 13.78/16.17, scan_clk 15.31/17.71 ps

Without these offsets 513 of the 899 changes of a run on R24 at SS still
reached the first stage before the clock, so they were not late at all.

The slice bench's run ``clocks`` gained four legs with a late first sample
(be8d744). Its check that no two sources clock the core together allowed a
legal hand-over no less than two periods of the old source, as for the
owner's two-cycle wait, and failed three hand-overs of the repaired mux
(about 8 ns from ``scan_clk`` to ``clk_a``). The bound is now a period of
the old source and two of the new one, which a copy of the owner that never
closes its gate fails 30 times.

============================================= ======================== ========================
test                                          R23's RTL (b6e68e0)      R24's RTL (6c45745)
============================================= ======================== ========================
mux check, late first sample, RTL             27 to 33 hung of 540,    540 of 540, seeds 1 to 96
                                              seeds 1 to 8
mux check, late first sample, routed netlist  R23: 33 (SS) and 32 (FF) R24: 540 of 540, SS and
                                              hung of 540, seed 1      FF, seeds 1 to 3
mux check, every other item, RTL              pass (seed 89: one reset pass, seeds 1 to 96
                                              acquisition at edge 6)
slice bench run ``clocks``, new legs          23 entries never         pass
                                              answered (two legs)
============================================= ======================== ========================

All hangs are in ``scan_clk`` to ``clk_a`` to ``clk_b``. Two of the bench's
four legs (``clk_a`` to ``clk_b`` to ``scan_clk``, and a second change
1.227 ns after ``scan_clk``'s 5th edge) pass on both RTLs: the first has a
slower middle source, and in the second ``clk_a`` still runs long enough to
pass R23's late grant on. Seed 89's reset acquisition at edge 6 came where
``rst_n`` rose in the same time step as a ``clk_a`` edge; on R24's RTL no
seed of 1 to 96 meets that coincidence, and the RTL run still gives the
synchronizer no window for it.

Layout
------

R23's list of flavours for the cells on ``clk_a``'s way to the mux output
(``flow/clock_edge.txt``) was kept, and on R24's placement it puts the mux
output within 0.12 ps of centre at both corners, so no what-if was run. The
trim set the root string's end inverters to LVT beside its LVT buffer
(``clock_trim: chose L L``) and read ``clk_a`` at 380.66 ps for an aim of
380.88 ps. The repair on the routed wires added 7,831 cells in
``func_50g`` and 178 in ``scan_shift``, and the reset clear bound step set
2 cells to SLVT (+9.48 to +35.02 ps). By the repair's extraction, the worst
setup is +6.8 ps (SS) and the worst hold +18.0 ps (FF).

========================================= ========================== ==========================
figure                                    R23                        R24
========================================= ========================== ==========================
synthesized cells                         147,649                    148,071
standard cells of the layout              179,925                    179,254
spare groups, cells and ties, farthest    64, 1,536, 24.93 um        72, 1,728, 31.42 um
SLVT share                                16.7%                      16.1%
mean insertion at SS, own check           378.6 / 379.6 / 381.2 ps   376.5 / 375.7 / 378.4 ps
skew at SS                                21.1 ps                    20.6 ps
fall less rise, mux output (SS / FF)      -0.13 / -0.50 ps           +0.12 / -0.05 ps
fall less rise, registers at SS           -2.59 to +2.08 ps          +0.02 to +3.15 ps
fall less rise, registers at FF           +1.98 to +4.38 ps          +2.21 to +4.74 ps
shortest phase, mux output (SS / FF)      353.57 / 353.20 ps         353.58 / 353.65 ps
shortest phase, registers (SS / FF)       353.15 / 350.03 ps         351.31 / 349.75 ps
========================================= ========================== ==========================

The means are for ``clk_a`` / ``clk_b`` / ``scan_clk``, the rest for
``clk_a``. Against R21's 353.51 / 353.54 ps at the mux output and
349.45 / 349.18 ps at the registers, every R24 figure is as high or higher;
the limit, 353.65 ps with the check's tolerance, is still missed. The
registers at FF gain less than the mux output, because the tree's own
difference at FF (+2.2 to +4.7 ps) is larger than at SS.

Own checks
----------

``make signoff``'s own checks on R24 and on R25: 25 of 27 pass. ``check-mux-netlist``
misses only its phase limits (above). ``equiv-selftest`` fails its layout
case: the layout job on the netlist with the changed gate finds the register
``u_ingress.pkt_q`` different but answers INCONCLUSIVE, because 16 merged
registers, 8 clock gates and 144 spare flops have no partner by name, and
the trace job finds no relation between the registers in 54 s. Its synthesis
case, run by hand after that, finds the gate (NOT-EQUIVALENT in 335 s). The
same self-test failed on R23e and passed on R23; the gate it changes was not
moved for R24. ``equiv`` itself proves R24's final netlist equal to the RTL,
register by register.

Sign-off
--------

S27 on R24 ended in ``SIGNOFF FAIL`` after 2 h 34 min: 27 checks passed and
the electrical check failed the slew limit at SS in all three modes.

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 2560 s
           fail slew/func_50g/SS: 12 pins over; worst rebuffer15579/A 0.3375 ns (at most 0.32), rebuffer1049/A 0.3375 ns (at most 0.32)
   SIGNOFF FAIL eq_slice (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 12 pins are one net of the scan enable tree, an INVx1 that the repair
had added driving 11 inverters. Every mode holds ``scan_en`` at a constant,
so neither the repair nor its report saw the net, which read 15.9 ps by the
router's timer with the constant and 345.25 ps without it. The electrical
check times it without the constant. The new step
(``flow/scan_enable_slew.tcl``) takes the constant off at SS and gives each
driver of a pin over 288 ps, the limit less 10%, its SLVT flavour, which
has the same footprint, so no wire moves:

.. code-block:: text

   scan_enable_slew: 5 cells swapped to SLVT, worst slew 345.25 ps before, 283.04 ps after (aim 288.0 ps, limit 320.0 ps)

By the repair's extraction the worst hold at FF went from +18.0 to +15.2 ps
(one end under the 18 ps target), and the worst setup stayed +6.8 ps. On
R25 ``make check-clocks``, ``make clock-stages`` and ``make
check-mux-netlist`` give the same figures as on R24, and ``make check-slvt``
16.1% SLVT (28,823 cells).

S28, ``signoff run signoff/eq_slice.toml -j 5 --record`` on R25, ran
beside the own checks and a CI dry run, and the kernel ended its main
process for memory after 39 min (``Out of memory: Killed process ... (python3)
... anon-rss:14301312kB``). By then 17 checks had passed and none had failed:
lock, size, placement, design, structure, grid, coverage, equiv, lvs,
crossings, macros, bench (16 of 16), parasitics, electrical (19 of 19, worst
slew at SS 0.254 ns on a hold buffer's output), slack (72 of 72), corners
and power. Its timing reports give, in ps (setup / hold):

============== ================ ================ ================
mode           SS               TT               FF
============== ================ ================ ================
``func_50g``   +10.5 / +37.0    +132.2 / +22.5   +188.1 / +13.6
``func_25g``   +99.8 / +37.0    +281.6 / +24.1   +385.2 / +13.7
``scan_shift`` +99.8 / +37.0    +281.6 / +24.0   +385.2 / +13.7
============== ================ ================ ================

The worst setup path runs in the inverse transform
(``u_ifft.even_swap`` to ``u_ifft.even_im[3][2][1][20]``), the reset clear
bound has +33.6 ps, and the worst hold path runs from ``scan_in[5]`` into the
update. Its rtl, gatesim, drc, ir, routing, clocks, mutants, sdc,
constrained and exceptions checks did not run to a result, so the whole
command on R25 is open; S27 on R24 gives the figures of those checks, and R25
differs from R24 in five cells swapped to SLVT.

CI32, ``.ci/run`` on a clean clone of 32ded76 (R24's flow) with
``CI=true`` and an empty ``HOME``, passed 34 of 34 steps in 4,477 s and
rebuilt R24's final DEF byte for byte (md5
fa6ea9592d38e00f0ed2c1263f6e3a37). CI33, the same on a clean clone of
a01d471 (R25's flow), passed 34 of 34 steps in 4,883 s, partly beside S28
and the own checks, and rebuilt R25's final DEF byte for byte (md5
26ad5c7662c7786b3961110107f0747f).

S29, ``signoff run signoff/eq_slice.toml -j 3 --record`` on R25 (final DEF
md5 26ad5c7662c7786b3961110107f0747f), ran alone on the machine from 04:53
and printed its verdict after 2 h 55 min:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 2438 s
   PASS  slack        72 of 72 items passed, 2452 s
   PASS  gatesim      22 of 22 items passed, 5023 s
   PASS  mutants      2 of 2 items passed, 6876 s
   PASS  clocks       15 of 15 items passed, 10484 s
   SIGNOFF PASS eq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its slacks are S28's (table above), and its other figures equal S27's at
the digits that the documents give: insertion at the registers 380.7 /
378.2 / 380.5 ps (SS), 288.4 / 286.5 / 288.8 ps (TT), 237.9 / 236.9 /
239.2 ps (FF); port skew 11.3 ps; clock pin slew 24.3 ps (TT); IR drop
2.54% (VDD) and 2.65% (VSS); power 393.1 mW (clock 16.06 mW, leakage
4.58 mW, macros 309.2 mW); 39 exceptions over 6,993 endpoints; mutants 28 of
30 and 20 of 20, with the same two survivors; coverage 99.5% of lines and
98.5% of branches; 1,484 of 92,229 RTL compare points on random cycles;
DRC on 103 of 512 windows with 55,612 stock markers not judged. The worst
slew at SS is 0.254 ns on ``hold31429/Y``, where S27 read 0.3375 ns on the
scan enable tree. Of the figures that S27 and S29 report, only the hold
slacks at FF of ``func_25g`` and ``scan_shift`` differ in the printed
digits (+14.8 to +13.7 ps), and the power in its fifth digit. The 21
figures that ``--record`` wrote to ``runs/signoff.csv`` are S27's at that
file's precision, so the file did not change.

CI34, ``.ci/run`` on a clean clone of 563f40f (the documents of S29) with
``CI=true`` and an empty ``HOME``, alone on the machine, passed 34 of 34
steps in 5,258 s and rebuilt R25's final DEF byte for byte (md5
26ad5c7662c7786b3961110107f0747f).

What is open
------------

* ``check-mux-netlist`` is a listed miss, at every figure as high as or
  higher than R21's.
* ``equiv-selftest``'s layout case gives no answer on R24 or R25 (above).
* By reasoning, not shown by any run: a withdrawal that crosses an
  acknowledge in flight leaves a second grant, which an owner absorbs; a
  grant cleared in the instant its taker samples it can leave that domain
  half taken. On the netlist the mux check keeps other sources' edges clear
  of a late change's span at the ports alone: one select's offsets differ
  between the sources by up to 3.1 ps on R24, so in a trial drawn near 2 ps
  another source's edge up to about 1.1 ps before the owner's port edge can
  take the change already. The owner's sample stays late.
* ``flow/clock_edge.txt`` was chosen on R23's placement and checked on
  R24's; another placement needs it checked again.
