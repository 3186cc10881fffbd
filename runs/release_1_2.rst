Release 1.2
===========

Release 1.2 is commit ef302cc. A landing carries no git tag, so this record
names the commit.

* Final database: R21, ``make gds`` with the flow of a7581ad: spare cells
  for metal-only fixes, the root delay trimmed to the sign-off reading, and
  the repair on the routed wires keeping its setup target while it pads
  hold (``runs/r21_spares_trim.rst``). The commits from a7581ad to ef302cc
  change the CI step list and documents, none of which touches a stage of
  the layout.
* Sign-off: S19, ``signoff run signoff/eq_slice.toml -j 3 --record`` on
  R21, ``SIGNOFF PASS eq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, in 1 h 32 min 49 s. ``runs/signoff.csv`` holds S19.
* Own checks on R21: 26 of 27 pass (the list that ``make signoff`` runs), each figure as in the README's targets table. The one that fails is the listed miss,
  ``check-mux-netlist`` (353.51 / 349.45 ps at SS, 353.54 / 349.18 ps at FF).
  ``make clock-trim-selftest`` and ``make check-spares-selftest`` fail their
  bad inputs as they must.
* Hand-off views: ``make handoff`` on R21, 7 of 7 view checks passing, and
  ``make handoff-selftest``, 8 of 8 broken views failing as they must; the integration notes, with the
  insertion delay by both readings and why they differ, the skew and the
  distortion at the mux output and at the registers.
* CI: CI15, ``.ci/run`` on a clean clone of ab22cf5 with ``CI=true`` and an
  empty ``HOME``: 34 of 34 steps in 3,577 s (beside S19 and V3 on the same
  machine), its final DEF and database byte-identical to R21's. The commits
  after ab22cf5 change documents only.
* CI on the recorded release: CI16, ``.ci/run`` on a clean clone of d339fca
  (ef302cc with this record completed; documents only) with ``CI=true``, an
  empty ``HOME`` and no ``build/`` folder: 34 of 34 steps in 4,499 s, its
  final DEF (md5 45ba5e36...) and database (0e5a2451...) byte-identical to
  R21's.
* Clean-clone rebuild: V3, ``make signoff`` from a clean clone of ef302cc
  beside the working copy, with ``build/`` and ``HOME`` empty, 2 h 15 min
  32 s (``runs/v3_release.rst``). It rebuilt R21 byte for byte (final DEF
  md5 45ba5e36..., database 0e5a2451...); its sign-off command read
  ``SIGNOFF PASS eq_slice: 29 passed``, 125 of 126 figures equal to S19's
  (the RTL simulation's run time differs) and the record compare with
  ``runs/signoff.csv`` passed; own checks 26 of 27, the one failing being the
  listed miss, each figure equal to R21's. An earlier attempt, ended 78
  minutes into its sign-off command so that a stop could land in time, is
  not counted.
* Listed misses: ``check-mux-netlist`` (``signoff/pending``). Open: the
  distortion at the core registers at FF, 1.5 to 1.8 ps above R19's; the
  8,225 hold cells of the repair's 18 ps hold target; the cell count against
  the plan; and what the sign-off command leaves unjudged by its own notes
  (verification plan, section "What is closed and what is open").
