R8 and R9: moved schedule, pipelined units, first routed database
=================================================================

The ``PAR = 4`` schedule now reserves 16 cycles after the multiply and 4
before the error transform, taken by pipeline stages where a unit needs them
and filled by delay lines otherwise. Output latency is 112 of 160 cycles and
update latency 160 of 224. Every unit was reworked for area and for one
multiply or one carry-propagate add a stage, bit-exact, with the unit tests
and all ten bench runs passing.

========================= ========== ==========
unit                      R7         R9
========================= ========== ==========
``u_ifft``                50,982     45,699
``u_fft_err``             28,237     25,990
``u_mlse``                23,751     22,464
``u_fft_in``              23,797     21,999
``u_lms``                 14,173     14,343
``u_binmul``              11,804     11,732
``u_pad_y``, ``u_pad_err`` 0          3,596
rest                      3,838      3,528
total                     156,582    149,351
registers                 24,771     27,429
========================= ========== ==========

The cut is 5%, far short of the machine's stated fit of about 110,000 cells
and of the plan's 85,000; each unit's rework found its storage and
multipliers to be structural at ``PAR = 4``. The whole sign-off run (S1) did
complete on this machine at 149,351 cells with ``-j 2``, in about two hours,
peaking near 25 GB.

The flow now goes on from placement: stitching into 16 chains of about 1,710
flops, the clock tree with the mux's own flip-flops on buffers of their
sources, setup and hold repair in the main mode, hold repair in scan shift
and in the 25G mode, global and detailed routing, fill and the GDS merge. It
takes about ten minutes at eight threads.

========================================= ============ ============
figure                                    R8 (6ae83fc) R9 (9e7a7c0)
========================================= ============ ============
placed WNS, SS (ideal clocks)             -33.8 ps     -21.3 ps
setup after the tree, estimate            met          met
global-route overflow                     none         none
router violations                         0            0
clock insertion, ``clk_a``, SS extracted  391.4 ps     342.7 ps
core skew, SS extracted                   22.6 ps      15.7 ps
========================================= ============ ============

R8 missed the insertion target of 380 ps. For R9 the tree builder may copy
the units' coarse clock gates next to their registers (three copies), which
took 50 ps off. Sign-off then found the ports unbuffered, two slew misses and
7 ps of hold missing into the spectrum macros at the fast corner; R9 buffers
every port and repairs hold with 15 ps of margin, and S1 shows setup and hold
met in all three modes at both corners (72 of 72 items), electrical checks
clean, and LVS (traced, no device deck) and equivalence passing::

    PASS  slack        72 of 72 items passed
    PASS  electrical   19 of 19 items passed
    PASS  equiv        6 of 6 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 10.213 % (at most 3), 71.5 mV at u_coef_store.bank[12].u_sram.u_macro
    FAIL  crossings    6 of 7 items passed
            fail reset/rst_n: rst_n to u_rst_sync.count[0]: stage 1 of 2 ...
    FAIL  rtl          5 of 6 items passed
            fail registers: 671 of 27377 registers' next states differ from the RTL

S1 ends ``SIGNOFF FAIL`` with 23 checks passed, drc, mutants, gatesim,
coverage and sdc among them, worst setup +16.1 ps and hold +0.5 ps. Besides
the three above, clocks fails on 60.5 ps of slew at five mux flops at the
typical corner, constrained on the scan ports without port delays in the
functional modes, and record because no row is recorded yet.

Fixes after S1, not yet confirmed by a whole run: the reset count lost its
asynchronous clear, the transforms' merged registers are listed as retimed,
and the reset crossing turned out to be the reset scheme itself (run S2,
``--only ir,crossings`` at 789a2a8). M6 straps with M6 to M7 vias in the
macro grid raised the drop to 40.5% on VDD and 40.7% on VSS in S2, so they
were taken out again. The own
equivalence check ends with no answer on the routed netlist once clock gates
are copied (326 registers without partner); it is a listed miss and out of
CI. The four-state reset simulation of the routed netlist shows ``e_valid``
unknown for one or two cycles after reset, also a listed miss.
