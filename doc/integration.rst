Lomera-EQ slice integration
===========================

``eq_slice`` is one receive-equalizer slice of the 50G-PON ONU, delivered as a
hard block. It is one flat level on ASAP7 with its 32 register-file macros
inside, one VDD and VSS pair on M7, three source clocks that one clock mux
hands to a single core tree, and four groups of signal ports. This guide
gives what you need to place, power, clock and time the block in a chip
without reading its RTL. What the ports carry is in the interface document,
and the arithmetic and schedule are in the specification.

These notes describe the routed layout R25, built with the flow at commit
a01d471, its own checks and the whole sign-off run S29 on R25, which passes
(SIGNOFF PASS, 28 checks). R25 is R24 with the slow drivers of the scan
enable tree set to SLVT, which the electrical check of S27 on R24 asked for.
At the digits given here S29's figures equal S27's, but for hold at FF in
``func_25g`` and ``scan_shift`` (+14.8 ps in S27, +13.7 ps in S29). R24
replaced R23, and its clock mux owner grants one edge earlier than R23's, so
that a select that a synchronizer takes one edge late still leaves the
hand-over within the old sources' 8 cycles (specification, section "Clocks,
modes and resets"). Everything from synthesis
on is new and the pins moved within their spans. Outline, supplies, port
spans, budgets and the rules for stopping and changing the sources (interface,
section "Reset and clocks") are unchanged. The clock path, the duty cycle, the
scan chains and the listed misses carry R25's figures. A figure below that
names another layout or run was not measured again on R25, and the run records
of that layout keep it.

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
synthesized cells                148,071, the synthesis of R25
standard cells                   179,254 in R25, without taps, fill and
                                 decaps, 16.1% of them SLVT (``make
                                 check-slvt``)
spare cells                      72 groups, 1,728 cells in R25
                                 (specification, section "Spare cells")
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
within their span. R24's new netlist moved them from where R23 had them.
Take the positions from the final DEF of the layout that you integrate. The
tables below are printed by ``doc/pin_tables.py`` from the final DEF of R25.

================== === ===== ===== ==================
port               dir edge  layer position (um)
================== === ===== ===== ==================
``scan_clk``       in  north M5    155.244
``rate_sel``       in  north M5    155.340
``clk_a``          in  north M5    155.436
``test_mode``      in  north M5    155.628
``clk_b``          in  north M5    158.796
``scan_en``        in  south M5    239.244
``rst_n``          in  south M5    239.340
``scan_in[15:0]``  in  south M5    239.436 to 311.436
``scan_out[15:0]`` out south M5    249.420 to 251.148
``w_data[95:0]``   in  west  M4    82.860 to 132.588
``w_pkt``          in  west  M4    103.020
``w_valid``        in  west  M4    104.268
``e_data[43:0]``   out east  M4    85.164 to 89.580
``e_valid``        out east  M4    86.028
================== === ===== ===== ==================

The buses are not in bit order along their edges. Each table gives the
position of bit ``row + column``.

``w_data[95:0]``, west edge, M4, y in um:

==== ======= ======= ======= ======= ======= ======= ======= =======
bits +0      +1      +2      +3      +4      +5      +6      +7
==== ======= ======= ======= ======= ======= ======= ======= =======
0     91.020  90.828  91.404  90.540  92.940  94.092  87.660  85.548
8     85.452  88.524  92.172  96.108  91.884  91.980  90.444  92.652
16    89.196  95.436  88.140  86.316  86.796  87.756  92.556  96.204
24   124.140 125.292 123.948 126.252 125.676 129.228 129.804  82.860
32   132.012 130.188 131.820 127.500 124.332 125.196 125.964 127.020
40   128.556 129.900 129.996 131.052 130.476 132.588 131.916 128.844
48   104.364 104.460 104.652 105.996 107.820 111.276 107.628 107.724
56   107.340 109.164 110.412 113.196 104.556 105.036 105.228 106.284
64   110.124 110.892 107.916 108.108 107.532 108.876 111.660 113.868
72   130.092 129.708 128.268 128.748 127.596 127.788 127.308 126.540
80   126.060 125.772 124.236 122.220 130.956 129.612 129.516 128.364
88   128.460 127.404 126.636 126.732 121.644 114.252 113.100 118.284
==== ======= ======= ======= ======= ======= ======= ======= =======

``e_data[43:0]``, east edge, M4, y in um:

==== ======= ======= ======= ======= ======= ======= ======= =======
bits +0      +1      +2      +3      +4      +5      +6      +7
==== ======= ======= ======= ======= ======= ======= ======= =======
0     87.660  86.988  86.124  87.276  86.604  86.412  87.084  89.580
8     88.524  87.564  86.220  87.948  86.316  86.700  88.908  87.180
16    85.836  88.236  88.140  88.716  88.044  88.428  87.756  89.292
24    87.468  88.812  88.332  89.196  89.100  87.852  89.388  89.484
32    88.620  87.372  86.508  89.004  85.356  85.452  85.644  85.932
40    85.740  85.548  85.260  85.164
==== ======= ======= ======= ======= ======= ======= ======= =======

``scan_in[15:0]`` and ``scan_out[15:0]``, south edge, M5, x in um:

===== ======= ======= ======= ======= ======= ======= ======= =======
bits  +0      +1      +2      +3      +4      +5      +6      +7
===== ======= ======= ======= ======= ======= ======= ======= =======
in 0  239.436 240.108 240.204 240.300 240.396 240.492 240.588 308.268
in 8  311.340 311.436 239.532 239.628 239.724 239.820 239.916 240.012
out 0 249.420 250.476 250.380 250.188 250.668 250.764 250.860 250.956
out 8 251.148 251.052 249.516 249.612 249.708 249.804 249.900 250.092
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

The sign-off command's static analysis in S29 (R25), at the power of the workload
run below and with ideal supplies at all 53 pins of each net, gives:

====== ============================= ========================================
net    drop                          worst point
====== ============================= ========================================
VDD    17.7 mV, 2.54%                copy A bank 3 macro, (148.764, 147.264)
VSS    18.5 mV, 2.65%                copy A bank 7 macro, (193.044, 146.496)
====== ============================= ========================================

The percentages are of 0.7 V, and the limit is 3% a rail for the block alone.
The drop of the top's own grid comes on top of these figures. Each macro
counts the power that its typical Liberty gives at the workload activity plus
the 2 mW for each macro that the specification's limits add, which came to
9.66 mW on average in S23 (S29 does not print it). Since the macros have no
other power view, both the drop and the power are estimates.

Power by mode
~~~~~~~~~~~~~

One power figure exists. The sign-off command computes it from the activity
of the bench run ``workload`` (50G traffic on ``clk_a``, 2,366.7 ns simulated,
without cell delays) at the typical corner:

================ ============================= ================================
mode             power                         source
================ ============================= ================================
``func_50g``     393.1 mW at TT                S29 (R25), workload activity
``func_25g``     not computed                  no run
``scan_shift``   not computed                  no run
reset, idle      not computed                  no run
================ ============================= ================================

The 393.1 mW splits into 309.2 mW in the macros, 36.2 mW in flip-flops,
31.6 mW in logic and 16.1 mW in the clock network. Leakage is 4.58 mW. Glitch
power is left out, because the activity comes from a run without delays, and
there is no figure at the slow or the fast corner. A power budget for another
mode needs a run of its own.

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
gate for that source and a BUFx12 to that source's mux flip-flops. The BUFx3
reaches its gate through an AND, which the other source domains hold low
while the gate's own domain is in reset. The mux is described in the
specification, section "Clocks, modes and resets".

Clock path
~~~~~~~~~~

From each port to the core registers the clock passes these stages, with
their wires on M5 to M7. Every cell is SLVT except the root delay's string,
whose threshold voltage the trim sets, the gates, and the cells on
``clk_a``'s way to the mux output, whose flavours are chosen for the
placement (LVT for ``clk_a_gate_buf``, its AND, its gate and the output
inverter, SLVT for the NOR3 and RVT for the other two gates, by
``flow/clock_edge.txt``, chosen on R23 and kept for R24 and R25):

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
     - Among the flip-flops that it drives
   * - Gate buffer
     - One BUFx12f a source (``clk_a_gate_buf``, ``clk_b_gate_buf``,
       ``scan_clk_gate_buf``), dont_touch, which gives the gate a sharp edge
     - Beside its clock gate
   * - Reset hold
     - One AND2x2 a source (``u_clk_mux.g_source[i].u_owner.u_clear``). Its
       hold input (B) goes low while a peer domain holds the gate during a
       reset (section "Start-up and reset").
     - Beside its clock gate
   * - Clock gate
     - One ICGx2 a source
     - Beside each other at the middle of the core registers, at
       (181.6, 83.3) um in R25. Placement puts the gates, the ANDs and the
       output stage there before the spare groups are placed.
   * - Mux output stage
     - NOR3x2 ``u_clk_mux.u_clk_nor``, then INVx6 ``u_clk_mux.u_clk_out``.
       The net between them is dont_touch.
     - Beside the gates
   * - Root delay
     - An INVx8 (``u_clk_root_chain_in``), one BUFx12 on the inverted clock
       (``u_clk_root_chain_1``) and an INVx8 (``u_clk_root_chain_out``),
       which drives the tree. Pairs of like inverters (``u_clk_root_<n>_a``
       and ``_b``) come between the output stage and the string where the
       target needs them, and R25 needs none. The trim after routing sets the
       threshold voltage of the string's cells (section "Insertion delay"),
       and in R25 all three are LVT.
     - Beside the output stage, with every other cell of the string 30 um
       east of it
   * - Tree
     - BUFx4f, BUFx6f and BUFx12f, with the units' clock gates and the copies
       that the tree builder makes of them, built for a skew of 50 ps. Its
       padding buffers are pairs of INVx4 (``clkbuf_*_inv_a`` and ``_b``).
     - Over the core

The three source paths are matched by placement. Each port buffer stands at
its port and each gate buffer and gate beside the output stage, so every
source crosses about the same distance from its port buffer to its gate
buffer. By the clock check on R25 the three mean arrivals below differ by
2.7 ps. Because the buffer to the mux flip-flops hangs on the port buffer,
the net of each clock port is one short wire to one BUFx6f input.

Every path from a port to a core register passes an even number of
inverters: the mux output stage, the root delay's string and each padding
pair invert twice, and the AND, the tree's buffers and the gates not at
all.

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

================================ ================== ================== ==================
mean arrival (ps)                ``clk_a``          ``clk_b``          ``scan_clk``
================================ ================== ================== ==================
SS, target                       380 +- 10          380 +- 10          380 +- 10
SS, sign-off                     380.7              378.2              380.5
TT, sign-off                     288.4              286.5              288.8
FF, sign-off                     237.9              236.9              239.2
SS, trim's reading               380.66             378.25             380.45
SS, clock check                  376.5              375.7              378.4
FF, clock check                  234.6              234.0              236.8
================================ ================== ================== ==================

The sign-off figures are S29's, on R25. The trim's reading is the trim stage
of R25, which reads ``clk_a`` after its choice of cells and takes ``clk_b``
and ``scan_clk`` as ``clk_a``'s mean plus their later arrival at the mux
output (section "Why the readings differ"). The clock check is ``make
check-clocks`` on R25. Each source's arrival is read in the mode that selects
it (``func_50g``, ``func_25g``, ``scan_shift``), from the source port.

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
  390.75 ps. The same tool on the same DEF read 390.75 ps with the via
  resistances and 379.1 ps without them, and the router's extraction read
  385.2 ps.
  The router's timer also read 0.7 ps earlier than the open tool on the
  sign-off command's own parasitics.
* Sinks. The sign-off command averages over every clock sink of the source,
  including the flip-flops of the clock mux that the source clocks ahead of
  the mux, which pull its mean down. The clock check counts the core
  registers alone, the spare flops among them.
* Clock gates in ``scan_shift``. The test enables of the coarse clock gates
  are held at 1 in scan shift. The open tool's timer then passes no edge
  through a gate, so a session of it reads only the ungated registers there,
  while the sign-off command times all of them. The trim therefore reads
  ``clk_a`` alone and adds to it the later arrival of each other source at
  the mux output, below which all sources share the root delay and the
  tree.

The trim replaces the offset that clock tree synthesis aimed with up to
release 1.1 (the difference between the placement estimate and the routed
reading, which a change of tree moves). Clock tree synthesis now lands within
the trim's reach, and the trim reads the routed layout itself. On R25 it set
the string's end inverters to LVT beside its LVT buffer, and read ``clk_a``
at 380.66 ps.

The sources reach the mux output within a few ps of each other. By the trim
on R25, ``clk_b`` arrives there 2.42 ps and ``scan_clk`` 0.22 ps before
``clk_a``.

Skew
~~~~

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Figure
     - Value
   * - Core skew at SS with extracted wires, latest minus earliest late
       arrival (limit 60 ps)
     - 20.6 ps
   * - The same at FF, for information
     - 15.3 ps
   * - Port register furthest from the mean, every corner (limit 5% of the
       period)
     - 11.3 ps
   * - Clock pin slew at TT, every register clock pin (limit 60 ps)
     - 24.3 ps

The first two rows come from the clock check on R25, the last two from S29 (R25).
The port registers are the registers on paths to and from the ports. They
sit within a few ps of the mean arrival, so your budget at the port is the
budget against the mean.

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
core clock's phases differ from half a period by that difference. By R25's
routed SDF (``make clock-stages``, maximum delays), the falling edge arrives
this much later than the rising one (a negative figure: earlier):

============ =============== =============== =============================== ===============================
source       mux output, SS  mux output, FF  core register pins, SS          core register pins, FF
============ =============== =============== =============================== ===============================
``clk_a``    +0.12 ps        -0.05 ps        +0.02 to +3.15 ps               +2.21 to +4.74 ps
``clk_b``    -1.47 ps        -1.31 ps        not listed                      not listed
``scan_clk`` -1.61 ps        -1.75 ps        not listed                      not listed
============ =============== =============== =============================== ===============================

The register figures are given for ``clk_a`` alone, whose half period is the
limit of the mux check. The cells on ``clk_a``'s way to the mux output, from
the buffer at its AND to the output inverter, have flavours chosen by
what-ifs on R23's routed database, which on the placement of R24 and R25 centre the mux
output within 0.12 ps at both corners. The root delay's string, an LVT
BUFx12 on the inverted clock between LVT INVx8 ends, takes back most of the
tree's falling-edge lag at SS, less of it at FF.

A register of yours that takes the slice's core clock from ``clk_a``, or a
path between your registers and the slice's that uses both edges, should
expect the low phase at the slice's registers up to 3.2 ps (SS) and 4.8 ps
(FF) shorter than half the source period. Every path of the slice uses the
rising edge only. The mux check's simulation of R25 reads phases shorter
than half a ``clk_a`` period at the mux output and at its registers at both
corners, a listed miss (section "Listed misses and
limits").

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
slice, every port that switches met a buffer before any logic in S15's
electrical check on R17. S29's electrical check on R25 passes
19 of 19 items, its worst slew 0.254 ns against 0.32 ns at SS.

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
       changes, and grants the clock to the new source once two successive
       samples of the target agree.
   * - ``rst_n``
     - Asserts at once. In each mux source domain it clears a two-flop reset
       synchronizer, which releases on that source. A domain that has been
       out of reset for three of its edges holds low the AND ahead of the
       gate of every domain still in reset. In the core ``rst_n`` clears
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

With ``test_mode`` 1 and ``scan_en`` 0 the slice runs as in a rate mode, on
``scan_clk``.

Start-up and reset
~~~~~~~~~~~~~~~~~~

1. Hold ``rst_n`` low for at least four cycles of the slowest source that is
   running. A reset closes every mux gate, so the core clock stops. It can
   rest high during the reset and fall a few cycles after the first source
   domain leaves reset.
2. Set ``rate_sel`` and ``test_mode`` for the mode you want at least 16
   cycles of the selected source before ``rst_n`` rises, and keep them until
   the slice is ready.
3. Release ``rst_n``. The selected source reaches the core at about its 7th
   edge after the release, and the slice accepts its first west beat at the
   32nd rising edge of the selected source, counting the first edge that
   samples ``rst_n`` high as the first. The sources that are not selected
   may be stopped at either level, also from power-up (section "Rate
   change").
4. Preload all 65 coefficient bins, then send release of freeze. The
   coefficient memories are undefined at power-up, reset does not clear them,
   and the slice leaves reset frozen.

While ``rst_n`` is low, ``e_valid`` and all of ``e_data`` are 0. Each mode
bounds the clear by one period of its own clock less the output delay. In
``func_50g`` the port reaches 0 within 389.0 ps of ``rst_n`` falling at its
pin, and S29 meets that bound with 33.6 ps to spare at the slow corner. A
reset during traffic loses the windows in flight
and can leave an update partly written, so preload the coefficients again
after such a reset.

Rate change
~~~~~~~~~~~

You can change ``rate_sel`` at any time while ``test_mode`` is 0:

1. Keep the old source running for at least 8 of its own cycles after the
   change. The old source is the one that the selects named just before the
   change, whether or not it drove the core yet, so after a change in
   mid-switch it is the target of the switch in progress. A source that
   stops earlier can hang the mux until the next reset.
2. The new source drives the core within 12 of its own cycles after that.
3. Beats that arrive during the switch can be lost, and the windows they
   belong to are dropped. The framing recovers within 160 core cycles.

A source that is not selected may stop at either level, stay stopped from
power-up and start again at any time. You can select it before its first
edge, and the mux hands it the clock once it runs.

A second change in mid-switch asks nothing more: each old source needs only
its 8 cycles counted from the change that named another source, also where a
synchronizer takes a change one edge late.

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
   ``test_mode`` set 16 cycles before ``rst_n`` rises. To leave test mode,
   follow section "Rate change".
2. Set ``scan_en`` to 1. It opens every coarse clock gate of the datapath
   through the gate's test enable, so every chain shifts whatever the window
   tokens hold.
3. Shift at ``scan_clk`` (200 MHz at most). Chain ``c`` runs from
   ``scan_in[c]`` to ``scan_out[c]``.

Every stage of a chain is a scan flip-flop with only an inverted output, so a
bit is inverted once per stage. It leaves a chain of even length as it went
in, and a chain of odd length inverted:

================================ =========== ==================
chains                           length      bit at ``scan_out``
================================ =========== ==================
0, 2, 4, 6, 8, 10, 12, 14        1,769       inverted
1, 3, 5, 7, 9, 11, 13, 15        1,770       as shifted in
================================ =========== ==================

A full load takes 1,770 ``scan_clk`` cycles. The lengths are R25's. The
stitching cuts the chains by location and splits the scan flip-flops evenly
over the 16 chains, so another layout can change which chains are one flop
longer. The 28,312 scan flip-flops are 28,168 registers and the 144 spare
flops (specification, section "Spare cells"). Each chain takes its spare
flops at its end, next to ``scan_out``. Every register of the slice is in a
chain except 161 with an asynchronous clear, which the kit has no scan
flip-flop for: the clock mux's 114, the core reset synchronizer's two stages
and the east port's 45. The macros have no test access.

No mode constrains capture, or ``scan_en`` switching between shift and
capture. ``make check-scan`` shifts every bit of all 16 chains of R25 without
delays and passes. S29 times the shift in ``scan_shift``, with +99.8 ps of
setup at SS and +13.7 ps of hold at FF.

Timing exceptions
-----------------

Each mode's constraints (``constraints/func_50g.sdc``, ``func_25g.sdc`` and
``scan_shift.sdc``) hold the same 33 exception commands, 99 in all. Eight are
those of release 1.2. Twelve bound the mux's grant and acknowledge flags into
the peer domains, a bound and a dropped hold check for each of six pairs of
domains, and 13 are the reset hold of the mux gates: the same for the hold
chains, and one disabled arc. The sign-off command counts them by source
line, 39 in the three files (a loop over the pairs counts once), and S29
finds them covering 6,993 endpoints on R25. None is a multicycle path, and no false path lies inside one
clock. Each starts at an unclocked port or crosses between the mux's source
domains.

The clock mux check (verification plan, section "The clock mux check") stands
behind several rows. It passes every item on the RTL (seeds 1 to 96). On
R25's routed netlist (seeds 1 to 3, slow and fast corner) it passes every
item but the phase limit, including the power-up resets (13 of 13), owners
stopped high (30 of 30), sources fresh from reset (80 of 80), double changes
with the middle source stopped (1,536 of 1,536), with the first source
stopped (1,536 of 1,536) and with a late first sample (540 of 540), and the
rate clock selected again (340 of 340). The phase limit is a listed miss (section "Listed misses and
limits").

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
       source, that every phase is a whole pulse of it, that an unselected
       source never drives the core and that no gate opens while another is
       open. These items pass (above). The gate enables, which the constant
       leaves untimed, are timed against their own source clocks without it
       by ``make check-mux-enables``, which passes at both corners on R25
       (worst setup slack 534.4 ps, ``clk_a`` enable at SS, and worst hold
       slack 35.7 ps, ``clk_a`` enable at FF).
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
     - S15's crossings check found the selects and ``rst_n`` entering only
       through synchronizers and reset synchronizers on R17 (structure only),
       and S29's crossings check on R25 passes. The clock mux
       check changes the selects at random phase and passes its hand-over
       items (above). No check shows that the domains see a change in the
       same cycle. The hand-over does not need it, because a new owner takes
       the clock only on a grant from the old one.
   * - ``set_max_delay`` of one mode period from ``rst_n`` to ``e_valid`` and
       ``e_data``, with clear arcs timed
     - Bounds the east port's clear while the clock is stopped.
     - Timed, not relaxed. S29's worst slack on it over the modes and corners
       is +33.6 ps (``func_50g``, SS), after the repair stage's step that sets
       its cells to SLVT. The bench checks that the port is 0 1 ps after
       ``rst_n`` falls, and the four-state reset check passes on R25's routed
       netlist.
   * - ``set_false_path -setup`` from ``rst_n`` to every register data pin
     - The core clock is stopped while ``rst_n`` is low and restarts only
       several source cycles after it rises.
     - The clock mux check asserts that no source edge later than 300 ps
       after ``rst_n`` falls reaches the core, and that the selected source
       reaches the core at its 7th edge after the release (6th to 8th within
       300 ps of a source edge). These items pass (above). On R25 the
       acquisition moved by one edge within that window in 0 to 4 of 514
       resets a run. No check covers a core
       edge inside those 300 ps that samples a register whose data ``rst_n``
       is changing. What such an edge can write is an update in flight,
       which the rule to preload again after a reset during traffic already
       covers.
   * - ``set_max_delay`` 707.31 ps to the first stage of the mux's
       synchronizers, with their hold checks dropped
     - The flags that a domain has owned since the reset cross between the
       source domains into two-flop synchronizers, and the two ends have no
       common clock.
     - S29's crossings check on R25 passes. The clock mux check passes all
       its hand-over and double-change items (above). No formal proof.
   * - ``set_max_delay`` 707.31 ps from each domain's grant and acknowledge
       flags and its reset synchronizer to the ``D`` and ``RESETN`` pins of
       each peer domain, with the hold and removal checks dropped, for six
       pairs of domains
     - A flag clears the peer's synchronizer as it falls and releases it as
       it rises, with no common clock, and the timed clear arcs carry the
       clear into the peer's registers. A domain's reset clears its flags,
       so its reset synchronizer starts such paths too.
     - S29's crossings check on R25 passes, with the flags' entry of scheme
       other, taken on its reason. The clock mux check passes all its
       hand-over and double-change items on the RTL and on R25's routed
       netlist (above). No formal proof.
   * - ``set_max_delay`` 707.31 ps from each peer's reset synchronizer
       (``u_rst_sync.q``) to each holder's hold chain
       (``g_hold[k].hold_stage``), with its hold check dropped, for six pairs
       of domains. ``set_disable_timing`` from B to Y of each AND ahead of a
       gate (``u_clk_mux.g_source[i].u_owner.u_clear``).
     - A peer's release clears the hold chain at any time, with no common
       clock, and the chain's timed clear arcs carry the clear into the next
       stage's data pin, so the clear is bounded like the hand-over. The
       hold reaches the AND only while that gate's domain is in reset with
       its enable low, so the AND's hold input carries no edge into the tree
       while a source runs through that gate.
     - The clock mux check watches the inputs of each AND and asserts that
       the gate's enable and output are low whenever they change, except
       when the hold closes a gate left open under a source resting high in
       reset. It found 0 wrong in every run on the RTL (seeds 1 to 96) and on
       R25's routed netlist at both corners, with 1,252 to 1,272 changes of
       the AND inputs a netlist run. The power-up resets and owners stopped high
       pass (above). No formal proof.

On R17, S15's note found eight register inputs, the clears of the clock mux's
reset synchronizers, timed in no mode, by exceptions or case analysis. S29
finds the same eight on R25.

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
need.

On R17, the layout of release 1.0, the timing models failed. The hold slack
of ``scan_in[4]`` read 3.19 ps above flat timing against the 3 ps allowed,
and run H1 (``make handoff-port-probe``) found most of it in the port driver,
which the routed wire of ``scan_in[4]`` to its first cell partly shields from
its load. No Liberty pin can show that. Since R18 each scan input has a buffer
beside its pin, and all seven checks passed on R18, R19, R21, R22, R23, R24 and R25
(``make handoff``, one of the own checks of ``make signoff``).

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

``make handoff-selftest`` breaks each view once, and each check must fail
(8 of 8 did on R16, R17 and R18).

Listed misses and limits
------------------------

These hold for R25. One check is a listed miss, four more items are open,
and the rest are limits of what the views and the runs show.

The listed miss:

* The clock mux check on R25's routed netlist fails its phase limit. By
  R25's SDF a falling edge of ``clk_a`` reaches the mux output 0.12 ps after
  a rising one at SS and 0.05 ps before it at FF, and the core registers
  +0.02 to +3.15 ps (SS) and +2.21 to +4.74 ps (FF) after it. The check's
  shortest phase is 353.58 ps (SS) and 353.65 ps (FF) at the mux output and
  351.31 ps (SS) and 349.75 ps (FF) at its registers, against 353.7 ps
  (353.65 ps with the check's tolerance). With each edge moved back by its
  path delay no phase is shorter than 353.7 ps, and the latency returns after
  every change. The limit is exactly half a period of a source with 50% duty,
  so any difference between the rise and fall delays of the clock path
  misses it (section "Duty cycle").

Open items:

* The own equivalence check's self-test does not see its changed gate in
  R25's layout netlist: the layout job answers inconclusive, because 16
  merged registers, 8 clock gates and 144 spare flops have no partner by
  name. The check itself proves R25's netlist equal to the RTL.
* The synthesis gives 148,071 cells against the plan's 85,000 and the
  machine's stated fit of about 110,000 in one level, and the layout holds
  179,254 standard cells (R25). The whole sign-off run S29 took 2 h 55 min
  at three jobs, and a run at five jobs beside other work (S28) ran out of
  the machine's memory.
* The repair on the routed wires aims setup at 20 ps and hold at 18 ps,
  because sign-off read port paths worse than the repair's own extraction.
  Two steps after it cover what no mode times: the reset clear bound and the
  scan enable tree's slews, each by setting cells to SLVT. S29 gives
  +10.5 ps of setup at SS and +13.6 ps of hold at FF.

Limits of the views and the runs:

* The macros have typical-only Liberty. The constraints derate them by 10%
  at every corner, and every path to or from a macro, the power and the IR
  drop are estimates.
* The macros have no layout, so DRC and LVS take them as their LEF pins.
* The kit has no LVS deck. LVS traced the GDS's metal and vias to the cells'
  pins and extracted no device. The kit has no antenna rules.
* S29's DRC deck ran on 103 of the die's 512 windows of R25, drawn by its
  seed, and 55,612 markers in 16 rules that stock blocks also break were not
  judged.
* S29's RTL-to-netlist comparison rests 1,484 of its 92,229 compare points
  (in the MLSE) on 20,000 random cycles. The project's
  own equivalence check proves R25's final netlist equal to the RTL, with
  ``scan_en`` at 0.
* Equivalence says nothing about scan mode, and the 16 ``scan_out`` ports are
  not compared. The scan shift simulation covers the chains without delays.
* The crossings check does not search ``scan_shift`` and checks structure
  only.
* The bounds and dropped hold checks between the mux's source domains, and
  the disabled arc of each AND's hold input, rest on the clock mux check's
  simulations and on structure, with no formal proof (section "Timing
  exceptions").
* Power leaves out glitches and exists for ``func_50g`` at TT only (section
  "Power by mode").
* The rate switches were verified with frozen coefficients only (section
  "Rate change").
* No mode constrains scan capture or ``scan_en`` switching, and the scan
  shift simulation runs without delays (section "Scan shift").
* Two mutants survive in S29: a Booth digit of the multiply that no port
  input can reach, and ``owned`` stuck at 0 in ``scan_clk``'s domain of the
  clock mux (verification plan, section "Mutants").
* The adapted response has no gradient constraint, so lags beyond the 33-tap
  span are not held at zero (design review, finding O4).
