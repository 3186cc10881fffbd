H1: why the timing model reads scan_in[4] optimistic on hold
=============================================================

H1 is ``make handoff-port-probe`` on R17 (the layout of 919909d), with the
views of ``make handoff`` from the same database. It times one port
(``PROBE_PORT``, by default ``scan_in[4]``) in one mode (``PROBE_MODE``, by
default ``func_50g``) at SS twice: flat on the routed database with the SS
SPEF and the written constraints, and through the SS timing model in the test
bench of the model check, with the bench's constraints. It prints the port
driver's line and the slack of the hold and setup paths of each. The reports
are ``build/handoff_work/probe_flat.txt`` and ``probe_model.txt``.

Figures
-------

``scan_in[4]`` in ``func_50g`` at SS, falling data, both sessions with the
mode's derates (early 0.95, late 1.05):

============================== ============ ============ ===========
Item                           Flat         Model bench  Difference
============================== ============ ============ ===========
Driver load (fF)               8.36         8.36         0
Port slew (ps)                 38.95        34.11        -4.84
Driver delay, hold path (ps)   11.61        14.37        +2.76
Hold slack (ps)                40.65        43.84        +3.19
Driver delay, setup path (ps)  13.04        16.39        +3.35
============================== ============ ============ ===========

Reading
-------

* The driver is the same cell (``BUFx4_ASAP7_75t_R`` from the mode's
  ``set_driving_cell``) into the same 8.36 fF. Flat timing reduces the routed
  RC net to an effective load, which the wire's resistance shields; the
  bench sees the model pin's capacitance as one lumped load. The driver is
  2.76 ps slower in the bench, so the data arrives later and the hold slack
  reads higher. That is 2.76 of the 3.19 ps; the rest, 0.43 ps, is the
  interpolation of the model's hold table and the slews that differ.
* ``scan_in[4]`` enters on M5 at x = 309.2 um of the bottom edge, and its
  first cell (``rebuffer14690``, an inverter placed by timing repair) stands
  at x = 234.3 um, 75 um away, with 8.46 ps of wire delay to its input. No
  Liberty pin can carry that shielding. The scan inputs with shorter wires
  to their first cell read less: the 16 read +0.19 to +3.19 ps on hold, and
  the west inputs, whose buffers stand beside their pins, within 0.4 ps.
* On setup the same effect is pessimistic (+3.35 ps of driver delay).

What it means
-------------

The model check stays a listed miss in ``signoff/pending``: its 3.00 ps
allowance was set before this run and is not changed to let the port pass.
A top that uses the models reads the hold of ``scan_in[4]`` up to about
3.2 ps better than flat timing of the slice in it would. A buffer beside
each scan input pin should end it, since the port net would then be a few
microns long, but that needs a new layout and was not tried.
