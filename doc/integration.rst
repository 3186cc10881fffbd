Lomera-EQ slice integration
===========================

``eq_slice`` is one receive-equalizer slice of the 50G-PON ONU, delivered as a
hard block. It is one flat level on ASAP7 with its 32 register-file macros
inside, one VDD and VSS pair on M7, three source clocks that one clock mux
hands to a single core tree, and four groups of signal ports. This guide
gives what you need to place, power, clock and time the block in a chip
without reading its RTL. What the ports carry is in the interface document,
and the arithmetic and schedule are in the specification.

The figures come from the routed layout R15 and from the whole sign-off run
S12 on it, unless a row names another run. The layout R16 is being built with
two changes to the clock path (section "Clocks"). A figure followed by (R16)
is that of R15 and is replaced by R16's once R16 is signed off.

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
synthesized cells                149,265 (R16)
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

====== ===== ====================================== ==================== ==================
edge   layer ports                                  span allowed (um)    pins in R15 (um)
====== ===== ====================================== ==================== ==================
north  M5    ``clk_a``, ``clk_b``, ``scan_clk``,    151.816 to 161.816,  153.708 to 158.508
             ``rate_sel``, ``test_mode``            the channel in the
                                                    middle of copy A
south  M5    ``rst_n``, ``scan_en``, ``scan_in``,   239.186 to 311.472,  239.244 to 311.436
             ``scan_out``                           east of copy B
west   M4    ``w_data``, ``w_valid``, ``w_pkt``     68.240 to 155.520,   86.220 to 128.460
                                                    above the spectrum
                                                    store
east   M4    ``e_data``, ``e_valid``                78.840 to 155.520,   85.164 to 90.252
                                                    the north half
====== ===== ====================================== ==================== ==================

The pin step of the floorplan selects each edge's ports by name pattern and
confines them to that edge, layer and span. Within the span the pin placer
orders the pins for the shortest wires, so the positions below, read from
R15's final DEF, can move within their span with a later netlist. Compare them
with the DEF of R16 before you route to them.

============== ===== ====== ===== ================
port           dir   edge   layer position (um)
============== ===== ====== ===== ================
``clk_a``      in    north  M5    158.508
``clk_b``      in    north  M5    153.708
``scan_clk``   in    north  M5    156.972
``rate_sel``   in    north  M5    155.724
``test_mode``  in    north  M5    155.628
``rst_n``      in    south  M5    239.244
``scan_en``    in    south  M5    239.340
``w_valid``    in    west   M4    86.220
``w_pkt``      in    west   M4    88.716
``e_valid``    out   east   M4    86.508
============== ===== ====== ===== ================

The buses are not in bit order along their edges. Each table gives the
position of bit ``row + column``.

``w_data[95:0]``, west edge, M4, y in um:

====== ======= ======= ======= ======= ======= ======= ======= =======
bits   +0      +1      +2      +3      +4      +5      +6      +7
====== ======= ======= ======= ======= ======= ======= ======= =======
0       88.044  88.428  89.100  89.964  90.060  95.916  92.364  94.380
8       95.340  96.396  97.260  99.660  88.236  88.908  89.580  91.212
16      90.924  95.244  93.420  94.668  93.324  96.108  96.012 100.428
24     117.996 118.956 119.244 120.204 121.740 124.716 121.548 122.412
32     122.508 123.468 124.140 127.308 118.668 119.436 119.916 120.972
40     121.644 125.676 122.892 123.564 123.660 124.908 125.580 128.460
48     109.548 110.892 112.716 115.692 118.188 117.708 110.508 111.372
56     113.004 114.636 118.572 116.076 110.220 111.564 113.484 115.884
64     119.148 118.092 110.988 111.852 113.772 114.924 118.284 116.268
72     111.084 111.948 109.644 108.684 109.740 107.628 103.500 103.980
80     104.652 105.036 106.188 106.380 112.812 113.868 109.932 108.972
88     111.276 106.860 104.172 105.324 100.908 101.292 101.580 102.828
====== ======= ======= ======= ======= ======= ======= ======= =======

``e_data[43:0]``, east edge, M4, y in um:

====== ======= ======= ======= ======= ======= ======= ======= =======
bits   +0      +1      +2      +3      +4      +5      +6      +7
====== ======= ======= ======= ======= ======= ======= ======= =======
0       89.196  87.372  89.676  90.252  87.660  86.124  88.428  88.524
8       88.140  86.412  88.236  87.180  87.564  87.468  87.852  90.060
16      86.604  87.084  89.100  89.292  86.796  88.716  89.772  87.756
24      88.332  89.004  89.868  90.156  88.620  86.988  89.580  89.388
32      88.812  88.044  89.484  89.964  85.452  85.260  85.356  87.276
40      85.644  85.164  85.548  85.836
====== ======= ======= ======= ======= ======= ======= ======= =======

``scan_in[15:0]`` and ``scan_out[15:0]``, south edge, M5, x in um:

========= ======= ======= ======= ======= ======= ======= ======= =======
bits      +0      +1      +2      +3      +4      +5      +6      +7
========= ======= ======= ======= ======= ======= ======= ======= =======
in 0      239.436 240.108 240.204 240.300 240.396 240.492 240.588 308.268
in 8      311.340 311.436 239.532 239.628 239.724 239.820 239.916 240.012
out 0     247.788 248.652 248.556 248.748 248.940 249.036 249.132 249.228
out 8     249.324 249.420 247.884 248.172 248.076 247.980 248.268 248.364
========= ======= ======= ======= ======= ======= ======= ======= =======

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

S12's static analysis, at the power of the workload run below and with ideal
supplies at all 53 pins of each net, gives:

====== ============================= ========================================
net    drop                          worst point
====== ============================= ========================================
VDD    17.7 mV (R16), 2.54% (R16)     copy A bank 3 macro, (148.764, 147.264)
VSS    18.5 mV (R16), 2.65% (R16)     copy A bank 7 macro, (193.044, 146.496)
====== ============================= ========================================

The percentages are of 0.7 V, and the limit is 3% a rail for the block alone.
The drop of the top's own grid comes on top of these figures. Each macro
counts 9.66 mW (R16) on average in this analysis, the power that its typical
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
``func_50g``     387.8 mW (R16) at TT          S12, workload activity
``func_25g``     not computed                  no run
``scan_shift``   not computed                  no run
reset, idle      not computed                  no run
================ ============================= ================================

The 387.8 mW (R16) splits into 309.2 mW (R16) in the macros, 37.5 mW (R16) in
flip-flops, 30.7 mW (R16) in logic and 10.3 mW (R16) in the clock network.
Leakage is 4.65 mW (R16). Glitch power is left out, because the activity comes
from a run without delays, and there is no figure at the slow or the fast
corner. R16 adds the root delay's inverters to the clock network. A power
budget for another mode needs a run of its own.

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
run on all three sources at all times. Each source port drives two BUFx12
buffers inside the slice, one to the mux's clock gate for that source and one
to that source's mux flip-flops. The mux is described in the specification,
section "Clocks, modes and resets".

Insertion delay
~~~~~~~~~~~~~~~

Match your clock arrival to the slice's mean clock arrival at its core
registers, counted midway between the early and the late arrival as the port
budgets count it. At the slow corner the requirements set it to 380 ps within
+-10 ps for every source, the same target as the neighbouring blocks on the
same clock synthesizers.

R16 makes two changes to the clock path:

* The mux's output cell is a NOR3x2 followed by an inverter instead of an
  OR3x2. The OR3x2's output falls about 15 ps slower than it rises at the
  slow corner, which shortened the low phase of the core clock.
* A root delay of inverter pairs (instances ``u_clk_root_*``) stands between
  the mux output and the clock tree. Clock tree synthesis sizes it so that the
  mean arrival at the core registers is 380 ps at the slow corner.

================================ ============ ============ ============
mean arrival (ps)                ``clk_a``    ``clk_b``    ``scan_clk``
================================ ============ ============ ============
SS, target                       380 +- 10    380 +- 10    380 +- 10
SS                               310.6 (R16)  316.1 (R16)  313.6 (R16)
TT                               232.8 (R16)  239.3 (R16)  237.3 (R16)
FF                               190.3 (R16)  197.8 (R16)  196.5 (R16)
================================ ============ ============ ============

The arrival counts from the source port to the core registers. Each
source's arrival is read in the mode that selects it (``func_50g``,
``func_25g``, ``scan_shift``). The figures at TT and FF follow from the tree
that meets the slow target, so balance the top at those corners with R16's
figures, not with a scaled copy of the target.

Skew
~~~~

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Figure
     - Value
   * - Core skew at SS with extracted wires, latest minus earliest arrival
       (limit 60 ps)
     - 19.8 ps (R16)
   * - Latest arrival at a core register at SS, from ``clk_a``
     - 343.0 ps (R16)
   * - The same from ``clk_b``
     - 348.8 ps (R16)
   * - The same from ``scan_clk``
     - 346.4 ps (R16)
   * - Port register furthest from the mean, every corner (limit 5% of the
       period)
     - 4.7 ps (R16)
   * - Clock pin slew at TT (limit 60 ps)
     - 38.0 ps (R16)

The port registers are the 175 registers on paths to and from the ports. They
sit within a few ps of the mean arrival, so your budget at the port is the
budget against the mean.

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
slice, every port that switches meets a buffer before any logic (S12).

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
pin, and S12 meets that bound with 49.5 ps (R16) to spare at the slow corner.
A reset during traffic loses the windows in flight and can leave an update
partly written, so preload the coefficients again after such a reset.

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

A full load takes 1,761 ``scan_clk`` cycles. The lengths are from R15's
stitching, which splits the scan flip-flops evenly over the 16 chains, so they
change only if the number of scan flip-flops does. The 28,168 scan
flip-flops are every register of the slice except 128 with an asynchronous
clear, which the kit has no scan flip-flop for: the clock mux's 81, the core
reset synchronizer's two stages and the east port's 45. The macros have no
test access.

No mode constrains capture, or ``scan_en`` switching between shift and
capture. The shift itself was simulated through all 16 chains of the routed
netlist without delays (``make check-scan``, R15 and CI10), and timed in
``scan_shift`` by S12.

Timing exceptions
-----------------

Each mode's constraints (``constraints/func_50g.sdc``, ``func_25g.sdc`` and
``scan_shift.sdc``) hold the same eight exceptions, 24 in all, which S12
counts as covering 5,844 endpoints. None is a multicycle path, and no false
path lies inside one clock: each starts at an unclocked port or crosses
between the mux's source domains.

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
       unselected source never drives the core. These items pass on the RTL
       (CI10) and on R15, where the check fails only its phase limit. The
       gate enables, which the constant leaves untimed, are timed against
       their own source clocks without it by ``make check-mux-enables``,
       which passes at both corners in CI10 on R15's layout.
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
     - S12's crossings check finds the selects and ``rst_n`` entering only
       through synchronizers and reset synchronizers (structure only). The
       clock mux check changes the selects at random phase and passes its
       hand-over items. No check shows that the domains see a change in the
       same cycle. The hand-over does not need it, because a new owner takes
       the clock only on a grant from the old one.
   * - ``set_max_delay`` of one mode period from ``rst_n`` to ``e_valid`` and
       ``e_data``, with clear arcs timed
     - Bounds the east port's clear while the clock is stopped.
     - Timed, not relaxed. S12 meets it in every mode and corner (worst
       +49.5 ps (R16), ``func_50g`` at SS). The bench checks that the port
       is 0 1 ps after ``rst_n`` falls, and the four-state reset check of
       the routed netlist passes (R15, CI10).
   * - ``set_false_path -setup`` from ``rst_n`` to every register data pin
     - The core clock is stopped while ``rst_n`` is low and restarts only
       several source cycles after it rises.
     - The clock mux check asserts that no source edge later than 300 ps
       after ``rst_n`` falls reaches the core, and that the selected source
       reaches the core at its 7th edge after the release (6th to 8th within
       300 ps of a source edge). These items pass on R15 at both corners.
       No check covers a core edge inside those 300 ps that samples a
       register whose data ``rst_n`` is changing. What such an edge can
       write is an update in flight, which the rule to preload again after a
       reset during traffic already covers.
   * - ``set_max_delay`` 707.31 ps to the first stage of the mux's
       synchronizers, with their hold checks dropped
     - Grants and acknowledges cross between the source domains into
       two-flop synchronizers, and the two ends have no common clock.
     - S12's crossings check finds 12 such crossings, each into a
       synchronizer (structure only). The clock mux check passes all its
       hand-over and double-change items on the RTL (CI10) and on R15. No
       formal proof.

Eight register inputs, the clears of the clock mux's reset synchronizers, are
timed in no mode, by exceptions or case analysis (S12's note).

Listed misses and limits
------------------------

These hold for R15 and S12. One check is a listed miss, two more items are
open, and the rest are limits of what the views and the runs show.

The listed miss:

* The clock mux check on the routed netlist fails its phase limit. A falling
  edge reaches the core registers about 32 ps (R16) after a rising one on the
  paths from ``clk_a``, so a ``clk_a`` low phase there is 321.9 ps (R16) at
  the slow corner and 337.7 ps (R16) at the fast corner, against 353.7 ps. On
  R15 the OR3x2 gives 17.3 ps of it and each of the seven buffers on the
  path 1.9 to 3.3 ps. With each edge moved back by its path delay every phase
  is 353.7 ps, and the latency returns after every change. R16's NOR3x2 and
  inverter address this item.

Open items:

* The slice has 149,265 (R16) synthesized cells against the plan's 85,000
  and the machine's stated fit of about 110,000 in one level. The whole
  sign-off run needs about two hours at two jobs and up to 30 GB on the
  machine.
* Setup after the clock tree rests on the timing repair converging, which
  stalled twice (R12, R14). The sign-off margins are thin: setup
  +18.6 ps (R16) at SS and hold +4.9 ps (R16) at FF.

Limits of the views and the runs:

* The macros have typical-only Liberty. The constraints derate them by 10%
  at every corner, and every path to or from a macro, the power and the IR
  drop are estimates.
* The macros are black boxes in the GDS, with no layout. DRC and LVS take them
  as their LEF pins.
* The kit has no LVS deck. LVS traced the GDS's metal and vias to the cells'
  pins and extracted no device. The kit has no antenna rules.
* S12's DRC deck ran on 103 of the die's 512 windows, drawn by its seed, and
  55,248 markers in 16 rules that stock blocks also break were not judged.
* One set of RC rules serves the slow and the fast corner.
* S12's RTL-to-netlist comparison rests 1,513 of its 92,130 compare points
  (in the MLSE) on 20,000 random cycles. The project's own equivalence check
  proves the routed netlist equal to the RTL, with ``scan_en`` at 0.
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
* The flow builds no abstract (LEF) view and no timing model of the slice.
  The views are the final DEF and GDS, the routed netlist and the three
  mode constraints, so the top either reads the slice flat or makes its own
  views from these. The constraints take their budgets from
  ``at_mean_arrival`` of the sign-off command's ``/opt/signoff/sdc.tcl``,
  which your flow must provide when it reads them.
