R6: reworked transforms, bin multiply and updater
=================================================

``make place`` at commit b440408, after the forward and inverse transforms,
the bin multiply and the updater were reworked for area at ``PAR = 4``. The
MLSE and the correlator are as in R2.

========================= ========== ==========
unit                      R2         R6
========================= ========== ==========
``u_ifft``                71,447     50,173
``u_mlse``                31,114     31,207
``u_fft_err``             35,991     27,465
``u_fft_in``              28,921     23,395
``u_lms``                 15,290     14,368
``u_corr``                13,975     13,305
``u_binmul``              13,202     11,853
rest                      3,016      3,087
total                     212,956    174,855
registers                 29,869     26,983
========================= ========== ==========

The slice is still over the machine's fit of about 110,000 cells and just
over the ceiling of 170,000 in the specification's limits. Each unit's rework
stayed bit-exact and kept the schedule of the package, and each found the
fixed schedule to be its limit: the inverse transform has no spare cycle
between its last input and ``T_YOUT``, and the multiplies have no room for
another register between the copy A read and ``T_Y``. At ``PAR = 4`` the
output latency is 96 of 160 cycles and the update latency 140 of 224, so the
next rework should move the schedule, not only the units.

Placed timing after repair is WNS -99.6 ps (TNS -6.66e4 ps, -238.5 ps before
repair), with ``func_25g`` met (worst +158.3 ps) and utilization 68%. The
global route estimate gives 0.5% of the die above 100%. The failing paths
all start at the copy A macros, whose read data arrives 240 ps after the
clock, and end in the first carry-save stage of the bin multiply, which the
updated multiply now puts in that cycle::

    -99.6 u_coef_store.bank[5].u_sram.u_macro -> u_binmul.lane[1].u_re.u_csa.reduced[11]
    -91.1 u_coef_store.bank[5].u_sram.u_macro -> u_binmul.lane[1].u_im.u_csa.reduced[11]

The fix is a register on the macro read data ahead of the Booth selection,
which needs one more cycle between the copy A read and ``T_Y``.
