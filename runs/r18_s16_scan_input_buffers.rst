R18 and S16: a buffer beside each scan input
=============================================

R18 is ``make gds`` at cee080f, at eight threads. It differs from R17 in
one stage: scan stitching now takes each ``scan_in`` port through a buffer
of its own (``scan_in_buf_<c>``, BUFx4 LVT) placed beside the pin, marked
dont_touch with the port net, ahead of the chain's repeaters. Synthesis,
floorplan and placement are R17's; stitching and every stage after it ran
again.

Why
---

Run H1 found that the hand-off timing models read the hold slack of
``scan_in[4]`` 3.19 ps above flat timing because the port ran 75 um to its
first cell: timing repair had replaced the chain's first repeaters, and the
port net was one long RC line. Flat timing shields part of that load from
the outside driver; a Liberty pin gives it as one lumped capacitance. With a
buffer at the pin the port net is a few microns long.

Layout figures
--------------

========================================= ================ ================
figure                                    R17              R18
========================================= ================ ================
synthesized cells                         147,791          147,791
placed utilization (floorplan check)      64.0%            64.0%
repair stage, ``func_50g`` at SS, setup   +9.5 to +14.9    +9.3 to +12.9
before and after (stage's extraction, ps)
the same, hold at FF                      +5.5 to +15.0    +5.7 to +15.0
cells added / resized by the stage        803 / 98         820 / 97
nets routed again, router violations      1,874, 0         1,913, 0
clock mean at SS, ``clk_a`` / ``clk_b``   375.3 / 376.5 /  374.4 / 375.9 /
/ ``scan_clk`` (ps)                       378.9            379.0
skew at SS                                16.5 ps          14.1 ps
mux check, shortest phase at the mux      350.61 / 345.29  350.83 / 345.58
output / registers, SS (ps)
the same at FF (ps)                       352.81 / 348.06  352.98 / 348.19
mux enables, setup / hold at least (ps)   470.9 / 58.7     473.7 / 58.5
SLVT share                                29.5%            29.0%
========================================= ================ ================

The own checks on R18 (floorplan, scan shift, clocks, mux enables, SLVT,
four-state reset on the netlist, equivalence, repair stage self-test) pass;
``check-mux-netlist`` fails as on R17 (the listed miss).

Hand-off views
--------------

``make handoff`` on R18: 7 of 7 view checks pass. The timing models now
read the 16 scan inputs within -0.12 to -0.09 ps of flat timing on hold and
+0.02 to +0.04 ps on setup, in every mode. ``make handoff-selftest``: 8
broken views, 8 failed their checks. ``make handoff-port-probe``:

============================== ============== ==============
``scan_in[4]``, ``func_50g``   R17            R18
============================== ============== ==============
port driver load (fF)          8.36           0.72
driver delay flat / model (ps) 11.61 / 14.37  1.32 / 1.32
hold slack flat / model (ps)   40.65 / 43.84  50.42 / 50.32
============================== ============== ==============

S16
---

S16 is ``signoff run signoff/eq_slice.toml -j 3 --record`` (sign-off 1.6d)
on R18. It took 4,743 s and wrote ``runs/signoff.csv``.

Result: ``SIGNOFF PASS eq_slice: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``.

======================================= ====================== ======================
figure                                  S15 on R17             S16 on R18
======================================= ====================== ======================
worst setup (``func_50g``, SS)          +19.2 ps               +18.1 ps
worst hold (FF)                         +12.5 ps               +12.0 ps
``func_50g`` setup / hold, SS           +19.2 / +33.2          +18.1 / +36.8
``func_50g`` setup / hold, TT           +133.0 / +22.7         +131.5 / +22.3
``func_50g`` setup / hold, FF           +191.9 / +12.5         +191.1 / +12.0
``func_25g`` setup / hold, SS           +125.8 / +35.7         +127.3 / +36.8
``func_25g`` setup / hold, TT           +303.8 / +22.7         +304.8 / +22.3
``func_25g`` setup / hold, FF           +400.7 / +12.7         +402.3 / +12.0
``scan_shift`` setup / hold, SS         +125.8 / +35.8         +127.3 / +36.8
``scan_shift`` setup / hold, TT         +303.8 / +22.7         +304.8 / +22.3
``scan_shift`` setup / hold, FF         +400.7 / +12.7         +402.3 / +12.0
clock pin slew (TT)                     40.3 ps                38.5 ps
register skew on port paths             7.6 ps                 8.1 ps
mean arrival at SS, ``clk_a`` /         380.4 / 380.9 /        378.2 / 379.5 /
``clk_b`` / ``scan_clk``                382.4 ps               381.8 ps
static IR drop, VDD / VSS               2.54% / 2.65%          2.54% / 2.65%
power (workload)                        389.8 mW               389.6 mW
die area                                49,453.5 um2           49,453.5 um2
throughput, latencies (cycles)          20, 112, 160           20, 112, 160
coverage, lines / branches              99.5% / 98.6%          99.5% / 98.6%
mutants, all / control                  29 of 30 / 20 of 20    29 of 30 / 20 of 20
======================================= ====================== ======================

Its own notes: the DRC deck ran on 103 of the die's 512 windows, and 55,143
markers in 16 rules that stock blocks also break were not judged (S15:
55,347); 1,515 of the 92,130 RTL compare points rest on 20,000 random
cycles (S15: 1,501); the same mutant survives (the Booth digit); paths into
the macros, power and IR drop rest on their typical-only views.

CI13 is ``.ci/run`` on a clean clone of 3c81acd (R18's flow, with CI running
every hand-off view check) with ``CI=true`` and an empty ``HOME``. It passed
28 of 28 steps in 35 min 3 s, and its final DEF was byte-identical to R18's.

R18 is not a release. Release 1.0 stays commit 8859c21 with R17
(``runs/v1_release.rst``); a release of R18 asks for its own ``make
signoff`` from a clean clone, which has not been run.
