R4 and R5: placement at PAR 4, and setup repair
===============================================

R4 is ``make place`` at commit aebd2bd, the first run at ``PAR = 4``, with the
units as R2 synthesized them. R5 is the same design at commit 1505c1f, whose
placement step adds a setup repair (sizing, buffering and pin swaps on the
placed wires) before legalization, and whose constraints bound the reset
clear of the east port by each mode's own period.

================================ ============ ============
figure                           R4           R5
================================ ============ ============
WNS, SS, ``func_50g`` (ps)       -135.3       -44.1
TNS (ps)                         -1.91e5      -3.50e4
WNS before setup repair (ps)     n/a          -218.3
WNS, SS, ``func_25g`` (ps)       -361.1       met (+40.3)
worst hold, ideal clocks (ps)    -6.8         -6.7
utilization                      67%          68%
================================ ============ ============

Placement is noisy at this size: between R4 and a run at commit 77de545,
which changed only the clock mux owner, the unrepaired WNS moved from -135.3
to -211.1 ps.

In R4 the ``func_25g`` miss was a constraint fault, not a design one. The bound
from ``rst_n`` to the east port counts the port's output delay, so one clk_a
period left 93 ps at 25G (614 ps of output delay) and less than nothing in scan
shift. Each mode now bounds that path by its own clock's period. Paths from
``rst_n`` through the timed clear arcs into register data pins (for example
into the clock mux owner's ``req_out`` at -97.4 ps) are never sampled while
the clock is stopped, and are taken out of setup with a written reason.

The worst paths left in R5 are the copy A macro read into the bin multiply
and the forward transform's drain select::

    -44.1 u_coef_store.bank[6].u_sram.u_macro -> u_binmul.lane[2].re_part_q[18]
    -42.6 u_fft_in.drain_index[0] -> u_fft_in.odd_w_re[0][16]
    -39.3 u_ifft.g_split[2].u_split.g_held_im[8] -> u_ifft.g_split[2].u_split.im_hi[21]
