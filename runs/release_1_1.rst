Release 1.1
===========

Release 1.1 is commit 7587076. A landing carries no git tag, so this record
and ``runs/v2_release.rst`` name the commit.

* Final database: R19, ``make gds`` at 3c587b6, the third design of the
  clock path (``runs/r19_clock_edges.rst``). The commits from 3c587b6 to
  7587076 change comments, checks and documents; V2 rebuilt the layout byte
  for byte (final DEF and database), as CI14 had at 5c0efbb.
* Sign-off: S17, ``signoff run signoff/eq_slice.toml -j 3 --record`` on R19,
  ``SIGNOFF PASS eq_slice: 28 passed``; and V2, ``make signoff`` from a clean
  clone of 7587076 (1 h 51 min), ``SIGNOFF PASS eq_slice: 29 passed``. Of
  the 126 figures in the command's report, 125 equal S17's and the RTL
  simulation's run time differs (0.927 and 0.823 s); the one more check is
  ``record``, which compared V2 with S17's ``runs/signoff.csv`` and passed.
* Own checks in V2: 24 of 25 pass, every figure equal to the README's targets table of this release.
  The one that fails is the listed miss, ``check-mux-netlist`` (353.59 /
  350.49 ps at SS, 353.61 / 350.33 ps at FF).
* Hand-off views: ``make handoff`` (section "Hand-off views"), 7 of 7 view
  checks passing and 8 of 8 self-tests failing as they must; the
  integration notes in ``doc/integration.rst``, with the clock's duty cycle
  at the mux output and at the registers.
* Open: the listed miss, the mean clock arrival at the top of the band
  (over it by the sign-off command's reading), setup 2.0 ps under R18's, the
  cell count against the plan, and what the sign-off command leaves
  unjudged by its own notes (section "What is closed and what is open").
