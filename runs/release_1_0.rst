Release 1.0
===========

Release 1.0 is commit 8859c21. A landing carries no git tag, so this record
and ``runs/v1_release.rst`` name the commit.

* Final database: R17, ``make gds`` at 919909d. The commits from 919909d to
  8859c21 change checks, hand-off scripts and documents; V1 rebuilt the
  layout byte for byte (final DEF and database).
* Sign-off: S15, ``signoff run signoff/eq_slice.toml -j 3 --record`` on R17,
  ``SIGNOFF PASS eq_slice: 28 passed``; and V1, ``make signoff`` from a clean
  clone of 8859c21 (2 h 22 min), ``SIGNOFF PASS eq_slice: 29 passed``. Of
  the 126 figures in the command's report, 125 equal S15's and the RTL
  simulation's run time differs (1.132 and 1.093 s); the one more check is
  ``record``, which compared V1 with S15's ``runs/signoff.csv`` and passed.
* Own checks in V1: 21 of 23 pass. The two that fail are the listed misses,
  with release 1.0's figures (``runs/v1_release.rst``):
  ``check-mux-netlist`` and ``make handoff`` (the timing model check).
* Hand-off views: ``make handoff`` (section "Hand-off views"), 6 of 7 view
  checks passing and 8 of 8 self-tests failing as they must; the integration
  notes in ``doc/integration.rst``.
* Open: the two listed misses, the cell count against the plan, and what the
  sign-off command leaves unjudged by its own notes (the README's section "What is closed
  and what is open" at this release).
