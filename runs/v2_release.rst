V2: release 1.1, ``make signoff`` from a clean clone
====================================================

Release 1.1 is commit 7587076. A landing carries no git tag, so this record
and the record of release 1.1 name the commit.

The run
-------

V2 is ``make signoff`` in a fresh clone of 7587076, with ``build/`` empty at
the start, ``HOME`` empty and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``,
``PDK`` and ``PYTHON_EXE`` in the environment. The clone stood beside the
working copy, so that sign-off found the locked limits where it found them
for S17. ``make signoff`` runs synthesis and the layout (``make gds``), then
``signoff run signoff/eq_slice.toml -j 3``, then every one of the project's
own checks, the hand-off views and the clock stage report among them.

It took 1 h 50 min 53 s of wall-clock time: synthesis and layout about 5.5
minutes, the sign-off command 5,250 s, the own checks with the hand-off
views the rest.

Result
------

::

    SIGNOFF PASS eq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: sign-off command exit 0; own checks 24 passed, 1 failed: check-mux-netlist

``make signoff`` exits with status 2, because of the one own check that
fails, ``check-mux-netlist``, the listed miss of ``signoff/pending`` and the
README: 0 of 6 runs pass; 353.59 ps at the mux output and 350.49 ps at the
core register pins at SS, 353.61 and 350.33 ps at FF, R19's figures.

Against the README and S17
--------------------------

* Layout: the final DEF and the final database are byte-identical to R19's
  (``md5sum`` of ``build/final/eq_slice.def`` and ``build/fill/eq_slice.odb``
  in both), so V2 signed off the same layout as S17.
* Sign-off figures: of the 126 figures in the command's report, 125 equal
  S17's exactly. The one that differs is the RTL simulation's run time
  (0.927 s in S17, 0.823 s in V2).
* Checks: every check has S17's status, except ``record``: S17 wrote
  ``runs/signoff.csv`` (``--record``) and so did not compare, and V2 compared
  its recorded figures with that file and passed (23 of 23 items). That is
  the one more check passed (29 against 28).
* The command's own notes are S17's: the DRC deck on 103 of 512 windows,
  55,741 stock markers not judged; 1,507 of 92,130 RTL compare points on
  random cycles; the one surviving mutant (the Booth digit).
* Own checks, against the README's figures of R19: clock insertion means at
  SS 385.5 / 387.0 / 388.7 ps, skew 22.3 ps; self-test means 440.4 and
  366.2 ps; mux enables setup at least 497.6 ps and hold at least 43.0 ps;
  SLVT 28.2%; floorplan 9 of 9; scan shift, four-state reset on the
  netlist, the equivalence check, the hand-off views (7 of 7, self-test 8 of
  8 failing) and the clock stage report and its self-test pass. Every
  figure equals the README's.

No difference between V2 and the README was found that needs a fix, so the
release is called 1.1.

What release 1.1 hands over
---------------------------

* The final database R19 (``make gds`` at 3c587b6; the commits from 3c587b6
  to 7587076 change comments, checks and documents, and V2 rebuilt the
  layout byte for byte).
* Its sign-off runs: S17 (``signoff run -j 3 --record``, 28 passed) and V2.
* The hand-off views of ``make handoff`` and their checks (integration notes,
  "Views by file"; 7 of 7 pass), the integration notes, with the clock's
  duty cycle at the mux output and the registers, and the constraints.

Open in release 1.1
-------------------

* ``check-mux-netlist``, the listed miss, with the third design's figures
  and what limits it (``runs/r19_clock_edges.rst``).
* The mean clock arrival at SS at the top of the band: 385.5 to 388.7 ps by
  the own check, 390.8 to 393.3 ps by the sign-off command.
* Setup +16.1 ps at SS, 2.0 ps under R18's, and the cell count against the
  plan (147,791 against 85,000).
* What the sign-off command leaves unjudged by its own notes: the DRC deck
  on 103 of 512 windows (55,741 stock markers not judged), 1,507 of 92,130
  RTL compare points on random cycles, the one surviving mutant, and the
  macros' typical-only views.
