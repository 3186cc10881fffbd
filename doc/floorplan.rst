Lomera-EQ slice floorplan
=========================

This document gives the floorplan of ``eq_slice``: how the core is sized, where
the 32 macros and the ports sit and why, the keep-outs, the power grid and the
placement settings. The outline was sized once, from the netlist at RTL
freeze, and the layout scripts derive the macro, channel and pin positions
from it. The floorplan check holds a placed layout to these rules.

Core size
---------

The core is a 2:1 rectangle, long from west to east, at 63% starting
utilization:

``core area = (cells + scan twins + taps + macros) / 0.63``

* *cells* is the area of the synthesized standard cells, from their LEF sizes.
* *scan twins* adds, for each flop that the scan swap replaces, the difference
  between SDFHx1 (0.3645 um2) and DFFHQNx1 (0.2916 um2). The floorplan step
  selects these flops by the same rule as the swap itself.
* *taps* is estimated in the core: a tap every 28 um in each row and two end
  caps a row, each 0.02916 um2.
* *macros* is 16 x 6.08 x 16.8 um plus 16 x 8.36 x 28.0 um, 5380 um2.

The height is rounded to a multiple of 2.16 um and the width to a multiple of
0.432 um. 2.16 um is eight rows of 0.27 um and 45 M4 tracks of 0.048 um, so a
macro that is flush with the north or south edge has its pins on M4 tracks.
0.432 um is eight sites of 0.054 um and nine M5 tracks.

The die margin is 2.16 um on every side for the same reason: the core origin
then lies on the row, site and M4 grids. The margin holds only the pins and
the ends of the straps; there is no ring.

At RTL freeze this rule gave a core of 309.312 x 153.36 um (47,436.1 um2) and
a die of 313.632 x 157.68 um (49,453.5 um2). The outline is fixed at that
size whatever a later netlist does, so the top can reserve the area, and the
specification's limits hold the die to at most 49,454 um2 (``die_area_um2``).
The floorplan step prints the starting utilization that the fixed outline
gives with the netlist at hand: 62.7% with the netlist of R16 and R17, which
the floorplan check reads as 64.0% on their placement.

The utilization after placement is higher than the plan, because placement
adds buffers and the scan swap adds one tie cell for each SI pin. The check
allows the plan plus or minus 5 points.

Data flow and macros
--------------------

The forward path runs west to east along the north half: ingress, forward
transform, bin multiply, inverse transform, MLSE and egress. The LMS return
runs east to west along the south half: correlator, error transform and
updater. The macros sit where their readers and writers meet:

============== ===================== ============ ===================================================
group          macros                edge         position
============== ===================== ============ ===================================================
copy A         banks 0 to 7          north        four pairs centred on the core, over the multiply
copy B         banks 8 to 15         south        four pairs from 48% of the core width, under the
                                                  updater, and at least one channel east of the
                                                  spectrum store
spectrum store 16, two a lane        south        a stack of two a lane, four pairs of stacks from
                                                  one channel east of the west edge
============== ===================== ============ ===================================================

Each pair stands back to back: the western macro in orientation N has its
pins on its west edge, the eastern one in FN (mirrored about the y axis) on
its east edge. Channels of 10 um separate the pairs, so every pin edge faces a
channel, either open logic at the ends of a row of pairs or a channel shared
with the facing pair. The middle channel of copy A is the clock entry. A flip
about the x axis (FS, S) is not used: the pins are 0.096 um apart from 0.108
um, so they lie on the M4 tracks only when the macro's lower edge is on an M4
track and the macro is not flipped vertically.

The upper macro of a spectrum stack sits on the next M4 track above the lower
one, 0.032 um higher than abutment, for the same reason.

The scripts find the macros by query: the ``fakeregfile_32x46`` instances under
``u_coef_store`` and the ``fakeregfile_64x64`` instances under ``u_spec_store``,
sorted by their generate indices, so banks 0 to 7 are copy A and lanes come in
order.

The south edge holds one channel, the spectrum store (97 um), a shared channel,
copy B (79 um) and a last channel, 206 um in all, and the west edge holds the
spectrum stacks (56 um), a channel and copy A (16.8 um), 83 um in all. Any
2:1 core of 206 um by 103 um or more takes both; the 63% plan gives that for
13,400 um2 of cells, taps and macros. The floorplan step stops with an error if
copy B would come closer than one channel to the east edge, or if the
spectrum stacks would reach copy A.

Channels, keep-outs and taps
----------------------------

A 10 um channel gives each macro pin room for a few hold buffers; the pins of
these macros need about 50 ps of hold at every corner, some five buffers an
input.

* A halo of 1.08 um beside and 0.54 um above and below each macro removes the
  rows there, so no cell touches a macro.
* A soft placement blockage covers each channel in front of a pin edge. The
  global placer leaves it empty; repair and hold buffers may still go there.
  The check fails when cells other than taps take more than 30% of a channel.
* Taps go every 14 um in a checkerboard, with a tap at each end of every row
  piece. Because the macros are flush with the core edges, no short row
  pieces are left between a macro and the edge. A script then taps any row
  piece that still has none, so the channel rows are tapped too.

Pins
----

=========== ======================================== =========================================
edge        ports                                    span
=========== ======================================== =========================================
west        ``w_data``, ``w_valid``, ``w_pkt``       from one channel above the spectrum store
                                                     to the top of the core
east        ``e_data``, ``e_valid``                  the north half
north       ``clk_a``, ``clk_b``, ``scan_clk``,      the middle channel of copy A
            ``rate_sel``, ``test_mode``
south       ``rst_n``, ``scan_en``, ``scan_in``,     from one channel east of copy B to the
            ``scan_out``                             east end of the core
=========== ======================================== =========================================

Pins on the west and east edges use M4, those on the north and south edges M5.
The pin placer orders them within their spans for the shortest wires.

Power grid
----------

Routing uses M2 to M7. The grid ends on M7, whose straps are the block's
supply pins; nothing lies above M7.

===== ========== ======= ======= ======================================
layer direction  width   pitch   share of the layer's tracks
===== ========== ======= ======= ======================================
M1    rails      0.018   0.54    under the cells' own rails
M2    rails      0.018   0.54    under the cells' own rails
M5    vertical   0.12    5.4     6.5 of 112.5 tracks, 6%
M6    horizontal 0.288   8.64    10.5 of 135 tracks, 8%
M7    vertical   0.544   5.76    18.5 of 90 tracks, 21%
===== ========== ======= ======= ======================================

Widths and pitches are in um, and each pitch holds one VDD and one VSS strap.
The M6 and M7 pitches are whole numbers of tracks, and 8.64 um is also 32
rows. The M5 pitch is 112.5 tracks, so the M5 straps snap to the nearest
track and their steps alternate between 5.376 and 5.424 um. The M7 pitch is
below the width of either macro, so every macro has a VDD and a VSS strap on
M7 above it and its current need not run sideways along M6 to the next pin.
The patterns are centred on the core, so no strap lies on a core edge. M6 to
M7 vias use a cut pitch of 0.078 um, which keeps the V6 cuts 0.046 um apart;
the via arrays drawn by default stand 0.034 um apart, closer than the rule
deck allows.

Over each macro a macro grid adds M5 straps 0.6 um wide at a pitch of 2.4 um,
the first 1.2 um from the macro's west edge, joined to the macro's M4 supply
pins and to the M6 straps that cross it. That gives two straps of each net
over a ``fakeregfile_32x46`` and up to three over a ``fakeregfile_64x64``. On
a mirrored macro the last strap can lie over the pin edge, which does no harm
because the pins are reached on M4. The macro grid leaves M6 and M7 to the
core grid, because a macro grid on those layers would cut the core straps
over the macro and leave its M6 straps reaching M7 only where a strap
happens to cross.

The grid was sized for 0.3 A before the power check gave a figure: the 64 mW
of the 32 macros from the limits plus an allowance of 150 mW for the logic,
about 10 uA per um2 of rows. A strap or rail of resistance *r* per um, fed at both
ends over a length *L* and loaded with *i* per um, drops ``i r L^2 / 8``:

================= ============ ========= ========= ========
stage             r (ohm/um)   i (uA/um) L (um)    drop
================= ============ ========= ========= ========
M1 and M2 rails   28           5.4       5.4       0.6 mV
M5 straps         3.9          54        8.64      2.0 mV
M6 straps         1.3          86        5.76      0.5 mV
================= ============ ========= ========= ========

The M7 straps are fed along their length as block pins. The sum is about
3 mV, or 0.4% of 0.7 V, for an even load and before the vias. The drop that
the sign-off command finds is several times larger, with its worst points at
macros (integration guide, section "IR drop").

Placement
---------

Placement is timing driven, with ideal clocks at the slow corner in the
``func_50g`` mode. The target density is the cells' share of the free rows
plus ten points, which spreads the cells evenly while leaving the channels
empty. After global placement, repair fixes slew, load and fanout, and the
cells are legalized and refined. Flops stay on LVT.

No regions or fences guide the units. The macros and ports alone pull the
forward path into the north half and the LMS return into the south half, and
fences would leave the buffers that repair adds outside them. Add soft
regions only if the placed timing shows a unit stretched across the core.

Running the flow
----------------

The steps write a DEF and a database each:

* ``make floorplan``: die, rows, tracks, macros, pins, taps and power grid, in
  ``build/floorplan/``.
* ``make scan_swap``: every DFFHQNx1 outside the clock mux becomes SDFHx1,
  with SE on ``scan_en`` and SI on a tie cell, in ``build/scan_swap/``. The
  chains are not stitched yet.
* ``make place``: placement, then the reports (worst 20 paths, WNS and TNS,
  area and utilization, the share of each Vt flavour, a congestion estimate
  from a global route that is not kept) and the picture
  ``build/place/eq_slice.png``.
* ``make check-floorplan`` holds the placed DEF to the rules of this document:
  utilization, macro edges, orientations, channels, overlaps, halos, pin
  edges and layers above M7.
* ``make check-floorplan-selftest`` breaks copies of the placed DEF one rule
  at a time and passes only if the check fails on each of them.
