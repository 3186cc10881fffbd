R16: clock root delay, matched source paths and the repair on routed wires
==========================================================================

R16 is ``make gds`` at 9a458c1 with eight threads, as CI runs it. It differs
from R15 in four ways:

* The clock mux combines its gated clocks in a NOR3x2 and an INVx8 in place of
  the OR3x2 (7bd0e54). The OR3x2 passed a falling edge about 15 ps later than
  a rising one at SS.
* Clock tree synthesis adds a root delay of inverter pairs below the mux until
  the mean clock arrival at the core registers meets the target of 380 ps at
  SS, places the three source gates beside the mux output stage and keeps one
  buffer for each source beside its port (5eeb8f2).
* A repair stage on the routed wires runs between detailed routing and fill,
  in every mode at SS, TT and FF (512521c).
* The floorplan keeps the outline of RTL freeze (309.312 x 153.36 um core)
  whatever the netlist, and prints the utilization that it gives (62.7%).

Synthesis of the new RTL gave 147,791 cells, 1,474 fewer than R15's netlist
of the same units. The mux change itself adds one cell, so the rest is the
synthesis finding another solution from a slightly different input. Placed
timing (ideal clocks) is -30.0 ps in ``func_50g`` at SS (TNS -281.1 ps),
against +11.1 ps on R15; the worst path runs through the full adders of
``u_fft_err``'s column sum. The repair after the clock tree closes it (0.0 ps
at global route in the flow's estimate), and the repair stage on the routed
wires brings it to +14.8 ps against its 15 ps target.

Sizing the root delay
---------------------

The root delay is sized on the placement estimate at clock tree synthesis,
while the target holds on the routed wires. The offset between the two was
measured on the first layouts, each built to route and read with
``flow/check_clocks.tcl``:

======= ============================= ========== ========== ================== ==========================
layout  root delay                    estimate   routed     clk_b, scan_clk    finding
======= ============================= ========== ========== ================== ==========================
R16a    11 pairs of INVx6             386.1 ps   435.0 ps   not read           the offset came from a
                                                                               script without the clock
                                                                               routing layers
R16b    2 pairs of INVx8 and INVx3    315.2 ps   357.3 ps   not read           the first pair, at the
                                                                               tree, adds 25 ps, the
                                                                               others 12.8 ps
R16c    4 pairs                       332.0 ps   379.0 ps   389.0, 390.1 ps    source paths 10 ps apart
R16d    5 pairs, gates at the mux     330.6 ps   376.6 ps   385.6, 388.6 ps    ports far from their
                                                                               buffers
R16e    5 pairs, port buffers at the  329.0 ps   377.7 ps   378.5, 379.3 ps    matched within 1.6 ps
        ports
======= ============================= ========== ========== ================== ==========================

Means are midway between early and late arrival at SS, over the 28,215 core
registers. The routed wires read the mean 42 to 49 ps later than the
estimate, almost all of it in the tree below the root delay (on R16a the
estimate gave the tree 118.8 ps and the routed wires 184.1 ps). The setting
``root_delay_estimate_offset`` is 47 ps from R16c.

In R16c the clock gate of ``clk_a`` sat near its port and those of ``clk_b``
and ``scan_clk`` beside the mux, 75 um away, and the tree builder had given
``clk_b`` and ``scan_clk`` two buffers each. Moving the gates to the mux
output stage alone (R16d) left ``clk_b`` and ``scan_clk`` with a buffer near
the gate, so the outside driver of the port drove the 75 um wire. With every
port buffer and every buffer to the mux flip-flops placed beside its port
(R16e), the three source paths differ by less than 2 ps.

Repair on the routed wires
--------------------------

From ``build/eco/eco.rpt`` (the stage's own extraction):

============================= ============ ============
``func_50g``                  before       after
============================= ============ ============
setup, SS                     +9.0 ps      +14.8 ps
setup ends under 15 ps, SS    61           2
hold, FF                      +4.6 ps      +15.0 ps
hold ends under 15 ps, FF     762          0
============================= ============ ============

The first session (``func_50g``) added 805 cells and resized 84, and routed
1,857 nets again with 0 router violations. The ``scan_shift`` session added 7
hold buffers, and the ``func_25g`` session found nothing under the targets.
The other modes' setup is +120.3 ps at SS before and after.

Checks on R16
-------------

``make check-clocks`` (mean, earliest and latest of the late arrivals, skew):

=============== ========== ========== ========== ========
source          mean, SS   latest, SS skew, SS   mean, FF
=============== ========== ========== ========== ========
``clk_a``       377.7 ps   420.1 ps   15.4 ps    235.1 ps
``clk_b``       378.6 ps   419.8 ps   15.4 ps    235.5 ps
``scan_clk``    379.4 ps   420.4 ps   15.4 ps    236.2 ps
=============== ========== ========== ========== ========

Its self-test fails both cases: the first tree buffer slowed (mean 424.6 ps,
skew 90.6 ps) and one root delay pair taken out (mean 346.9 ps).

``make check-mux-netlist`` (seeds 1 to 3 give the same figures):

======== ================= =================== ============= =====================
corner   mux output        core register pins  sources       result
======== ================= =================== ============= =====================
SS, R15  337.57 ps (low)   321.90 ps (low)     353.70 ps     fail
FF, R15  343.74 ps (low)   337.66 ps (low)     353.70 ps     fail
SS, R16  351.09 ps (low)   345.75 ps (low)     353.70 ps     fail
FF, R16  352.90 ps (low)   348.07 ps (low)     353.70 ps     fail
======== ================= =================== ============= =====================

Every other item of the check passes: the latency returns after all 330
changes, the old source stops within 3 of its 8 cycles and the new one
arrives within 5 of 12. By the slow SDF, the falling edge of ``clk_a`` reaches
the mux output 2.6 ps after the rising one: the port buffer gives +2.4 ps, the
clock gate +3.6 ps, the NOR3 -0.3 ps and the inverter -2.8 ps. The gate's
share went from -2.1 ps on R15 to +3.6 ps, because its clock input now comes
over the 75 um wire from the port buffer with a slower slew. Each root delay
pair gives -1.1 ps, and the pair that drives the tree -4.0 ps, so the root
delay takes back about 8.7 ps of the tree buffers' 16 ps at SS. The limit is
exactly half a period from a source of 50% duty, which leaves no room for any
difference, so the check stays a listed miss with these figures.

The other checks on R16 pass: ``check-mux-enables`` at both corners (setup at
least 495.6 ps, hold at least 42.2 ps), ``check-floorplan`` (9 of 9,
utilization 64.0% placed), ``check-slvt`` (29.5%), ``check-scan``,
``check-xcheck`` and ``check-xcheck-netlist``, ``check-mux`` on the RTL,
``equiv`` (the final netlist equals the RTL), ``make handoff`` (7 of 7 view
checks, 5 min 22 s at two threads) and every self-test: clocks, mux, mux
netlist, mux output, mux enables, scan, SLVT, xcheck, floorplan (7 of 7),
equivalence, the repair stage (a resized tree buffer stops it) and the
hand-off views (8 of 8 broken views fail). The clock unit tests
(``tests/unit/ctrl/run.sh``) pass 10 of 10 on the new mux RTL.
