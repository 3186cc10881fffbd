V1: release 1.0, ``make signoff`` from a clean clone
====================================================

Release 1.0 is commit 8859c21. A landing carries no git tag, so this record
and the record of release 1.0 name the commit.

The run
-------

V1 is ``make signoff`` in a fresh clone of 8859c21, with ``build/`` empty at
the start, ``HOME`` empty and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``,
``PDK`` and ``PYTHON_EXE`` in the environment. The clone stood beside the
working copy, so that sign-off found the locked limits where it found them
for S15. ``make signoff`` runs synthesis and the layout (``make gds``), then
``signoff run signoff/eq_slice.toml -j 2``, then every one of the project's
own checks, including ``make handoff`` and ``make handoff-selftest``.

It took 2 h 22 min 33 s of wall-clock time: synthesis and layout about 7 minutes, the
sign-off command 7,247 s, the own checks with the hand-off views the rest.
The largest single process held 18.7 GB (GNU time's maximum resident set size).

Result
------

::

    SIGNOFF PASS eq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: sign-off command exit 0; own checks 21 passed, 2 failed: check-mux-netlist handoff

``make signoff`` exits with status 2, because of the two own checks that
fail. Both are the listed misses of ``signoff/pending`` and the README:

* ``check-mux-netlist``: 0 of 6 runs pass; 350.61 ps at the mux output and
  345.29 ps at the core register pins at SS, 352.81 and 348.06 ps at FF,
  against 353.7 ps, the same figures as R17's.
* ``make handoff``: 6 of 7 view checks pass; the timing models read the hold
  slack of ``scan_in[4]`` 3.19 ps (``func_50g``) and 3.18 ps (``func_25g``,
  ``scan_shift``) above flat timing, against 3.00 ps allowed, as on R17.
  ``make handoff-selftest``: 8 broken views, 8 failed their checks.

Against the README and S15
--------------------------

* Layout: the final DEF and the final database are byte-identical to R17's
  (``md5sum`` of ``build/final/eq_slice.def`` and ``build/fill/eq_slice.odb``
  in both), so V1 signed off the same layout as S15.
* Sign-off figures: of the 126 figures in the command's report, 125 equal
  S15's exactly. The one that differs is the RTL simulation's run time
  (1.132 s in S15, 1.093 s in V1).
* Checks: every check has S15's status, except ``record``: S15 wrote
  ``runs/signoff.csv`` (``--record``) and so did not compare, and V1 compared
  its 21 recorded figures with that file and passed (23 of 23 items). That is
  the one more check passed (29 against 28).
* The command's own notes are S15's: the DRC deck on 103 of 512 windows,
  55,347 stock markers not judged; 1,501 of 92,130 RTL compare points on
  random cycles; the one surviving mutant (the Booth digit).
* Own checks, against the README's figures of R17: clock insertion means at
  SS 375.3 / 376.5 / 378.9 ps, skew 16.5 ps; self-test means 344.5 and
  421.8 ps; SLVT 29.5%; floorplan 9 of 9 with 64.0% utilization; scan
  shift, mux enables, four-state reset on the netlist and the equivalence
  check pass. Every figure equals the README's.

No difference between V1 and the README was found that needs a fix, so the
release is called 1.0.

What release 1.0 hands over
---------------------------

* The final database R17 (``make gds`` at 919909d; the commits from 919909d
  to 8859c21 change checks, hand-off scripts and documents, and V1 rebuilt
  the layout byte for byte).
* Its sign-off runs: S15 (``signoff run -j 3 --record``, 28 passed) and V1
  (29 passed).
* The hand-off views of ``make handoff`` and their checks (integration notes,
  "Views by file"), the integration notes and the constraints.

Open in release 1.0
-------------------

* The two listed misses above.
* 147,791 synthesized cells against the plan's 85,000.
* What the sign-off command leaves unjudged by its own notes (above), and
  figures that rest on the macros' typical-only views.
