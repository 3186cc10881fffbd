S11 and S12: the whole sign-off run on the frozen layout
========================================================

S11 is ``signoff run signoff/eq_slice.toml -j 2 --record`` (sign-off 1.6d) on
R15, the layout that ``make gds`` builds at b859c56 with eight threads, as CI
does. The RTL is the frozen one of 059db50; later commits up to 8e4e5b1 change
only documents and ``signoff/pending``. It ran alone on the machine and took
8,016 s (2 h 14 min), with at most 25.5 GB of memory in use on the machine
(sampled once a minute). It is the first whole run that reached its end.

Result: ``SIGNOFF FAIL eq_slice (not signed off): 27 passed; failed: sdc,
record; not applicable: frozen, antenna, rebuilt, levels, faults``.

The two failures
----------------

* ``sdc``, 27 of 31 items: the scan ports have the data ports' budgets in
  ``func_50g`` and ``func_25g`` since a38d6f8 (input delay 40%, output delay
  45% of the period), but the sign-off configuration gave them a
  ``[[timing.port]]`` entry only in ``scan_shift``::

    fail input_delay/func_50g: scan_in[0], scan_in[10], scan_in[11] and 13 more:
      no [[timing.port]] gives input_ns (the SDC has [0, 0.2829] ns against the
      mean clock arrival at SS)
    fail output_delay/func_50g: scan_out[0], ... (the SDC has [0, 0.3183] ns ...)
    fail input_delay/func_25g: ... (the SDC has [0, 0.5461] ns ...)
    fail output_delay/func_25g: ... (the SDC has [0, 0.6144] ns ...)

  69aad13 adds the two entries (``input_pct = [0.0, 40.0]`` for ``scan_in*``
  and ``output_pct = [0.0, 45.0]`` for ``scan_out*`` in both rate modes),
  which state what the SDCs already hold. No constraint and no layout changed.
* ``record``: ``nothing fails under the pending row eq_slice:record: remove
  the row``. The row had stood for the missing record; S11 wrote 21 figures to
  ``runs/signoff.csv``, and 69aad13 removes the row.

S12 and S13: the run again with the configuration of 69aad13
-------------------------------------------------------------

S12 is the same command on the same R15 layout after 69aad13, started at once
and run to its end in 7,057 s. Beside it ran S13, ``signoff run
signoff/eq_slice.toml -j 1 --only sdc --out build/signoff/sdc_only``, to see
the fix early: ``PASS sdc 31 of 31 items passed, 5252 s``. The machine had at
most 29.9 GB in use during S12 (sampled once a minute).

S12 ends in::

  PASS  gatesim      20 of 20 items passed, 5090 s
  PASS  exceptions   3 of 3 items passed, 5993 s
  PASS  constrained  26 of 26 items passed, 5994 s
  PASS  clocks       15 of 15 items passed, 5994 s
  PASS  sdc          31 of 31 items passed, 5994 s
  PASS  drc          3 of 3 items passed, 6762 s
  PASS  mutants      2 of 2 items passed, 7057 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       21 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS eq_slice: 28 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults, record

Every other check passed as in S11, with the same item counts. The worst
slack of each mode and corner, read from S12's reports in the same way, is the
table below, figure for figure, and ``runs/signoff.csv`` did not change.
Items of S12's report: mutants 29 of 30 caught (two more proved equivalent)
and 20 of 20 in control logic; clock pin slew at most 38.0 ps, read at the
typical corner, against 60 ps; port register skew at most 4.7 ps; the DRC
deck ran 258 rules with 0 markers judged. The same notes as S11's leave the
same things unjudged (listed at the end).

The project's own clock mux check on the routed netlist still fails, so the
requirements' exit criteria are not all met by S12 alone.

CI10: the CI run on a clean clone
---------------------------------

CI10 is ``.ci/run`` on a clean clone of 5f0c65b, with ``CI=true`` and an empty
``HOME``, run after S12. Its final DEF and routed netlist are identical, byte
for byte, to R15's (same MD5 sums), so its layout checks judge the layout of
S12: ``24 passed, 0 failed`` in about 31 minutes, with the sign-off slack of
``ci-layout-checks`` at setup +18.6 ps (func_50g, SS).

Excerpt of S11's output
-----------------------

Times are the seconds since the run began at which each check ended::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 57 s
  PASS  structure    6 of 6 items passed, 74 s
  PASS  design       14 of 14 items passed, 74 s
  PASS  placement    4 of 4 items passed, 101 s
  PASS  grid         7 of 7 items passed, 145 s
  PASS  lvs          7 of 7 items passed, 405 s
  PASS  equiv        6 of 6 items passed, 431 s
  PASS  macros       11 of 11 items passed, 895 s
  PASS  crossings    7 of 7 items passed, 2094 s
  PASS  power        5 of 5 items passed, 2146 s
  PASS  ir           2 of 2 items passed, 3117 s
  PASS  parasitics   3 of 3 items passed, 3797 s
  PASS  electrical   19 of 19 items passed, 3798 s
  PASS  slack        72 of 72 items passed, 3808 s
  PASS  corners      14 of 14 items passed, 3808 s
  PASS  coverage     3 of 3 items passed, 4003 s
  PASS  bench        15 of 15 items passed, 4005 s
  PASS  routing      6 of 6 items passed, 4572 s
  PASS  rtl          7 of 7 items passed, 5126 s
  PASS  gatesim      20 of 20 items passed, 6450 s
  PASS  exceptions   3 of 3 items passed, 7133 s
  PASS  constrained  26 of 26 items passed, 7133 s
  PASS  clocks       15 of 15 items passed, 7134 s
  FAIL  sdc          27 of 31 items passed, 7134 s
  PASS  drc          3 of 3 items passed, 7688 s
  PASS  mutants      2 of 2 items passed, 8016 s
  PASS  goals        6 of 6 items passed, 0 s
  FAIL  record       0 of 1 items passed, 0 s

Worst slack of each mode and corner, the lowest slack line in the command's
``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``, read after S11 and again
after S12 with the same result:

========== ====== ========== ==========
mode       corner setup (ps) hold (ps)
========== ====== ========== ==========
func_50g   SS     +18.6      +24.3
func_50g   TT     +145.7     +14.8
func_50g   FF     +201.1     +4.9
func_25g   SS     +93.1      +24.3
func_25g   TT     +281.7     +14.0
func_25g   FF     +387.4     +4.9
scan_shift SS     +93.1      +24.3
scan_shift TT     +281.7     +14.2
scan_shift FF     +387.4     +4.9
========== ====== ========== ==========

Figures in ``runs/signoff.csv`` (S11): 149,233 synthesized cells as the
command counts them (the flow's own count is 149,265), cell area 26,063 um2
in a core of 47,436 um2, 869,466 um of wire, 387.8 mW (an estimate: the macros
have only typical views and ``power.macro_mw``), 174,513 timed endpoints, 24
exceptions covering 5,844 endpoints, setup +18.6 ps and hold +4.9 ps.

What the notes of the runs leave unjudged
-----------------------------------------

These are the command's own notes, the same in S11 and S12; each is a limit
of what the runs show, not a pass:

* drc ran its deck on 103 of the die's 512 windows, drawn by its seed, and
  55,248 markers in 16 rules that stock blocks also break were not judged.
  The rest of the die was not checked in this run.
* rtl (RTL against the synthesized netlist) is not a full proof: 1,513 of
  92,130 compare points (in ``u_mlse.part``) rest on 20,000 random cycles.
  The project's own equivalence check (``make equiv``, on R15) proves the
  synthesized netlist against the RTL and the routed netlist against the
  synthesized one, with ``scan_en`` held at 0, the 32 macros compared at
  their pins and ``scan_out`` left out; its first proof lets the RTL start
  in whatever state serves.
* equiv and rtl compare with ``scan_en`` at 0 and do not compare the 16
  ``scan_out`` ports; the scan shift check covers the chains.
* crossings did not search ``scan_shift``, and checks structure only.
* power is without glitch power, and power and IR drop rest on the macros'
  typical-only views.
* mutants passed with one survivor, number 18:
  ``u_binmul.lane[2].u_booth_im.bits[12]`` stuck at 1 in ``~bits[2*k]`` of
  ``rtl/eq_cmul_booth.sv``. It is the open survivor named in the verification
  plan, which gives the test that would catch it.
* Eight register inputs (the clock mux's reset synchronizers' clears) are
  timed in no mode, by exceptions or case analysis, and ``rate_sel``,
  ``rst_n`` and ``test_mode`` are timed by ``set_max_delay`` alone.

The project's own checks are not part of the command; their figures for R15
are in ``runs/r10_reset_timing_freeze.rst``. The clock mux check on the routed
netlist fails (listed in ``signoff/pending``).
