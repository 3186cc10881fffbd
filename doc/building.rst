Building and signing off
========================

The slice is built from the RTL of ``design.json`` to a merged GDS by make,
each stage writing into its own folder under ``build/``. The sign-off command
then judges the final layout, and the project's own checks and the hand-off
views run after it.

You need these tools:

* the installed tools for synthesis, the router, the simulator and the
  equivalence checker, named with their versions in the tools notes in
  ``tools/`` (section "Versions and steps")
* OpenROAD for the layout picture and the IR drop estimate
* KLayout's Python module for the GDS merge
* Verilator, and Python 3 with NumPy
* the sign-off command ``signoff``, which judges the design and without which
  nothing is signed off

``tools/`` holds everything that names the tools.

=========================== ==================================================
command                     what it does
=========================== ==================================================
``make ci``                 the test command: model tests, bench with mutants
                            and coverage, synthesis, placement, early
                            sign-off, the layout to GDS, the sign-off
                            command's layout and slack checks, the own checks,
                            the equivalence of the final netlist and the
                            hand-off views
``make bench``              the testbench, mutants and coverage through
                            ``signoff run --only
                            lock,design,bench,mutants,coverage``
``make synth``              synthesis into ``build/synth/``
``make place``              floorplan, scan swap and placement into
                            ``build/place/``, with reports and a picture
``make gds``                stitching, clock tree with its root delay, hold
                            repair, routing, the root delay trim, the repair
                            stage on the routed wires with its steps for the
                            reset clear bound and the scan enable tree's
                            slews (``build/eco/eco.rpt``), fill and the
                            merged GDS in ``build/final/``
``make handoff``            the hand-off views in ``build/handoff/``, each
                            read back and checked
``make handoff-port-probe`` one port's paths flat and through its timing
                            model (``PROBE_PORT``, ``PROBE_MODE``)
``make signoff``            the layout, the whole sign-off command, then
                            every own check and the hand-off views
``make early``              ``signoff run --early`` on the placed design
``make check-*``            one own check (floorplan, scan, clocks,
                            mux-enables, mux, mux-netlist, slvt, xcheck,
                            xcheck-netlist) or its self-test
``make clock-stages``       rise and fall delay of each clock stage from the
                            routed SDF at SS and FF, with the distortion at
                            the mux output and the registers
``make clock-whatif``       the clock distortion with cells of the clock path
                            swapped (``VARIANTS``, ``CORNERS``)
``make equiv``              equivalence of the final netlist with the RTL,
                            through the synthesis netlist
``make ir-estimate``        static IR drop of a routed layout, both rails
=========================== ==================================================

The model's own tests run with ``python3 model/test_model.py`` and
``python3 model/test_slice_model.py``; the unit tests are under
``tests/unit/``.

Other targets
-------------

=============================== ==============================================
command                         what it does
=============================== ==============================================
``make model-tests``            the two model test scripts above
``make handoff-selftest``       breaks each hand-off view once; each check
                                must fail
``make equiv-selftest``         the equivalence check on two netlists with one
                                gate changed; each must be found different
``make clock-stages-selftest``  the clock stage report on a moved delay and
                                on a register without its clock wire
``make check-eco-corners``      each mode's timing of the routed design at
                                each corner in a session of its own, against
                                the three-corner tables, within 2.0 ps
``make clock-liberty-edges``    the rise and fall lag of the kit's SLVT
                                buffers, read from their Liberty at SS and FF
``make clock_trim``             the root delay trim on the routed layout, the
                                stage between routing and the repair; it
                                first sets the flavours that
                                ``flow/clock_edge.txt`` lists for the cells
                                on ``clk_a``'s way to the mux output
``make clock-reading``          each source's mean clock arrival on the final
                                layout, read as the sign-off command reads it
``make clock-trim-selftest``    the trim aimed 40 ps over the target, which
                                must fail
``make check-spares``           the spare cell report on the final layout
``make check-spares-selftest``  three broken copies of the final layout, each
                                of which must fail the spare report
``make check-spares-fixture``   the spare report on the small layout of
                                ``tests/spares`` and eleven broken copies
=============================== ==============================================

``make ci`` is the test command. CI runs it on a clean clone. It runs every
step even after a failure and then prints the steps that failed. It leaves out
``check-mux-netlist``, the listed miss, whose self-tests it runs, and
``equiv-selftest``, and runs ``clock-trim-selftest`` and
``check-spares-fixture``, which ``make signoff`` leaves out. ``make signoff``
runs every own check after the sign-off
command, these two included, and exits with status 2 while the command or any
check fails.
