R1 and R2: first full synthesis
===============================

R1 is ``make synth`` at commit b2bbe5e, with ``PAR = 8``. R2 is the same
script on the RTL of commit 4a072bd with a copy of the schedule package set to
``PAR = 4`` (before the postcursor hold of that commit, which adds a few
cells to the correlator). Both keep every register and use the slow corner.

========================= ========== ========== ============
unit                      R1 PAR 8   R2 PAR 4   R2 flops
========================= ========== ========== ============
``u_ifft``                81,530     71,447     7,895
``u_fft_err``             50,187     35,991     4,322
``u_mlse``                47,742     31,114     7,457
``u_fft_in``              41,065     28,921     3,706
``u_lms``                 29,102     15,290     2,782
``u_binmul``              25,672     13,202     1,581
``u_corr``                13,270     13,975     1,341
rest                      3,212      3,016      705
total                     291,780    212,956    29,869
registers                 41,843     29,869
========================= ========== ========== ============

Both are far over the machine's fit of about 110,000 cells in one level and
over the ceiling of 170,000 in the specification's limits, so no ``PAR``
value in the accepted range fits as the RTL stands. ``PAR = 4`` saves only
27%, because the window buffers of the inverse transform, the MLSE and the
correlator do not scale with ``PAR``.

Where the cells go, from ``cells.txt`` of R2: 29,792 flip-flops, each with an
inverter on its QN output (DFFHQNx1 is the only flop with a scan twin), so
about 60,000 cells follow from the registers alone; 21,400 full adders; about
30,000 AO32, AO222 and OA222 cells of wide selects among registered words.

Decision
--------

``PAR`` stays at 8 in the package until the units are reworked. The rework
targets ``PAR = 4`` at about 82,000 cells: inverse transform 20,000, each
forward transform 12,000 to 13,000, MLSE 14,000, correlator 5,000, updater
and bin multiply 7,000 each. The levers are fewer and narrower registers
(the inverse transform's output register duplicates its accumulators, and
the MLSE holds the window twice more), streams in place of selects among
registered words, and constant multipliers for fixed twiddles.
