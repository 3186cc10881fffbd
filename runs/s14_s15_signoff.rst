S14 and S15: whole sign-off runs on R16 and R17
===============================================

S14 is ``signoff run signoff/eq_slice.toml -j 2 --record`` (sign-off 1.6d) on
R16, the layout of 9a458c1 (``runs/r16_clock_root_delay.rst``). It took
8,992 s, with a clean-clone CI run (CI11) beside it for its first 49 minutes.

Result: ``SIGNOFF FAIL eq_slice (not signed off): 27 passed; failed: clocks;
not applicable: frozen, antenna, rebuilt, levels, faults, record``.

The failure
-----------

::

    FAIL  clocks       12 of 15 items passed, 8186 s
            fail slew/func_50g/TT: 69.383 ps (at most 60), u_clk_mux.g_source[2].u_owner.u_rst_sync.q$_DFF_PN0_/CLK; 11 of 28296 pins over
            fail slew/func_25g/TT: (the same)
            fail slew/scan_shift/TT: (the same)

The 11 pins are clock pins of the mux's own flip-flops. R16 placed each
source's buffer to those flip-flops (``<port>_mux_buf``) beside its port, so
that the port itself carried no long wire, and the buffer then drove its 27
flip-flops over a long wire. A reading of every register clock pin at TT on
R16 with the flow's extraction gave 69.0 ps at the same pin.

The fix keeps the buffer at the middle of its flip-flops, as R15 had it
(c45af97). On the port net, though, the buffer's wire loaded the port's
outside driver again, and the three source paths drew apart: 378.3, 384.0 and
388.6 ps. Hung on the port buffer's output instead (919909d), each port
carries one short wire. That layout is R17, ``make gds`` at 919909d:

========================================= ============== ==============
figure                                    R16            R17
========================================= ============== ==============
worst clock pin slew at TT (flow's        69.0 ps        51.3 ps
extraction, every register clock pin)
mean arrival at SS, ``clk_a`` /           377.7 / 378.6  375.3 / 376.5
``clk_b`` / ``scan_clk``                  / 379.4 ps     / 378.9 ps
skew at SS                                15.4 ps        16.5 ps
mux check, mux output and register        351.09 /       350.61 /
pins, SS                                  345.75 ps      345.29 ps
mux check, the same at FF                 352.90 /       352.81 /
                                          348.07 ps      348.06 ps
repair stage, ``func_50g`` setup at SS    +14.8 ps       +14.9 ps
after (stage's extraction)
========================================= ============== ==============

What else S14 gave
------------------

Every other check passed on R16. Setup was +18.3 ps (``func_50g``, SS),
0.3 ps under S12's +18.6 ps on R15, and hold +12.1 ps (FF, every mode), up
from +4.9 ps. The worst setup path runs inside ``u_fft_err``'s column sum
(``w_re[0][2]`` to ``w181_re[0][21]``), with 59.6 ps of clock path shared by
launch and capture; the clock change moved its common path only. The repair
stage holds setup to its 15 ps target in its own extraction, which read the
path 3.5 ps worse than sign-off. Sign-off's mean clock arrival was 382.2 ps
(``clk_a``), 381.7 ps (``clk_b``) and 380.6 ps (``scan_clk``) at SS, about
4 ps above the flow's own check. IR drop was 2.65% (18.5 mV), port-register
skew 7.4 ps, and the DRC deck judged 0 markers on 103 of 512 windows (55,338
stock markers in 16 rules not judged).

Checks on R17
-------------

The project's own checks on R17 pass, but for the two listed misses:

* ``check-clocks``: means at SS 375.3, 376.5 and 378.9 ps (``clk_a``,
  ``clk_b``, ``scan_clk``), latest 416.7 to 419.2 ps, skew 16.5 ps; at FF
  234.1 to 237.4 ps, skew 18.6 ps. Its self-test fails both cases (a slowed
  first tree buffer: mean 421.8 ps and skew 90.7 ps; one root pair out: mean
  344.5 ps).
* ``check-mux-netlist`` (listed miss): 350.61 ps at the mux output and
  345.29 ps at the register pins at SS, 352.81 and 348.06 ps at FF, seeds 1
  to 3. By the slow SDF the mux output's falling edge comes 3.1 ps after the
  rising one: port buffer +2.6 ps, clock gate +3.8 ps, NOR3 -0.3 ps, inverter
  -2.8 ps. The root delay pairs give about -8 ps and the tree's buffers about
  +13 ps.
* ``check-mux-enables`` at both corners: setup at least 470.9 ps, hold at
  least 58.7 ps.
* ``check-floorplan`` (9 of 9), ``check-slvt`` (29.5%), ``check-scan``,
  ``check-xcheck-netlist``, ``equiv`` and every self-test (clocks, mux,
  mux netlist, mux output, mux enables, scan, SLVT, floorplan, equivalence,
  repair stage, hand-off views 8 of 8).
* ``make handoff``: every view is written and six of the seven view checks
  pass. The timing model check (listed miss) reads the hold slack of
  ``scan_in[4]`` 3.19 ps (``func_50g``) and 3.18 ps (``func_25g``,
  ``scan_shift``) above flat timing in the SS models, against the 3.00 ps it
  allows. On R16 the same check passed with the same limit, and before this
  run it stopped at the first failing mode; it now compares all three.

S15
---

S15 is the same command with three jobs (``-j 3``) on R17, the layout of
919909d, with the project's own checks beside it at two threads. It took
5,440 s.

Result: ``SIGNOFF PASS eq_slice: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``. The ``clocks`` check passes 15 of
15 items, with a clock pin slew of 40.3 ps at TT.

======================= ================ ================ ================
mode, setup / hold (ps) SS               TT               FF
======================= ================ ================ ================
``func_50g``            +19.2 / +33.2    +133.0 / +22.7   +191.9 / +12.5
``func_25g``            +125.8 / +35.7   +303.8 / +22.7   +400.7 / +12.7
``scan_shift``          +125.8 / +35.8   +303.8 / +22.7   +400.7 / +12.7
======================= ================ ================ ================

============================================ ============ ============ ============
figure                                       S12 (R15)    S14 (R16)    S15 (R17)
============================================ ============ ============ ============
worst setup, SS                              +18.6 ps     +18.3 ps     +19.2 ps
worst hold, FF                               +4.9 ps      +12.1 ps     +12.5 ps
mean clock arrival at SS, ``clk_a``          310.6 ps     382.2 ps     380.4 ps
the same, ``clk_b`` and ``scan_clk``         316.1,       381.7,       380.9,
                                             313.6 ps     380.6 ps     382.4 ps
clock pin slew, TT                           38.0 ps      69.4 ps      40.3 ps
port-register skew                           4.7 ps       7.4 ps       7.6 ps
IR drop, VSS                                 2.65%        2.65%        2.65%
power at TT, ``func_50g``                    387.8 mW     389.8 mW     389.8 mW
============================================ ============ ============ ============

Setup and hold at SS and FF are both above S12's figures on R15, so the
clock changes gave no margin away. R16's setup was 0.3 ps under S12's and
R17's 0.6 ps over it, with the same netlist and placement; the two layouts
differ in the repair after the tree and on the routed wires, which each
stop at their 15 ps target in the flow's own estimate.

The notes that leave something unjudged are those of S12 and S14: the DRC
deck ran on 103 of 512 windows and did not judge 55,347 markers in 16 rules
that stock blocks break too; 1,501 of the 92,130 compare points of ``rtl``
rest on 20,000 random cycles (the project's own equivalence check proves the
netlist); the macros' power and timing views are typical only; mutant 18 (the
Booth digit of the verification plan) survives.
