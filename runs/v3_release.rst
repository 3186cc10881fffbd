V3: release 1.2, ``make signoff`` from a clean clone
====================================================

Release 1.2 is commit ef302cc. A landing carries no git tag, so this record
and the record of release 1.2 name the commit.

The run
-------

V3 is ``make signoff`` in a fresh clone of ef302cc, with ``build/`` empty at
the start, ``HOME`` empty and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``,
``PDK`` and ``PYTHON_EXE`` in the environment. The clone stood beside the
working copy, so that sign-off found the locked limits where it found them
for S19. ``make signoff`` runs synthesis and the layout (``make gds``), then
``signoff run signoff/eq_slice.toml -j 3``, then every one of the project's
own checks, the hand-off views, the clock stage report and the spare cell
check among them.

It took 2 h 15 min 32 s (8,132 s) of wall-clock time: synthesis and layout
about 19 minutes, the sign-off command 1 h 36 min, the own checks with the
hand-off views the rest. An earlier attempt of the same run, stopped
78 minutes into its sign-off command so that a stop could land in time, had
rebuilt the same layout; it is not counted.

Result
------

::

    SIGNOFF PASS eq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: sign-off command exit 0; own checks 26 passed, 1 failed: check-mux-netlist

``make signoff`` exits with status 2, because of the one own check that
fails, ``check-mux-netlist``, the listed miss of ``signoff/pending`` and the
README: 0 of 6 runs pass; 353.51 ps at the mux output and 349.45 ps at the
core register pins at SS, 353.54 and 349.18 ps at FF, R21's figures.

Against the README and S19
--------------------------

* Layout: the final DEF and the final database are byte-identical to R21's
  (``md5sum`` of ``build/final/eq_slice.def``, 45ba5e3686157abdb088b22bedb45ad9,
  and of ``build/fill/eq_slice.odb``, 0e5a24513ecc6d703d16d6ccf7b5e362, in
  both), so V3 signed off the same layout as S19.
* Sign-off figures: of the 126 figures in the command's report, 125 equal
  S19's exactly (compared key by key, ``report.json`` of both runs). The one
  that differs is the RTL simulation's run time (0.768 s in S19, 1.039 s in
  V3).
* Checks: every check has S19's status and notes, except ``record``: S19
  wrote ``runs/signoff.csv`` (``--record``) and so did not compare, and V3
  compared its figures with that file and passed (23 of 23 items). That is
  the one more check passed (29 against 28).
* The command's own notes are S19's: the DRC deck on 103 of 512 windows,
  56,210 stock markers not judged; 1,497 of 92,130 RTL compare points on
  random cycles; the one surviving mutant (the Booth digit).
* Own checks, against R21's figures: the trim stage put ``clk_b`` -2.65 ps
  and ``scan_clk`` +3.48 ps after ``clk_a`` at the mux output; clock insertion
  means at SS 372.4 / 372.5 / 378.6 ps and at FF 238.1 / 238.1 / 243.2 ps,
  latest 411.9 / 410.8 / 417.1 ps; distortion at the mux output -0.19 ps (SS)
  and -0.16 ps (FF), at the core registers +0.36 to +4.34 ps (SS) and +2.56 to
  +5.41 ps (FF); SLVT 26.1%; floorplan 9 of 9 at 64.4%; spare cells 11 checks
  on 64 groups, farthest register 33.57 um; scan shift, four-state reset on
  the netlist, the equivalence check (layout netlist equal to the RTL), the
  hand-off views (7 of 7, self-test 8 of 8 failing) and every self-test pass.
  Every figure equals R21's in its run record (``runs/r21_spares_trim.rst``)
  and in the README's targets table.

No difference between V3 and the README was found that needs a fix, so the
release record of 1.2 is complete.

Open in release 1.2
-------------------

The open items of ``runs/release_1_2.rst``: ``check-mux-netlist`` (the listed
miss), the distortion at the core registers at FF above R19's, the 8,225
hold cells of the 18 ps hold target, the cell count against the plan, and
what the sign-off command leaves unjudged by its own notes.
