R6 and R7: reworked units
=========================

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

R7 at commit d78069c adds the reworked MLSE and correlator, which form the
errors inside the MLSE and stream them out, so the window is no longer held
twice in flops.

========================= ========== ==========
unit                      R6         R7
========================= ========== ==========
``u_mlse``                31,207     23,751
``u_corr``                13,305     886
total                     174,855    156,582
registers                 26,983     24,771
========================= ========== ==========

Other units moved by a few hundred cells, which is the synthesis noise
between runs. The slice is now under the ceiling of 170,000 but still over
the machine's fit of about 110,000. Placed WNS after repair is -93.6 ps
(-238.7 ps before repair, TNS -1.22e5 ps), ``func_25g`` is met (worst
+107.3 ps), utilization is 67%, SLVT 16.0% of instances, and the global
route estimate gives 1.0% of the die above 100%. The worst paths are now
spread over the multiplies of every unit, each a product and its adds in one
cycle::

    -93.6 u_ifft.g_split[2].u_split.g_held_im[2] -> u_ifft.g_split[2].u_split.re_lo[23]
    -92.2 u_mlse.up_last_neg -> u_mlse.part_up[13]
    -91.0 u_lms.e_2[2] -> u_lms.lane[0].u_re.u_csa.reduced[11]
    -90.9 u_fft_err.coef_im[1][8] -> u_fft_err.g_twiddle[1].g_multiply.u_cmul.re_hi[15]
    -89.7 u_coef_store.bank[5].u_sram.u_macro -> u_binmul.lane[1].u_re.u_csa.reduced[18]
