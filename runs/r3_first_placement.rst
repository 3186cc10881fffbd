R3: first placement
===================

``make place`` at commit b2bbe5e on the R1 netlist (``PAR = 8``), with eight
threads. Floorplan, scan swap and placement took under two minutes.

======================== ============================================
figure                   value
======================== ============================================
core                     2:1, sized from the swapped area at 63%
placed cells             355,941 (taps, scan ties and buffers added)
utilization              67%
flops swapped to SDFHx1  41,678 (77 asynchronous flops kept)
WNS, TNS (setup, SS)     -298.7 ps, -7.38e5 ps
worst hold               -6.8 ps (ideal clocks)
SLVT share               12.8% of instances
global route estimate    tightest gcell 111%, 0.0% of the die over 100%
======================== ============================================

The floorplan check passed its 9 rules and its self-test caught all 7 broken
copies. ``signoff run --early`` on the placed DEF passed lock, placement,
constrained, sdc and exceptions; the macro and grid checks passed.

The worst path runs inside the inverse transform, from a registered term of
the odd columns through a select and the accumulator add to the output
register::

    Startpoint: u_ifft.term_p[7][2]$_DFF_P_
    Endpoint: u_ifft.out_y[746]$_DFFE_PP_
      115.2  115.2 v u_ifft.term_p[7][2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      154.3  269.5 ^ rebuffer24020/Y (INVx1_ASAP7_75t_R)
      146.2  415.6 ^ _465450_/Y (AO32x1_ASAP7_75t_R)
      ...
                957.3   data arrival time
                658.6   data required time
               -298.7   slack (VIOLATED)

The add of the last column and the round and saturate of the output sit in
one cycle, behind a select with a fan-out of 11 on an inverter of the QN
output. Other failing groups are the twiddle multiply of the inverse
transform, the MLSE decisions into the correlator's agreement count, and the
beat sums of the error transform. They are addressed in the rework of R1.
