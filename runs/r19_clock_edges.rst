R19: clock edges balanced from the source ports to the registers
================================================================

R19 is ``make gds`` at 3c587b6, at eight threads. It is the third design of
the clock path for the mux check's phase limit (after the OR3 output of R15
and the NOR3, inverter and inverter-pair root delay of R16 to R18), designed
from the rise and fall delay of each stage. Synthesis, floorplan, placement
and scan stitching are R18's; the clock tree and every stage after it
changed. ``make gds`` rebuilt everything from synthesis on, and its
final DEF and database are byte-identical to the last trial layout, R19g,
built from the same files in a scratch checkout.

The figures
-----------

Every figure of distortion below is the falling edge's arrival less the
rising edge's, for the edges that a rising and a falling edge of the port
cause, at a pin of the sources' polarity; a positive figure shortens the low
phase by that much, a negative one the high phase. ``make clock-stages``
(``flow/clock_stages.py``) reads them from the routed SDF at SS and at FF
(maximum delays, as the mux check's simulation takes them), for each source
port, at the mux output and at all 28,215 core register clock pins. Its
self-test moves the output inverter's falling delay by 5 ps, which the
report must show, and takes a register's clock wire out, which must stop it.

What R18 showed
---------------

By R18's SDF, along ``clk_a`` at SS: the port buffer (BUFx12) +2.60 ps, the
clock gate +3.56 ps behind its 75 um input wire, the NOR3 -0.29 ps and the
output inverter -2.77 ps, so +2.87 ps at the mux output; the root delay's
pairs of a large inverter driving a small one about -1 ps each and the pair
that drives the tree -5.0 ps (-8.2 ps in all); each BUFx12, BUFx8 or BUFx4
of the tree +2.1 to +2.8 ps; each unit clock gate +1.5 to +2.6 ps. At the
registers: +1.91 to +8.67 ps (SS) and +3.58 to +6.19 ps (FF).

The kit's buffers differ. ``make clock-liberty-edges``
(``flow/liberty_edges.py``) chains each SLVT buffer with a fanout of four
and 2 fF of wire and reads the Liberty at steady state: BUFx4, BUFx8 and
BUFx12 lag the falling edge by 2.35 to 2.56 ps at SS and 0.13 to 0.34 ps at
FF, and the matched-stage BUFx4f, BUFx6f and BUFx12f by 0.40 to 0.70 ps at
SS and 0.14 to 0.28 ps at FF. Lightly loaded (a fanout of one) every buffer
lags more: BUFx4f 1.00 ps, BUFx12f 1.11 ps at SS.

The third design
----------------

Four changes, each taken from the figures, in ``flow/cts.tcl`` and
``flow/settings.tcl``:

* The tree is built from BUFx4f, BUFx6f and BUFx12f with a 20 ps slew aim
  (``-max_slew``). Sharper edges shorten the lag at FF, where most of it
  comes with slow input edges.
* Each source runs from a BUFx6f beside its port over the 75 um wire to a
  BUFx3 beside its clock gate, which gives the gate a sharp edge: the gate's
  own lag went from +3.56 to -0.17 ps at SS.
* The tree's padding buffers, each driving a single tree buffer or clock
  gate, become pairs of like inverters (INVx4): the tree balances its
  ungated branches with chains of them, and each lagged the falling edge
  1.2 to 1.5 ps at SS.
* The root delay starts, right above the tree, with an inverter, three
  BUFx12f on the inverted clock and an inverter; every other cell of that
  string sits 30 um away, so that each buffer drives a wire as the tree's
  buffers do. On the inverted clock a buffer passes the port's falling edge
  as a rising one, so its own lag counts against the tree's, at every corner
  alike. Pairs of like inverters then reach the insertion target (none were
  needed on R19). The net between the mux's NOR3 and its output inverter is
  dont_touch, since one trial had the tree builder buffer it.

Every path keeps an even number of inversions to every register: the
padding pairs and root pairs are two inverters each, and the string has an
inverter at each end with only buffers between; the report fails on a core
register reached at the inverted polarity, and the mux check's cut counts
inversions to each register it keeps.

Trial layouts
-------------

Each was built from the netlist to the final database in a scratch
checkout, and read with the clock stage report (``clk_a``, SS / FF):

======= ================================================ ============= ===================== ===================== ============================
layout  change                                           mux output    registers, SS         registers, FF         finding
======= ================================================ ============= ===================== ===================== ============================
R18     (the layout before)                              +2.87 / +0.72 +1.91 to +8.67        +3.58 to +6.19
R19a    matched-stage tree buffers, a BUFx6f beside      +0.62 / -0.30 -5.54 to -0.98        +4.50 to +7.40        the old root delay now
        each gate; root delay as before (seven pairs)                                                              overcorrects SS; FF worse
R19b    and a 20 ps slew aim (2,075 tree buffers)        +0.80 / -0.16 +0.15 to +7.18        +2.87 to +5.00        ungated branches 4 to 7 ps
                                                                                                                   at SS: padding chains
R19c    a 15 ps slew aim instead                         -0.63 / -0.14 +3.09 to +6.69        +2.56 to +4.29        3,300 tree buffers, and a
                                                                                                                   buffer inside the mux stage:
                                                                                                                   dropped
R19d    20 ps; BUFx6f at the port and BUFx3 at the       +0.05 / -0.21 +0.07 to +7.16        +2.07 to +4.35        the string takes 3.5 ps at
        gate; the root delay's inverted string of three                                                            SS but only 0.3 ps at FF
        BUFx12f side by side, no pairs
R19e    and the padding buffers made inverter pairs (59) +0.08 / -0.18 -2.23 to +3.45        +2.06 to +4.59        SS spread halved
R19f    and every other string cell 40 um away           +0.06 / -0.19 -1.31 to +4.34        +0.38 to +3.11        mean insertion 391.9 ps,
                                                                                                                   over the band
R19g    30 um, and the estimate offset 43 ps             +0.11 / -0.09 -1.25 to +4.30        +1.13 to +3.76        mean 385.5 ps, skew 22.3 ps:
                                                                                                                   kept as R19
======= ================================================ ============= ===================== ===================== ============================

Two probes chose the cells. ``make clock-whatif`` (``flow/clock_whatif.tcl``)
times ``clk_a`` on a routed database with extracted wires at one corner,
swaps cells of the clock path from a list and reads the distortion again;
on R19a and R19b it compared port buffers, gate buffers, output inverters
and root pair kinds, from lists of swaps that are not in the repository.
Its figures come from the timer and read up to 1 ps above the SDF's at SS. What it showed: any pair of inverters in the root
delay moves the SS distortion about six times as far as the FF one, so
inverter pairs cannot cancel a lag at both corners; a BUFx6f at the port and
a BUFx3 at the gate gave the smallest sum of the two corners' lags of the
buffer pairs tried; and a pair of inverters across the 75 um wire would
lead the falling edge by 1 to 5 ps at the mux output. A tree of inverters alone (a
placement-estimate trial, not routed) came 14 to 30 levels deep, with a mean
arrival of 365 ps at SS before any root delay, which the routed wires would
put about 40 ps over the 380 ps target, and a spread of -8.7 to -1.5 ps at
SS: it was not routed.

Stages along ``clk_a``
----------------------

Generated by ``python3 runs/clock_stage_table.py`` from the reports of
``flow/clock_stages.py --register NAME`` at SS and FF, for the first of the
three registers that the mux check keeps, ``drop_d1`` on both layouts. The
reports were written with ``--register 'drop_d1$_DFF_P_'``. ``inv.`` marks a pin at the inverted polarity; "diff" is fall less
rise, in ps.

R18:

=================================== ======= ======= ======= ======= ======= =======
stage                               SS rise SS fall SS diff FF rise FF fall FF diff
=================================== ======= ======= ======= ======= ======= =======
wire to clkbuf_0_clk_a/A            3.11    2.93    -0.18   1.70    1.65    -0.05
clkbuf_0_clk_a (BUFx12)             24.74   27.34   +2.60   14.30   14.48   +0.18
wire to clk_a gate/CLK              14.76   14.71   -0.05   14.55   14.63   +0.08
clk_a gate (ICGx2)                  21.21   24.77   +3.56   12.84   15.83   +2.99
wire to u_clk_mux.u_clk_nor/A       0.15    0.15    +0.00   0.18    0.18    +0.00
u_clk_mux.u_clk_nor (NOR3x2), inv.  17.80   17.51   -0.29   10.87   10.21   -0.66
wire to u_clk_mux.u_clk_out/A, inv. 0.47    0.47    +0.00   0.57    0.57    +0.00
u_clk_mux.u_clk_out (INVx8)         10.30   7.53    -2.77   6.19    4.37    -1.82
wire to u_clk_root_5_a/A            0.42    0.42    +0.00   0.51    0.51    +0.00
u_clk_root_5_a (INVx8), inv.        4.85    5.91    +1.06   2.78    3.38    +0.60
wire to u_clk_root_5_b/A, inv.      0.16    0.16    +0.00   0.19    0.19    +0.00
u_clk_root_5_b (INVx2)              13.78   11.19   -2.59   7.85    7.14    -0.71
wire to u_clk_root_4_a/A            0.45    0.44    -0.01   0.54    0.54    +0.00
u_clk_root_4_a (INVx8), inv.        5.55    7.04    +1.49   3.13    4.15    +1.02
wire to u_clk_root_4_b/A, inv.      0.20    0.20    +0.00   0.24    0.24    +0.00
u_clk_root_4_b (INVx3)              11.26   9.28    -1.98   6.33    5.71    -0.62
wire to u_clk_root_3_a/A            0.39    0.39    +0.00   0.47    0.47    +0.00
u_clk_root_3_a (INVx8), inv.        5.28    6.27    +0.99   2.99    3.71    +0.72
wire to u_clk_root_3_b/A, inv.      0.16    0.16    +0.00   0.19    0.19    +0.00
u_clk_root_3_b (INVx3)              10.79   8.79    -2.00   6.09    5.54    -0.55
wire to u_clk_root_2_a/A            0.44    0.44    +0.00   0.53    0.53    +0.00
u_clk_root_2_a (INVx8), inv.        5.32    6.28    +0.96   3.01    3.73    +0.72
wire to u_clk_root_2_b/A, inv.      0.21    0.21    +0.00   0.25    0.25    +0.00
u_clk_root_2_b (INVx3)              10.85   8.82    -2.03   6.12    5.56    -0.56
wire to u_clk_root_1_a/A            0.47    0.47    +0.00   0.56    0.56    +0.00
u_clk_root_1_a (INVx8), inv.        5.30    6.27    +0.97   3.01    3.73    +0.72
wire to u_clk_root_1_b/A, inv.      0.13    0.13    +0.00   0.16    0.16    +0.00
u_clk_root_1_b (INVx3)              20.48   15.45   -5.03   9.03    7.84    -1.19
wire to clkbuf_1_0__f__030057_/A    7.28    7.05    -0.23   7.06    7.05    -0.01
clkbuf_1_0__f__030057_ (BUFx12)     31.54   33.71   +2.17   18.37   19.64   +1.27
wire to clkbuf_leaf_1__030057_/A    3.34    3.34    +0.00   3.39    3.39    +0.00
clkbuf_leaf_1__030057_ (BUFx12)     30.03   32.11   +2.08   17.63   18.23   +0.60
wire to clkbuf_3_0_0__030057_/A     5.73    5.73    +0.00   5.68    5.68    +0.00
clkbuf_3_0_0__030057_ (BUFx12)      30.01   32.54   +2.53   18.00   19.13   +1.13
wire to clkbuf_4_2_0__030057_/A     1.94    1.94    +0.00   2.01    2.01    +0.00
clkbuf_4_2_0__030057_ (BUFx8)       22.98   25.47   +2.49   14.35   14.82   +0.47
wire to clkbuf_5_3__f__030057_/A    0.13    0.13    +0.00   0.15    0.15    +0.00
clkbuf_5_3__f__030057_ (BUFx12)     27.76   30.04   +2.28   16.46   16.66   +0.20
wire to clkbuf_leaf_42__030057_/A   5.24    5.22    -0.02   5.19    5.16    -0.03
clkbuf_leaf_42__030057_ (BUFx4)     35.20   37.32   +2.12   20.96   21.97   +1.01
wire to drop_d1$_DFF_P_/CLK         0.87    0.87    +0.00   0.94    0.94    +0.00
sum at the register                                 +8.12                   +5.51
=================================== ======= ======= ======= ======= ======= =======

============ =========== ===================================== =========== =====================================
source       mux out, SS registers, SS: least / mean / largest mux out, FF registers, FF: least / mean / largest
============ =========== ===================================== =========== =====================================
``clk_a``    +2.87       +1.91 / +4.43 / +8.67                 +0.72       +3.58 / +4.99 / +6.19
``clk_b``    +2.36       +1.40 / +3.92 / +8.16                 -0.22       +2.64 / +4.05 / +5.25
``scan_clk`` +2.17       +1.21 / +3.73 / +7.97                 -0.77       +2.09 / +3.50 / +4.70
============ =========== ===================================== =========== =====================================

R19:

=========================================== ======= ======= ======= ======= ======= =======
stage                                       SS rise SS fall SS diff FF rise FF fall FF diff
=========================================== ======= ======= ======= ======= ======= =======
wire to clkbuf_0_clk_a/A                    3.09    2.91    -0.18   1.69    1.65    -0.04
clkbuf_0_clk_a (BUFx6f)                     22.03   22.42   +0.39   10.95   11.02   +0.07
wire to clk_a_gate_buf/A                    12.75   12.57   -0.18   12.42   12.36   -0.06
clk_a_gate_buf (BUFx3)                      22.79   26.03   +3.24   13.73   16.32   +2.59
wire to clk_a gate/CLK                      0.13    0.13    -0.00   0.15    0.16    +0.01
clk_a gate (ICGx2)                          18.24   18.08   -0.16   10.69   10.59   -0.10
wire to u_clk_mux.u_clk_nor/A               0.18    0.18    +0.00   0.22    0.22    +0.00
u_clk_mux.u_clk_nor (NOR3x2), inv.          17.46   17.13   -0.33   10.71   9.93    -0.78
wire to u_clk_mux.u_clk_out/A, inv.         0.45    0.45    +0.00   0.54    0.54    +0.00
u_clk_mux.u_clk_out (INVx8)                 9.42    6.75    -2.67   5.67    3.89    -1.78
wire to u_clk_root_chain_in/A               0.31    0.31    +0.00   0.37    0.37    +0.00
u_clk_root_chain_in (INVx6), inv.           7.43    8.84    +1.41   4.01    4.54    +0.53
wire to u_clk_root_chain_1/A, inv.          1.98    2.00    +0.02   2.10    2.10    +0.00
u_clk_root_chain_1 (BUFx12f), inv.          17.29   16.39   -0.90   10.43   10.12   -0.31
wire to u_clk_root_chain_2/A, inv.          2.30    2.30    +0.00   2.40    2.41    +0.01
u_clk_root_chain_2 (BUFx12f), inv.          17.00   15.82   -1.18   10.34   10.03   -0.31
wire to u_clk_root_chain_3/A, inv.          2.02    2.02    +0.00   2.14    2.14    +0.00
u_clk_root_chain_3 (BUFx12f), inv.          17.18   16.09   -1.09   10.35   10.09   -0.26
wire to u_clk_root_chain_out/A, inv.        2.75    2.77    +0.02   2.89    2.90    +0.01
u_clk_root_chain_out (INVx6)                10.19   8.22    -1.97   5.56    4.52    -1.04
wire to clkbuf_0__030057_/A                 2.99    2.93    -0.06   3.08    3.03    -0.05
clkbuf_0__030057_ (BUFx12f)                 20.34   20.86   +0.52   11.92   12.38   +0.46
wire to clkbuf_2_0_0__030057_/A             4.24    4.18    -0.06   4.26    4.23    -0.03
clkbuf_2_0_0__030057_ (BUFx12f)             20.35   21.45   +1.10   12.15   12.88   +0.73
wire to clkbuf_3_0__f__030057_/A            4.65    4.58    -0.07   4.64    4.60    -0.04
clkbuf_3_0__f__030057_ (BUFx12f)            19.68   20.93   +1.25   11.98   12.76   +0.78
wire to clkbuf_leaf_0__030057_/A            2.80    2.79    -0.01   2.95    2.94    -0.01
clkbuf_leaf_0__030057_ (BUFx12f)            21.52   21.89   +0.37   12.36   12.76   +0.40
wire to clkbuf_5_3__f__030057_/A            2.62    2.61    -0.01   2.79    2.77    -0.02
clkbuf_5_3__f__030057_ (BUFx6f)             19.68   21.07   +1.39   11.69   12.43   +0.74
wire to clkbuf_6_3_0__030057__inv_a/A       0.30    0.30    +0.00   0.36    0.36    +0.00
clkbuf_6_3_0__030057__inv_a (INVx4), inv.   6.15    7.45    +1.30   3.57    4.20    +0.63
wire to clkbuf_6_3_0__030057__inv_b/A, inv. 0.17    0.17    +0.00   0.20    0.20    +0.00
clkbuf_6_3_0__030057__inv_b (INVx4)         6.71    5.83    -0.88   3.83    3.41    -0.42
wire to clkbuf_7_3_0__030057__inv_a/A       0.20    0.20    +0.00   0.25    0.25    +0.00
clkbuf_7_3_0__030057__inv_a (INVx4), inv.   5.63    6.42    +0.79   3.37    3.77    +0.40
wire to clkbuf_7_3_0__030057__inv_b/A, inv. 0.08    0.08    +0.00   0.10    0.10    +0.00
clkbuf_7_3_0__030057__inv_b (INVx4)         6.33    5.57    -0.76   3.70    3.33    -0.37
wire to clkbuf_8_3_0__030057__inv_a/A       0.20    0.20    +0.00   0.24    0.24    +0.00
clkbuf_8_3_0__030057__inv_a (INVx4), inv.   5.56    6.31    +0.75   3.35    3.73    +0.38
wire to clkbuf_8_3_0__030057__inv_b/A, inv. 0.08    0.08    +0.00   0.10    0.10    +0.00
clkbuf_8_3_0__030057__inv_b (INVx4)         7.02    6.10    -0.92   3.94    3.54    -0.40
wire to clkbuf_9_16_0__030057_/A            0.64    0.64    +0.00   0.74    0.74    +0.00
clkbuf_9_16_0__030057_ (BUFx12f)            17.23   17.65   +0.42   10.58   10.58   +0.00
wire to clkbuf_10_5__f__030057_/A           1.83    1.82    -0.01   1.98    1.97    -0.01
clkbuf_10_5__f__030057_ (BUFx4f)            19.35   20.29   +0.94   11.55   11.95   +0.40
wire to clkbuf_leaf_170__030057_/A          0.44    0.44    +0.00   0.50    0.50    +0.00
clkbuf_leaf_170__030057_ (BUFx4f)           19.79   20.53   +0.74   11.62   11.87   +0.25
wire to drop_d1$_DFF_P_/CLK                 0.12    0.12    +0.00   0.13    0.13    +0.00
sum at the register                                         +3.21                   +2.36
=========================================== ======= ======= ======= ======= ======= =======

============ =========== ===================================== =========== =====================================
source       mux out, SS registers, SS: least / mean / largest mux out, FF registers, FF: least / mean / largest
============ =========== ===================================== =========== =====================================
``clk_a``    +0.11       -1.25 / +1.40 / +4.30                 -0.09       +1.13 / +2.78 / +3.76
``clk_b``    +0.03       -1.33 / +1.32 / +4.22                 -0.85       +0.37 / +2.02 / +3.00
``scan_clk`` -0.60       -1.96 / +0.69 / +3.59                 -1.71       -0.49 / +1.16 / +2.14
============ =========== ===================================== =========== =====================================

The reports themselves, with the paths to the registers of the largest and
the median distortion, are ``runs/r19_clock_stages/``.

The residue and what limits it
------------------------------

On R19, by the routed SDF (``make clock-stages``), the falling edge of
``clk_a`` reaches the mux output 0.11 ps after the rising one at SS and
0.09 ps before it at FF; ``clk_b`` +0.03 and -0.85 ps, ``scan_clk`` -0.60
and -1.71 ps, whose source paths differ from ``clk_a``'s only in their wires.
At the core registers it comes -1.25 to +4.30 ps after (mean +1.40 ps) at SS
and +1.13 to +3.76 ps after (mean +2.78 ps) at FF. The mux check's
simulation reads the same: its shortest phase at the mux output is
353.59 ps (low, SS) and 353.61 ps (high, FF), 0.06 and 0.04 ps under the
353.65 ps that it accepts, and at its three registers 350.49 ps (SS) and
350.33 ps (FF), 3.2 and 3.3 ps under. So the check still fails, with the
mux output balanced to the check's last tenth of a picosecond and the
registers' shortfall cut from 8.1 to 3.2 ps at SS and from 5.5 to 3.3 ps
at FF.

What limits it:

* The limit leaves nothing: from a source of exactly 50% duty, the check
  accepts a phase 0.005 ps under half a period, and the SDF gives each delay
  to 0.01 ps. Every stage's rise and fall difference would have to cancel
  to that, at every register and at both corners.
* A stage's difference follows its input edge and its load, and these differ
  from branch to branch: the 28,215 register pins are reached through 10 to
  20 stages, some through a unit clock gate (-1.6 to +1.8 ps at SS on the
  paths read from R19e, whose tree was built as R19's), some through padding.
  With the mean set, a spread remains: 5.6 ps at SS and 2.6 ps at FF on R19,
  against 6.8 and 2.6 ps on R18.
* The corners move differently. Each inverter pair of a root delay moves the
  slow corner about six times as far as the fast one (``make clock-whatif``
  on R19a and R19b); each buffer on the inverted clock takes back 0.9 to
  1.2 ps at SS and 0.3 ps at FF; the tree's own lag at FF comes with its
  wires' slow edges. One root delay can set the mean at both corners only
  with cells whose ratio of the two matches the tree's, and the insertion
  budget bounds it: the tree alone takes 277 of the 333 ps estimate target,
  and the string with its cells 40 um apart (R19f) took the FF mean to
  +2.12 ps but the mean insertion to 391.9 ps, over the band.
* The largest single stage left is the BUFx3 beside each source gate
  (+3.24 ps at SS, +2.59 ps at FF), which the mux's NOR3 and inverter take
  back (-3.00 and -2.56 ps); it buys the gate its sharp edge (the gate went
  from +3.56 to -0.16 ps at SS).

What a neighbour should expect at its registers from R19, if it takes the
core clock's phases: the low phase shorter than half the source period by up
to 4.3 ps at SS and 3.8 ps at FF, and the high phase shorter by up to 1.3 ps
at SS (none at FF), from ``clk_a``; ``clk_b`` and ``scan_clk`` within 0.5 ps
of those (table above). At the mux output, both phases within 0.11 ps of
half a period for ``clk_a``, 0.85 ps for ``clk_b`` and 1.71 ps for
``scan_clk``.

The root delay overshoots: the string alone added 65.0 ps on the placement
estimate, 8.9 ps over the target, and no pair could be taken away, so the
mean insertion is 385.5 ps, 9.5 ps over the 376 ps aim and inside the
band. A shorter string or faster end inverters would bring it back.

Own checks on R19
-----------------

All of ``make signoff``'s own checks ran on R19 at four threads, beside
S17:

========================================= ================================ ================================
check                                     R18                              R19
========================================= ================================ ================================
``check-clocks``, mean at SS, ``clk_a``   374.4 / 375.9 / 379.0 ps, skew   385.5 / 387.0 / 388.7 ps, skew
/ ``clk_b`` / ``scan_clk``                14.1 ps                          22.3 ps; FF 248.2 / 249.5 /
                                                                           250.9 ps
its self-test: slowed first tree buffer,  fail, fail                       fail (440.4 ps), fail (366.2 ps;
root delay shortened                                                       a string buffer taken out)
``check-mux-enables``, setup / hold at    473.7 / 58.5 ps                  497.6 / 43.0 ps
least, both corners
``check-mux-netlist`` (listed miss)       350.83 / 345.58 ps (SS),         353.59 / 350.49 ps (SS),
                                          352.98 / 348.19 ps (FF)          353.61 / 350.33 ps (FF)
``check-mux-output-selftest``             pass                             pass, after the test learnt the
                                                                           string (d57224b)
``check-slvt``                            29.0%                            28.2%
``check-floorplan``                       9 of 9, 64.0%                    9 of 9, 64.0%
``check-scan``, ``check-xcheck-netlist``, pass                             pass
``equiv`` and their self-tests
``make handoff``                          7 of 7                           7 of 7; scan inputs -0.08 to
                                                                           +0.02 ps from flat timing
``handoff-selftest``                      8 of 8 fail                      8 of 8 fail
``clock-stages`` and its self-test        (new)                            pass; +5.00 ps seen for the
                                                                           5 ps change
========================================= ================================ ================================

The first pass of the own checks failed ``check-mux-output-selftest``: its
rewrite of the routed output looked for an inverter pair behind the mux
output, which R19 no longer has. d57224b taught it the string, and it passed
on R19. In all: 24 of 25 own checks pass, and ``check-mux-netlist`` fails,
the listed miss.

The repair stage on the routed wires (``build/eco/eco.rpt``): ``func_50g``
setup at SS +10.0 to +11.6 ps (two endpoints left under its 15 ps target;
R18: +9.3 to +12.9 ps), hold at FF +6.4 to +15.0 ps; 710 cells added, 59
resized, 1,596 nets routed again with 0 router violations; ``scan_shift``
added 10 cells. The tree has 2,075 buffers (R18: 1,087), 59 padding pairs
and the five cells of the string.

S17
---

S17 is ``signoff run signoff/eq_slice.toml -j 3 --record`` (sign-off 1.6d)
on R19. It took 1 h 24 min 39 s
and wrote ``runs/signoff.csv``; /usr/bin/time gave 15.2 GB as the largest resident size of one process. The own checks ran beside it.

Result: ``SIGNOFF PASS eq_slice: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``.

======================================= ====================== ======================
figure                                  S16 on R18             S17 on R19
======================================= ====================== ======================
worst setup (``func_50g``, SS)          +18.1 ps               +16.1 ps
worst hold (FF)                         +12.0 ps               +12.7 ps
``func_50g`` setup / hold, SS           +18.1 / +36.8          +16.1 / +32.6
``func_50g`` setup / hold, TT           +131.5 / +22.3         +134.1 / +19.8
``func_50g`` setup / hold, FF           +191.1 / +12.0         +193.9 / +12.7
``func_25g`` and ``scan_shift``,        +127.3 / +36.8         +128.5 / +32.6
setup / hold, SS
clock pin slew (TT)                     38.5 ps                42.3 ps
register skew on port paths             8.1 ps                 11.0 ps
mean clock arrival at SS, ``clk_a`` /   378.2 / 379.5 /        390.8 / 391.7 /
``clk_b`` / ``scan_clk``                381.8 ps               393.3 ps
IR drop, VDD / VSS                      2.54% / 2.65%          2.54% / 2.65%
power (TT)                              389.6 mW               393.6 mW
clock power                             11.9 mW                16.0 mW
cell area                               26,077 um2             26,304 um2
DRC markers not judged (stock rules)    55,143                 55,741
RTL compare points on random cycles     1,515 of 92,130        1,507 of 92,130
======================================= ====================== ======================

Every other figure of the report is the same as S16's: throughput and
latencies, bench (10 of 10, 20 of 20 at gate level), mutants (29 of 30,
20 of 20; the same survivor), coverage, die area and synthesized cells.

Two figures moved the wrong way, with their causes:

* Setup lost 2.0 ps. The repair stage on the routed wires ended two
  endpoints under its target (+11.6 ps by its extraction, +12.9 ps on
  R18) after the new tree moved the clock arrivals that the data paths see.
* Sign-off reads the mean clock arrival 4.6 to 5.3 ps later than the own
  check (R18: 3.8 ps), 390.8 to 393.3 ps, over the top of the 380 +- 10 ps
  band by its reading, while the own check, which the clock target has,
  reads 385.5 to 388.7 ps. The string alone took the placement estimate
  8.9 ps over the target, so the flow could not trim it with pairs; a
  shorter string would bring both readings down.

CI14
----

``.ci/run`` on a clean clone of 5c0efbb (R19's flow with the final comments)
under ``env -i`` with ``CI=true`` and an empty ``HOME``, beside S17: 30 of 30
steps passed in 2,218 s, the clock stage report and its self-test among
them, and the final DEF is byte-identical to R19's. Later commits up to the
release change only documents and records.
