Lomera-EQ slice integration
===========================

``eq_slice`` is one receive-equalizer slice of the 50G-PON ONU, delivered as a
hard block. It is one flat level on ASAP7 with its 32 register-file macros
inside, one VDD and VSS pair on M7, three source clocks that one clock mux
hands to a single core tree, and four groups of signal ports. This guide
gives what you need to place, power, clock and time the block in a chip
without reading its RTL. What the ports carry is in the interface document,
and the arithmetic and schedule are in the specification.

These notes describe release 1.2, commit ef302cc: the routed layout R21
and the whole sign-off run S19 on it, which ends in ``SIGNOFF PASS`` with 28
checks. R21 keeps R19's synthesized netlist, floorplan and pins, and adds
spare cells (specification, section "Spare cells"), which moved every cell
of the placement; its clock tree, root delay trim, repair and routing are
new. Pins, outline, supplies, budgets, sequences and exceptions are the same
as in releases 1.0 and 1.1. The sections on the insertion delay, skew and
duty cycle and the listed misses give R21's and S19's figures; a figure
below that names R19 or S17 (release 1.1) or R17 or S15 (release 1.0) was
not measured again on R21, and the records of those releases in ``runs/``
keep their figures.

Outline and layers
------------------

================================ ===========================================
item                             value
================================ ===========================================
die                              313.632 x 157.68 um (49,453.5 um2)
core                             309.312 x 153.36 um, 2.16 um in from every
                                 die edge
origin                           lower left corner of the die at (0, 0)
routing layers                   M1 and M2 rails, signals on M2 to M7, clock
                                 wires on M5 to M7
layers above M7                  none used
macros                           16 ``fakeregfile_32x46`` and 16
                                 ``fakeregfile_64x64``, inside the core
synthesized cells                147,791, the synthesis of R16 to R21
================================ ===========================================

The die outline is fixed at these dimensions. A later netlist changes the
utilization inside it, never the outline, so you can reserve the area now.
The 2.16 um margin holds only the pins and the ends of the straps. There is
no ring.

The block leaves M8 and M9 free, so the top can route and strap across it on
those layers.

Pins
----

Every signal pin is a rectangle on the die edge: on M4 at the west and east
edges (0.084 um deep into the die, 0.024 um wide), and on M5 at the north and
south edges (0.024 um wide, 0.084 um deep). The position below is the pin's
centre along its edge, in um from the die's south edge for the west and east
edges, and from its west edge for the north and south edges.

Each edge takes a fixed group of ports on a fixed layer and within a fixed
span:

====== ===== ====================================== ==========================
edge   layer ports                                  span allowed (um)
====== ===== ====================================== ==========================
north  M5    ``clk_a``, ``clk_b``, ``scan_clk``,    151.816 to 161.816, the
             ``rate_sel``, ``test_mode``            channel in the middle of
                                                    copy A
south  M5    ``rst_n``, ``scan_en``, ``scan_in``,   239.186 to 311.472, east
             ``scan_out``                           of copy B
west   M4    ``w_data``, ``w_valid``, ``w_pkt``     68.240 to 155.520, above
                                                    the spectrum store
east   M4    ``e_data``, ``e_valid``                78.840 to 155.520, the
                                                    north half
====== ===== ====================================== ==========================

The pin step of the floorplan selects each edge's ports by name pattern and
confines them to that edge, layer and span. Within the span the pin placer
orders the pins for the shortest wires, so a later netlist can move them
within their span (R16 moved all but ``rst_n`` and ``scan_en`` from where R15
had them, and R17 keeps them where R16 has them). Take the positions from the
final DEF of the layout that you integrate. The tables below are printed by
``doc/pin_tables.py`` from the final DEF of R17.

================== === ===== ===== ==================
port               dir edge  layer position (um)
================== === ===== ===== ==================
``clk_a``          in  north M5    153.228
``test_mode``      in  north M5    155.052
``rate_sel``       in  north M5    155.340
``scan_clk``       in  north M5    155.820
``clk_b``          in  north M5    158.124
``rst_n``          in  south M5    239.244
``scan_en``        in  south M5    239.340
``scan_out[15:0]`` out south M5    239.436 to 240.876
``scan_in[15:0]``  in  south M5    308.268 to 311.436
``w_valid``        in  west  M4    90.156
``w_pkt``          in  west  M4    92.076
``w_data[95:0]``   in  west  M4    92.364 to 122.028
``e_data[43:0]``   out east  M4    78.924 to 89.100
``e_valid``        out east  M4    87.852
================== === ===== ===== ==================

The buses are not in bit order along their edges. Each table gives the
position of bit ``row + column``.

``w_data[95:0]``, west edge, M4, y in um:

==== ======= ======= ======= ======= ======= ======= ======= =======
bits +0      +1      +2      +3      +4      +5      +6      +7
==== ======= ======= ======= ======= ======= ======= ======= =======
0     92.364  92.940  94.668  95.052  95.436  99.084  93.228  94.764
8     97.452  98.892 100.428 103.692  94.092  94.860  95.532  96.396
16    97.260  99.660  95.628  96.300  96.492  98.604  99.372 103.308
24   107.052 108.492 111.084 112.620 116.364 119.052 106.764 107.436
32   110.028 109.836 115.980 110.892 108.108 109.068 111.756 115.020
40   117.132 121.644 107.340 109.452 110.604 114.732 115.404 122.028
48   107.244 108.204 109.644 114.156 116.556 113.196 110.124 110.988
56   111.948 116.268 119.724 116.940 108.588 109.164 110.412 114.636
64   117.324 116.076 110.316 111.468 112.428 116.172 118.188 119.628
72   111.564 107.916 107.148 105.516 105.996 104.268 100.236 100.140
80    99.276  99.468 101.004 100.620 112.044 108.780 108.684 106.284
88   107.532 103.596 101.676 102.348  96.108  94.956  98.508  98.700
==== ======= ======= ======= ======= ======= ======= ======= =======

``e_data[43:0]``, east edge, M4, y in um:

==== ======= ======= ======= ======= ======= ======= ======= =======
bits +0      +1      +2      +3      +4      +5      +6      +7
==== ======= ======= ======= ======= ======= ======= ======= =======
0     81.420  88.524  88.236  86.316  79.980  80.268  83.436  84.012
8     80.076  80.556  87.948  84.684  79.788  88.716  88.140  87.660
16    81.324  88.812  87.180  88.908  79.212  89.004  88.044  88.332
24    80.460  88.428  86.220  87.564  80.844  89.100  87.084  85.068
32    81.132  87.756  86.988  88.620  79.308  78.924  79.020  79.596
40    79.404  79.116  79.500  79.692
==== ======= ======= ======= ======= ======= ======= ======= =======

``scan_in[15:0]`` and ``scan_out[15:0]``, south edge, M5, x in um:

===== ======= ======= ======= ======= ======= ======= ======= =======
bits  +0      +1      +2      +3      +4      +5      +6      +7
===== ======= ======= ======= ======= ======= ======= ======= =======
in 0  308.268 308.940 309.036 309.132 309.228 309.324 309.420 309.516
in 8  311.340 311.436 308.364 308.460 308.556 308.652 308.748 308.844
out 0 239.436 240.108 240.204 240.300 240.396 240.492 240.588 240.684
out 8 240.780 240.876 239.532 239.628 239.724 239.820 239.916 240.012
===== ======= ======= ======= ======= ======= ======= ======= =======

Power
-----

Supply pins and straps
~~~~~~~~~~~~~~~~~~~~~~

The supply pins are the block's M7 straps. Each net has 53 of them, 0.544 um
wide, running north to south from y = 2.151 to 155.529 um:

====== ================================== ===========================
net    strap centres, x (um)              pitch
====== ================================== ===========================
VDD    7.696, 13.456, ... 307.216         5.76 um, 53 straps
VSS    7.056, 12.816, ... 306.576         5.76 um, 53 straps
====== ================================== ===========================

Below them the grid has M6 straps every 8.64 um, M5 straps every 5.4 um, and
M1 and M2 rails under the cell rows. Over every macro a macro grid adds wide
M5 straps joined to the macro's M4 supply pins. The M7 pitch is below the
macro width, so every macro has a VDD and a VSS strap on M7 above it.

Connect every one of the 106 straps from the top's grid above M7. The drop
below was solved with all of them held at the supply.

IR drop
~~~~~~~

The sign-off command's static analysis, at the power of the workload run
below and with ideal supplies at all 53 pins of each net, gives:

====== ============================= ========================================
net    drop                          worst point
====== ============================= ========================================
VDD    17.7 mV, 2.54%                copy A bank 3 macro, (148.764, 147.264)
VSS    18.5 mV, 2.65%                copy A bank 7 macro, (193.044, 146.496)
====== ============================= ========================================

The percentages are of 0.7 V, and the limit is 3% a rail for the block alone.
The drop of the top's own grid comes on top of these figures. Each macro
counts 9.66 mW on average in this analysis, the power that its typical
Liberty gives at the workload activity plus the 2 mW for each macro that the
specification's limits add. Since the macros have no other power view, both
the drop and the power are estimates.

Power by mode
~~~~~~~~~~~~~

One power figure exists. The sign-off command computes it from the activity
of the bench run ``workload`` (50G traffic on ``clk_a``, 2,366.7 ns simulated,
without cell delays) at the typical corner:

================ ============================= ================================
mode             power                         source
================ ============================= ================================
``func_50g``     389.8 mW at TT                sign-off, workload activity
``func_25g``     not computed                  no run
``scan_shift``   not computed                  no run
reset, idle      not computed                  no run
================ ============================= ================================

The 389.8 mW splits into 309.2 mW in the macros, 37.3 mW in flip-flops,
31.3 mW in logic and 11.9 mW in the clock network. Leakage is 4.73 mW. Glitch power is left out, because the activity comes
from a run without delays, and there is no figure at the slow or the fast
corner. A power budget for another mode needs a run of its own.

Clocks
------

Each source clock enters on its own port. The clock mux passes one of them to
the core, and one tree carries that clock to every core register and macro:

============ ================= ============ ============== ===========
clock        mode that uses it period       setup, hold    duty cycle
                                            uncertainty
============ ================= ============ ============== ===========
``clk_a``    ``func_50g``      707.31 ps    21.2, 8 ps     50%
``clk_b``    ``func_25g``      1365.33 ps   41.0, 8 ps     50%
``scan_clk`` ``scan_shift``    5000 ps      150, 8 ps      50%
============ ================= ============ ============== ===========

All three clocks are defined in every mode, because the mux's own flip-flops
run on all three sources at all times. Inside the slice each source port
drives one BUFx6f, the port buffer, which drives a BUFx3 beside the mux's clock
gate for that source and a BUFx12 to that source's mux flip-flops. The mux is
described in the specification, section "Clocks, modes and resets".

Clock path
~~~~~~~~~~

From each port to the core registers the clock passes these stages, all of
them SLVT cells with their wires on M5 to M7:

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Stage
     - Cells
     - Placement
   * - Port buffer
     - One BUFx6f a source (``clkbuf_0_clk_a``, ``clkbuf_0_clk_b``,
       ``clkbuf_0_scan_clk``)
     - Beside its port on the north edge. It drives the long wire to its
       gate buffer and the buffer to the mux flip-flops.
   * - Buffer to the mux flip-flops
     - One BUFx12 a source (``clk_a_mux_buf``, ``clk_b_mux_buf``,
       ``scan_clk_mux_buf``), on the port buffer's output. It clocks that
       source's mux flip-flops outside the core tree.
     - Among the flip-flops that it drives, most of which sit 20 to 30 um
       south of the clock ports
   * - Gate buffer
     - One BUFx3 a source (``clk_a_gate_buf``, ``clk_b_gate_buf``,
       ``scan_clk_gate_buf``), dont_touch, which gives the gate a sharp edge
     - Beside its clock gate
   * - Clock gate
     - One ICGx2 a source
     - Beside each other near the middle of the core registers, at about
       (207, 83) um
   * - Mux output stage
     - NOR3x2 ``u_clk_mux.u_clk_nor``, then INVx8 ``u_clk_mux.u_clk_out``;
       the net between them is dont_touch
     - Beside the gates
   * - Root delay
     - An INVx6 (``u_clk_root_chain_in``), two BUFx12f on the inverted
       clock (``u_clk_root_chain_1`` and ``_2``) and an INVx6
       (``u_clk_root_chain_out``), which drives the tree; pairs of like
       inverters (``u_clk_root_<n>_a`` and ``_b``) would come between the
       output stage and the string where the target needs them, and R21
       has none. The trim after routing sets each cell's threshold voltage
       (section "Insertion delay"); on R21 the buffers are LVT and the
       inverters SLVT
     - Beside the output stage, with every other cell of the string 30 um
       east of it
   * - Tree
     - BUFx4f, BUFx6f and BUFx12f, with the units' clock gates and the copies
       that the tree builder makes of them; its padding buffers are pairs of
       INVx4 (``clkbuf_*_inv_a`` and ``_b``)
     - Over the core

The three source paths are matched by placement. Each port buffer stands at
its port and each gate buffer and gate beside the output stage, so every
source crosses the same distance from its port buffer to its gate buffer, and
the three mean arrivals below differ by less than 7 ps. Because the buffer to
the mux flip-flops hangs on the port buffer, the net of each clock port is one
short wire to one BUFx6f input.

Every path from a port to a core register passes an even number of
inverters: the mux output stage, the root delay's string and each padding
pair invert twice, and the tree's buffers and gates not at all.

Insertion delay
~~~~~~~~~~~~~~~

Match your clock arrival to the slice's mean clock arrival at its
registers, counted midway between the early and the late arrival as the port
budgets count it. At the slow corner the requirements set it to 380 ps within
+-10 ps for every source, the same target as the neighbouring blocks on the
same clock synthesizers. The neighbours are signed off by the same sign-off
command, so the slice aims at that command's reading: after routing, a trim
stage reads the mean as the sign-off command does and sets the threshold
voltage of each root delay cell so that the mean over the three sources is
380 ps. Balance your side with the sign-off figures of the table.

================================ ============ ============ ============
mean arrival (ps)                ``clk_a``    ``clk_b``    ``scan_clk``
================================ ============ ============ ============
SS, target                       380 +- 10    380 +- 10    380 +- 10
SS, sign-off                     379.2        377.8        384.0
TT, sign-off                     290.8        289.7        295.2
FF, sign-off                     243.5        242.6        247.7
SS, trim's reading               379.2        377.8        384.0
SS, clock check                  372.4        372.5        378.6
FF, clock check                  238.1        238.1        243.2
================================ ============ ============ ============

The sign-off figures are S19's, on R21. The trim's reading is ``make
clock-reading`` on R21, with ``scan_clk`` taken as ``clk_a``'s mean plus its
later arrival at the mux output (section "Why the readings differ"), and
the clock check is ``make check-clocks`` on R21.
Each source's arrival is read in the mode that selects it (``func_50g``,
``func_25g``, ``scan_shift``), from the source port.

Why the readings differ
^^^^^^^^^^^^^^^^^^^^^^^

Both readings take each register midway between its early and late arrival,
so they average alike. They differ in three ways:

* Extraction. The sign-off command extracts the DEF with its own open tool
  and the kit's via resistances (17.2 ohm a cut on V1 to V3, 11.8 on V4 and
  V5, 8.2 on V6 and V7). Every clock pin is reached from the tree's wires on
  M5 to M7 through a stack of cuts, so the via resistance delays the clock
  more than most data. The clock check uses the router's own extraction,
  which leaves it out. On R19 the sign-off command read ``clk_a`` at
  390.75 ps; the same tool on the same DEF, with the via resistances, read
  390.75 ps, without them 379.1 ps; the router's extraction read 385.2 ps.
  The router's timer also read 0.7 ps earlier than the open tool on the
  sign-off command's own parasitics.
* Sinks. The sign-off command averages over every clock sink of the source,
  including the 27 flip-flops of the clock mux that the source clocks ahead
  of the mux (about 63 ps at SS), which pull its mean down by 0.3 ps. The
  clock check counts the 28,343 core registers, the spare flops among them.
* Clock gates in ``scan_shift``. The test enables of the coarse clock gates
  are held at 1 in scan shift. The open tool's timer then passes no edge
  through a gate, so a session of it reads only the ungated registers there,
  while the sign-off command times all of them. The trim therefore takes
  ``scan_clk`` from its arrival at the mux output, below which all sources
  share the root delay and the tree.

On R21 the sign-off reading is 5.3 to 6.8 ps later than the clock check. The
trim replaces the offset that clock tree synthesis aimed with on R19 and
before (the difference between the placement estimate and the routed
reading, which a change of tree moves): clock tree synthesis now lands
within the trim's reach, and the trim reads the routed layout itself. On
R21 the tree came out 0.4 ps over the aim as built, and the trim kept every
cell; on R20, with the spare flops in mid-chain, it came out 2.9 ps under
and the trim swapped three cells.

The sources reach the mux output a few ps apart: on R21 ``clk_b`` -2.65 ps
and ``scan_clk`` +3.48 ps after ``clk_a`` (R19: +0.9 and +2.5 ps).
``scan_clk`` passes the NOR3's third input, about 2.5 ps slower than the
first, and the longest wire from its port.

Skew
~~~~

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Figure
     - Value
   * - Core skew at SS with extracted wires, latest minus earliest late
       arrival, from each source (limit 60 ps)
     - 17.9 ps
   * - Latest arrival at a core register at SS, from ``clk_a``
     - 411.9 ps
   * - The same from ``clk_b``
     - 410.8 ps
   * - The same from ``scan_clk``
     - 417.1 ps
   * - Port register furthest from the mean, every corner (limit 5% of the
       period)
     - 8.7 ps
   * - Clock pin slew at TT, every register clock pin (limit 60 ps)
     - 39.6 ps

The first four rows come from the clock check on R21, the last two from
S19. The latest arrival lies
above the 380 ps band, because the mean also counts the early arrival. The
port registers are the 175 registers on paths to and from the ports. They sit
within a few ps of the mean arrival, so your budget at the port is the budget
against the mean.

S14 failed the slew limit on R16 in every mode, with 69.4 ps at 11 clock pins
of the mux flip-flops of ``scan_clk``. R16 placed each source's buffer to the
mux flip-flops beside the port, far from the flip-flops that it drives. R17
places that buffer among them, and the project's own reading of R17 gives
51.3 ps, against 69.0 ps for R16. S15 reads 40.3 ps on R17 at TT, within
the limit.

Duty cycle
~~~~~~~~~~

Each source has exactly 50% duty at its port. The slice's clock path passes
a falling edge with a slightly different delay from a rising one, so the
core clock's phases differ from half a period by that difference. By R21's
routed SDF (``make clock-stages``, maximum delays), the falling edge arrives
this much later than the rising one (a negative figure: earlier):

============ =============== ============================= =============== =============================
source       mux output, SS  core register pins, SS:       mux output, FF  core register pins, FF:
                             least / mean / largest                        least / mean / largest
============ =============== ============================= =============== =============================
``clk_a``    -0.19 ps        +0.36 / +2.20 / +4.34 ps      -0.16 ps        +2.56 / +3.82 / +5.41 ps
``clk_b``    -0.45 ps        +0.10 / +1.94 / +4.08 ps      -1.13 ps        +1.59 / +2.85 / +4.44 ps
``scan_clk`` -0.82 ps        -0.27 / +1.57 / +3.71 ps      -1.42 ps        +1.30 / +2.56 / +4.15 ps
============ =============== ============================= =============== =============================

A register of yours that takes the slice's core clock, or a path between
your registers and the slice's that uses both edges, should expect the low
phase at the slice's registers up to 4.3 ps (SS) and 5.4 ps (FF) shorter
than half the source period, and the high phase up to 0.3 ps (SS)
shorter, never shorter at FF. Every path of the slice uses the rising edge
only. The mux check's simulation on R21 reads the shortest phase as 353.51 ps (SS)
and 353.54 ps (FF) at the mux output and 349.45 and 349.18 ps at its three
registers, against half a ``clk_a`` period, 353.65 ps: a listed miss
(section "Listed misses and limits").

Port timing
-----------

Budgets
~~~~~~~

The budgets are delays outside the slice, counted from the clock edge at the
slice's mean clock arrival. If your registers are clocked at the same mean
arrival, the input delay is what your register and wire may use up to the
slice's pin, and the output delay is what your wire and register need after
the slice's pin.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports and budget
     - ``func_50g``
     - ``func_25g``
     - ``scan_shift``
     - Share of the period
   * - ``w_data``, ``w_valid``, ``w_pkt``, ``scan_in``: input delay, max
     - 282.93 ps
     - 546.14 ps
     - 2000 ps
     - 40%
   * - The same ports: input delay, min
     - 0
     - 0
     - 0
     - 0
   * - ``e_data``, ``e_valid``, ``scan_out``: output delay, max
     - 318.29 ps
     - 614.40 ps
     - 2250 ps
     - 45%
   * - The same ports: output delay, min
     - 0
     - 0
     - 0
     - 0

A minimum of 0 means that the slice accepts west data that changes right at
the edge, and that its outputs change no earlier than the edge, both counted
at the mean arrival. The scan ports keep the data ports' budgets in the rate
modes, because the chains' end ports stay wired.

``rate_sel``, ``test_mode`` and ``rst_n`` have no budget against a clock.
Their paths into the slice are bounded to 707.31 ps in every mode, with no
hold check. ``scan_en`` is held constant in every mode (0 in the rate modes,
1 in scan shift), so no path from it is timed at all.

Drivers and loads
~~~~~~~~~~~~~~~~~

Every input, the clocks included, is timed as driven by a
``BUFx4_ASAP7_75t_R``, and every output as loaded by 3.0 fF. Your driver must
give a transition at the pin no slower than a BUFx4 of that flavour, and the
load on each output, your wire included, must stay at or below 3.0 fF. Put a
buffer beside the pin when your wire is longer than that allows. Inside the
slice, every port that switches meets a buffer before any logic (S15's
electrical check).

Asynchronous inputs
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Input
     - Synchronization inside the slice
   * - ``rate_sel``, ``test_mode``
     - A two-flop synchronizer in each of the mux's three source domains. The
       owning domain closes its gate as soon as its synchronized target
       changes, and grants the clock to the new source only after the target
       has held for three of its cycles.
   * - ``rst_n``
     - Asserts at once. In each mux source domain it clears a two-flop reset
       synchronizer, which releases on that source. In the core it clears
       only the two stages of the core reset synchronizer, which release on
       the core clock, and the core reset then holds for a further 22-cycle
       count.
   * - ``scan_en``
     - None, and no mode times it (section "Scan shift").

The east port's 45 registers are cleared by the last stage of the core reset
synchronizer. So ``e_valid`` and ``e_data`` fall within a bounded delay of
``rst_n`` falling, although the core clock stops in reset.

Modes and sequences
-------------------

Each mode sets the clock mux through ``rate_sel`` and ``test_mode``:

============== ============= ================ ============= ===========
mode           core clock    ``test_mode``    ``rate_sel``  ``scan_en``
============== ============= ================ ============= ===========
``func_50g``   ``clk_a``     0                1             0
``func_25g``   ``clk_b``     0                0             0
``scan_shift`` ``scan_clk``  1                any           1
============== ============= ================ ============= ===========

Start-up and reset
~~~~~~~~~~~~~~~~~~

1. Hold ``rst_n`` low for at least four cycles of the slowest source that is
   running. A reset closes every mux gate, so the core clock stops.
2. Set ``rate_sel`` and ``test_mode`` for the mode you want at least 16
   cycles of the selected source before ``rst_n`` rises, and keep them until
   the slice is ready.
3. Release ``rst_n``. The selected source reaches the core at about its 7th
   edge after the release, and the slice accepts its first west beat at the
   32nd rising edge of the selected source, counting the first edge that
   samples ``rst_n`` high as the first.
4. Preload all 65 coefficient bins, then send release of freeze. The
   coefficient memories are undefined at power-up, reset does not clear them,
   and the slice leaves reset frozen.

While ``rst_n`` is low, ``e_valid`` and all of ``e_data`` are 0. Each mode
bounds the clear by one period of its own clock less the output delay. In
``func_50g`` the port reaches 0 within 389.0 ps of ``rst_n`` falling at its
pin, and the sign-off run meets that bound with 29.7 ps to spare at the
slow corner. A reset during traffic loses the windows in flight and can leave
an update partly written, so preload the coefficients again after such a
reset.

Rate change
~~~~~~~~~~~

You can change ``rate_sel`` at any time while ``test_mode`` is 0:

1. Keep the old source running for at least 8 of its own cycles after the
   change. A source that stops earlier can hang the mux until the next reset.
2. The new source drives the core within 12 of its own cycles after that.
3. Beats that arrive during the switch can be lost, and the windows they
   belong to are dropped. The framing recovers within 160 core cycles.

The latency in core cycles is the same at both rates. The rate switches were
verified with frozen coefficients only, so no run shows an update in flight
surviving a switch. To switch without one, send a freeze packet, change
``rate_sel`` 26 core cycles or more after its beat, when every update that
sampled the released state has been written, and release the freeze after
the switch. No run exercises this sequence either.

Scan shift
~~~~~~~~~~

1. Set ``test_mode`` to 1, with the old source kept running for 8 of its
   cycles as for a rate change. ``scan_clk`` reaches the core within 12 of its
   cycles after that. You can also enter test mode through reset, with
   ``test_mode`` set 16 cycles before ``rst_n`` rises.
2. Set ``scan_en`` to 1. It opens every coarse clock gate of the datapath
   through the gate's test enable, so every chain shifts whatever the window
   tokens hold.
3. Shift at ``scan_clk`` (200 MHz at most). Chain ``c`` runs from
   ``scan_in[c]`` to ``scan_out[c]``.

Every stage of a chain is a scan flip-flop with only an inverted output, so a
bit is inverted once per stage. It leaves a chain of even length as it went
in, and a chain of odd length inverted:

=========================== =========== ==================
chains                      length      bit at ``scan_out``
=========================== =========== ==================
0, 2, 4, 6, 8, 10, 12, 14   1,760       as shifted in
1, 3, 5, 7, 9, 11, 13, 15   1,761       inverted
=========================== =========== ==================

A full load takes 1,761 ``scan_clk`` cycles. The lengths are from R17's
stitching, which splits the scan flip-flops evenly over the 16 chains, so they
change only if the number of scan flip-flops does. The 28,168 scan
flip-flops are every register of the slice except 128 with an asynchronous
clear, which the kit has no scan flip-flop for: the clock mux's 81, the core
reset synchronizer's two stages and the east port's 45. The macros have no
test access.

No mode constrains capture, or ``scan_en`` switching between shift and
capture. The shift itself was simulated through all 16 chains of the routed
netlist without delays (``make check-scan``, R17), and timed in
``scan_shift`` by S15.

Timing exceptions
-----------------

Each mode's constraints (``constraints/func_50g.sdc``, ``func_25g.sdc`` and
``scan_shift.sdc``) hold the same eight exceptions, 24 in all, which the
sign-off run counts as covering 5,856 endpoints. None is a multicycle
path, and no false path lies inside one clock: each starts at an unclocked
port or crosses between the mux's source domains.

.. list-table::
   :header-rows: 1
   :widths: 24 28 48

   * - Exception
     - Reason
     - What stands behind it
   * - Case analysis 0 on the gated clocks of the two unused mux sources
     - The gates of unselected sources are closed once the selects have
       passed the synchronizers. The constant sits on the gate output because
       synthesis carries no constant through a clock gate's latch.
     - No proof. The clock mux check asserts on the RTL and on the routed
       mux and tree, at both corners, that every core edge comes from one
       source, that every phase is a whole pulse of it, and that an
       unselected source never drives the core. These items pass on R15's RTL
       (CI10) and on R19 and R21, where the check fails only its phase limit. The
       gate enables, which the constant leaves untimed, are timed against
       their own source clocks without it by ``make check-mux-enables``,
       which passes at both corners on R19 and R21.
   * - Case analysis on ``scan_en``: 0 in the rate modes, 1 in scan shift
     - It defines the mode.
     - The bench holds ``scan_en`` at 0 in every run, the equivalence checks
       compare with it at 0, and ``make check-scan`` shifts all chains with
       it at 1. Nothing checks ``scan_en`` switching while the clock runs.
   * - ``set_max_delay`` 707.31 ps from ``rate_sel``, ``test_mode`` and
       ``rst_n``, with their hold checks dropped
     - Asynchronous inputs into synchronizers and clear pins, which have no
       clock to refer their hold to. One ``clk_a`` period is meant to let
       the three mux domains and the core see a change in the same cycle.
     - S15's crossings check finds the selects and ``rst_n`` entering only
       through synchronizers and reset synchronizers (structure only). The
       clock mux check changes the selects at random phase and passes its
       hand-over items. No check shows that the domains see a change in the
       same cycle. The hand-over does not need it, because a new owner takes
       the clock only on a grant from the old one.
   * - ``set_max_delay`` of one mode period from ``rst_n`` to ``e_valid`` and
       ``e_data``, with clear arcs timed
     - Bounds the east port's clear while the clock is stopped.
     - Timed, not relaxed. The sign-off run meets it in every mode and corner
       (worst +29.7 ps, ``func_50g`` at SS). The bench checks that the
       port is 0 1 ps after ``rst_n`` falls, and the four-state reset check
       passes on R19's and R21's routed netlists.
   * - ``set_false_path -setup`` from ``rst_n`` to every register data pin
     - The core clock is stopped while ``rst_n`` is low and restarts only
       several source cycles after it rises.
     - The clock mux check asserts that no source edge later than 300 ps
       after ``rst_n`` falls reaches the core, and that the selected source
       reaches the core at its 7th edge after the release (6th to 8th within
       300 ps of a source edge). These items pass on R19 and R21 at both corners.
       No check covers a core edge inside those 300 ps that samples a
       register whose data ``rst_n`` is changing. What such an edge can
       write is an update in flight, which the rule to preload again after a
       reset during traffic already covers.
   * - ``set_max_delay`` 707.31 ps to the first stage of the mux's
       synchronizers, with their hold checks dropped
     - Grants and acknowledges cross between the source domains into
       two-flop synchronizers, and the two ends have no common clock.
     - S15's crossings check finds 12 such crossings, each into a
       synchronizer (structure only). The clock mux check passes all its
       hand-over and double-change items on R15's RTL (CI10) and on R19. No
       formal proof.

Eight register inputs, the clears of the clock mux's reset synchronizers, are
timed in no mode, by exceptions or case analysis (S15's note).

Hand-off views
--------------

``make handoff`` copies or writes the views below into ``build/handoff/``
from the final layout of ``make gds``, then reads each one back and compares
it with that layout. It stops if the final layout is missing, and writes the
views again whenever the final database, DEF or GDS changes.
``make handoff-selftest`` gives the checks eight broken views, each of which
must fail.

.. list-table::
   :header-rows: 1
   :widths: 17 23 20 40

   * - View
     - File
     - Written by
     - Checked by
   * - Layout database
     - ``eq_slice.odb``
     - copy of the final database
     - Same bytes as the final database. Read back, with every instance and
       port of the final DEF.
   * - DEF
     - ``eq_slice.def``
     - copy of the final DEF
     - Same bytes as the final DEF.
   * - GDS
     - ``eq_slice.gds``
     - copy of the merged GDS
     - Same bytes as the final GDS. Read back, with the one top cell
       ``eq_slice`` on the die and as many cell instances as the DEF has
       components.
   * - Abstract
     - ``eq_slice.lef``
     - ``flow/handoff_physical.tcl``
     - Read back with the kit's technology LEF: the die's size, every pin
       with its shapes as in the DEF, VDD and VSS on the M7 straps alone,
       M1 to M7 obstructed over the die, nothing above M7.
   * - Netlists
     - ``eq_slice.v`` with every cell, ``eq_slice_sim.v`` without fill,
       decap and tap cells
     - ``flow/handoff_physical.tcl``
     - Linked with the kit's cells, every instance and port as in the DEF.
       ``eq_slice_sim.v`` has the same bytes as the last layout stage's
       netlist, which the equivalence check proves equal to the RTL.
   * - Parasitics
     - ``eq_slice_ss.spef``, ``eq_slice_tt.spef``, ``eq_slice_ff.spef``
     - ``flow/handoff_spef.tcl``, one corner a session
     - Read onto the database, every driver that has loads annotated.
   * - Constraints
     - ``eq_slice_func_50g.sdc``, ``eq_slice_func_25g.sdc``,
       ``eq_slice_scan_shift.sdc``
     - ``flow/handoff_sdc.tcl``, with the port budgets resolved on the routed
       block
     - Read alone at SS: worst slacks and the setup and hold slack of every
       port within 0.1 ps of the source constraints, and no call left to the
       sign-off command's ``at_mean_arrival`` or ``mean_clock_arrival``.
   * - Timing models
     - ``eq_slice_MODE_CORNER.lib``, each mode at ``ss``, ``tt`` and ``ff``
     - ``flow/handoff_liberty.tcl``, from the mode constraints without port
       drivers
     - All nine read back, each with every pin of the DEF, arcs of every data
       port against its mode's clock, and clock to output falling from SS to
       TT to FF. Each mode's SS model is timed in a test bench against flat
       timing: the slack of every port with a clocked delay must read at most
       3 ps above its flat slack, and below it by no more than the largest
       early to late spread of the clock at the reference registers.

If you time the slice flat, read the written constraints. The source
constraints in ``constraints/`` take their budgets from ``at_mean_arrival`` of
the sign-off command's ``/opt/signoff/sdc.tcl``, which the written ones do not
need. ``make handoff`` passes all seven checks on R16. On R17 it writes every
view and passes six checks, but the timing models fail in every mode. The
hold slack of ``scan_in[4]`` reads 43.84 ps in the SS model of ``func_50g``
and 40.65 ps flat, 3.19 ps above flat timing against the 3 ps allowed, and
3.18 ps above in ``func_25g`` and ``scan_shift``. The other 15 scan inputs
read 0.19 to 3.19 ps above flat on hold, and the west inputs within 0.4 ps.
Run H1 (``make handoff-port-probe``) finds 2.76 of the 3.19 ps in the port
driver: into the same 8.36 fF it takes 11.61 ps flat, where the routed wire's
resistance shields part of the load, and 14.37 ps into the model pin's lumped
capacitance. ``scan_in[4]`` runs 75 um along the bottom edge to its first
cell, and no Liberty pin can show that. At the top, expect the hold of the
scan inputs to read up to 3.2 ps better through the models than flat timing
of the slice would. This was a listed miss of release 1.0. R18 buffers each
scan input beside its pin: the port driver then sees 0.72 fF and takes
1.32 ps in both sessions, the 16 scan inputs read within 0.12 ps of flat
timing, and all seven checks pass on R18, R19 and R21, which CI runs (``make handoff``).
The behaviour below was seen on R15:

* The timing models leave out path exceptions that have ``-through`` or
  ``-to``. The false path from ``rst_n`` to the register data pins is one of
  them, so every model keeps setup arcs from ``rst_n`` that flat timing
  drops.
* The models' check arcs (setup, hold, pulse width, minimum period) hold the
  derates of the mode constraints, and their delay arcs (clock to output,
  combinational, clock tree) hold none. The test bench of the models sets the
  derates again, as your top does with its own.
* The abstract obstructs every layer from M1 to M7 over the whole die, so the
  top can route over the slice on M8 and M9 only.
* Only the SS models are compared with flat timing. The TT and FF models are
  checked for their pins, their arcs and the order of their delays alone.
* One extraction rules file serves every corner. The three SPEF files hold the
  same nets and differ only in the last digit of a few couplings and in the
  node numbers of a few nets.
* The register-file cells in the GDS are empty, because the macros have no
  layout.

Views by file
~~~~~~~~~~~~~

``make handoff`` writes these views of the final database into
``build/handoff/``. The notes above give their limits.

=============================== ============================== ==================================== ==========================================
file                            view                           written by                           checked by
=============================== ============================== ==================================== ==========================================
``eq_slice.gds``                merged layout                  ``make gds`` (copy)                  one top cell, the die's extent, every cell
``eq_slice.odb``,               final database and DEF         the fill stage (copies)              identical to the flow's, read back whole
``eq_slice.def``
``eq_slice.lef``                abstract: size, pins, M7       ``write_abstract_lef``               read with the kit's technology LEF; size,
                                supply straps, obstructions                                         pins, layers against the DEF
``eq_slice.v``,                 final netlist, and one         ``write_verilog``                    linked with the kit's cells, instance
``eq_slice_sim.v``              without physical cells                                              counts against the DEF
``eq_slice_ss.spef``, ``_tt``,  parasitics at SS, TT and FF    ``extract_parasitics``,              every driven net annotated
``_ff``                                                        ``write_spef``
``eq_slice_MODE.sdc``           each mode's constraints with   ``write_sdc``                        same worst and port slacks as the source
                                every value resolved                                                constraints, within 0.1 ps
``eq_slice_MODE_CORNER.lib``    timing model of each mode at   ``write_timing_model``, one session  port arcs of every data port; port slacks
                                SS, TT and FF                  each                                 at SS against flat timing
=============================== ============================== ==================================== ==========================================

On R17 (release 1.0) the timing model check fails: the SS models read the
hold slack of ``scan_in[4]`` 3.18 to 3.19 ps above flat timing against the
3.00 ps it allows (run H1 in ``runs/`` finds the cause in the port's 75 um
wire to its first cell). On R18 all seven checks pass, and CI runs ``make
handoff``. ``make handoff-selftest`` breaks each view once, and each check
must fail (8 of 8 did on R16, R17 and R18).

Listed misses and limits
------------------------

These hold for R21, release 1.2. One check is a listed miss, three more
items are open, and the rest are limits of what the views and the runs
show.

The listed miss:

* The clock mux check on the routed netlist fails its phase limit. By R21's
  SDF a falling edge of ``clk_a`` reaches the mux output 0.19 ps before a
  rising one at SS and 0.16 ps before it at FF, and the core registers
  +0.36 to +4.34 ps (SS) and +2.56 to +5.41 ps (FF) after it, so the check's
  shortest phase is 353.51 ps (SS) and 353.54 ps (FF) at the mux output and
  349.45 and 349.18 ps at its registers, against 353.65 ps. With each edge
  moved back by its path delay every phase is 353.7 ps, and the latency
  returns after every change. The limit is exactly half a period of a
  source with 50% duty, so any difference between the rise and fall delays
  of the clock path misses it (section "Duty cycle"). Release 1.1 (R19)
  gave 353.59 and 350.49 ps at SS.

Open items:

* The synthesis gives 147,791 cells against the plan's 85,000 and the
  machine's stated fit of about 110,000 in one level; the layout holds
  177,598 standard cells. The whole sign-off run took 1 h 33 min at three
  jobs (S19).
* At FF the distortion at the core registers lies 1.5 to 1.8 ps above
  R19's, from the tree that the new placement gave (section "Duty cycle").
* The repair on the routed wires aims hold at 18 ps, because sign-off read a
  port path 3.4 ps worse than the repair's own extraction; it added 8,225
  hold cells. Sign-off gives +22.0 ps of setup at SS and +14.7 ps of hold at
  FF (S19).

Limits of the views and the runs:

* The macros have typical-only Liberty. The constraints derate them by 10%
  at every corner, and every path to or from a macro, the power and the IR
  drop are estimates.
* The macros have no layout, so DRC and LVS take them as their LEF pins.
* The kit has no LVS deck. LVS traced the GDS's metal and vias to the cells'
  pins and extracted no device. The kit has no antenna rules.
* S19's DRC deck ran on 103 of the die's 512 windows, drawn by its
  seed, and 56,210 markers in 16 rules that stock blocks also
  break were not judged.
* S19's RTL-to-netlist comparison rests 1,497 of its 92,130
  compare points (in the MLSE) on 20,000 random cycles. The project's own
  equivalence check proves R21's final netlist equal to the RTL, with
  ``scan_en`` at 0, and its self-test passes.
* Equivalence says nothing about scan mode, and the 16 ``scan_out`` ports are
  not compared. The scan shift simulation covers the chains without delays.
* The crossings check did not search ``scan_shift`` and checks structure
  only.
* Power leaves out glitches and exists for ``func_50g`` at TT only (section
  "Power by mode").
* The rate switches were verified with frozen coefficients only (section
  "Rate change").
* No mode constrains scan capture or ``scan_en`` switching, and the scan
  shift simulation runs without delays (section "Scan shift").
* One mutant survives, a Booth digit of the multiply that no port input can
  reach (verification plan, section "Mutants").
* The adapted response has no gradient constraint, so lags beyond the 33-tap
  span are not held at zero (design review, finding O4).
