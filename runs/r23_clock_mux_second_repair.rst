R23: the second clock mux repair
================================

R23 is ``make gds`` with the flow of ffc69b7 (layout inputs; the later
commits change documents, run records, a check's script and a comment of
the mux RTL, with which a clean clone's ``make gds`` gives the same final
DEF), at eight threads, and S26 is ``signoff run signoff/eq_slice.toml -j 3
--record`` on it. Everything from
synthesis on is new, because the mux RTL and the mode constraints changed.

Faults and repairs
------------------

An owner raised its grant only once its synchronized target had held for
three cycles. A second change that reached it during that wait restarted the
count, so the grant could come at the owner's 9th to 11th edge after the
first change, and an owner that stopped after its 8 cycles, as the interface
allows, never granted. The grant, a pass-on, a withdrawal and owning again
now wait for two equal samples of the target, which is what the third target
that a change of both selects can show for one cycle needs.

A withdrawn grant stayed in the synchronizer of a source that had stopped
before it could take it. When that source started again it took the stale
grant and passed it to the owner, which was at the same time granting it the
clock, and each waited for the other. Grants and acknowledges now clear the
other domain's two-flop synchronizer (data tied high) as they fall, clock or
not, so a stopped source keeps no sample of a withdrawn grant. A peer that
stopped before it saw a grant fall still holds its acknowledge, so a grant
counts an acknowledge only after it has seen it low.

Seeds 17 to 96 of the clock mux check then found hangs in the random double
changes with every source running: 2 of 64 seeds on 383334a, and 6 of 96 on
R22's RTL, whose record ran seeds 1 to 10. A domain whose grant was
acknowledged took an incoming grant in the same cycle and passed it on to
the same peer, so its grant never fell. The peer, still holding its
acknowledge of the first grant, took the new one for that one, and the
grantor counted the old acknowledge as the answer. A withdrawal at the first
sample of a new target also took back a grant that an owner had already
acknowledged while a slow owner's target changed on every sample. A domain
now takes a grant only once its own grant has fallen, and the withdrawal
waits for two equal samples (f3df19b).

The mode constraints bound the new crossings: from each grant and
acknowledge flag, and from the reset synchronizer that clears them, to the
peer domain's ``D`` and ``RESETN`` pins, one ``clk_a`` period, with no hold
or removal check. The crossings entry of the flags became scheme ``other``.

Tests
-----

The clock mux check gained two directed items (verification plan, section
"The clock mux check"), and its item with the middle source stopped lost the
11-cycle exception. The slice bench's run ``clocks`` gained the interface's
cases of both faults, with read-backs matched in order. On the RTL:

=========================================== ====================== ======================
item                                        R22's RTL (3b8e341)    R23's RTL (f3df19b)
=========================================== ====================== ======================
double changes, middle source stopped       1,524 to 1,529 / 1,536 1,536 / 1,536
double changes, first source stopped        2,965 to 2,968 / 3,072 3,072 / 3,072
                                            (104 to 107 hung)
rate clock stopped, then selected again     474 to 489 / 540       540 / 540
                                            (24 to 28 hung)
seeds with a hang in the random changes     6 of 96                0 of 96
slice bench run ``clocks``                  fails, 36 errors       passes
=========================================== ====================== ======================

The RTL figures are for seeds 1 to 3 (R22) and 1 to 96 (R23), where seed 89
fails one reset acquisition of the item "sources fresh from reset": ``rst_n``
rises in the same time step as a ``clk_a`` edge, and the RTL run gives the
synchronizer no window for that, while the netlist runs give 300 ps.

Layout trials
-------------

Each trial changed what the one before it showed. The distortion figures
are fall less rise at the mux output and over the core registers, by the SDF
of the routed database before the trim, ``clk_a``, SS / FF.

====== ============================================== ===================================================
run    change                                         result
====== ============================================== ===================================================
R23a   383334a with an SLVT BUFx12f at each AND, an   the tree builder padded 77 buffers for 9 ps of skew,
       RVT gate and an LVT BUFx12 between INVx8 ends  mean arrival 301 ps before the root delay; the trim
                                                      read 401 ps from ``clk_a`` against an aim of 378 ps
                                                      and stopped
R23b   skew limit 50 ps, LVT gate, RVT BUFx12 string  3 padding buffers, 254 ps before the root delay; mux
                                                      +0.45 / -0.20 ps, registers -4.04 to +0.37 / +1.04 to
                                                      +3.26 ps; stopped after routing
R23c   RVT gate, LVT NOR3, INVx6 output, LVT BUFx12   mux -0.25 / -0.18 ps, registers -2.80 to +1.65 /
       string                                         +1.28 to +3.53 ps; the repair stage stopped on the
                                                      timer's warning about the exception's clock gate pin
R23d   exception to D and RESETN pins (new synthesis) mux -0.09 / -0.08 ps; the repair stage stopped on
                                                      paths from the reset synchronizers through the flags,
                                                      427 ps late against the unrelated clocks
R23e   the reset synchronizers start the exception    mux +0.10 / -0.40 ps, registers -2.97 to +2.85 /
                                                      +1.34 to +3.95 ps; S24 passed 10 checks before it was
                                                      stopped for the fix of f3df19b
R23    f3df19b, flow/clock_edge.txt, ffc69b7          mux -0.40 / -0.25 ps as built and -0.13 / -0.50 ps
                                                      with the list; the repair left the reset clear bound
                                                      at -22.3 ps, and the step of ffc69b7 took it to
                                                      +15.05 ps
====== ============================================== ===================================================

What-ifs on the routed databases (``flow/clock_whatif.tcl``, 243 to 1,512
variants at a time) swapped the buffer at the AND, the AND, the gate, the
NOR3, the output inverter and the string's cells through their flavours and
sizes. The figures came from the timer, and the best variants were checked on
the SDF with ``make clock-stages``' script, which moved them by up to
0.35 ps. The difference between the corners at the mux output stays 0.1 to
0.6 ps whatever the flavours, so a variant that centres SS leaves FF some
tenths of a ps off. Each new placement moves the mux output by up to 0.5 ps
with the same cells. For R23 the what-if on its routed database chose LVT
for the buffer at the AND, the AND, the gate and the output inverter and
SLVT for the NOR3; the SDF gave -0.14 / -0.52 ps at the mux output against
-0.40 / -0.25 ps as built. ``flow/clock_edge.txt`` lists those flavours, and
the trim stage applies them before it measures.

Clock figures
-------------

``make check-clocks``, ``make clock-stages`` and ``make check-mux-netlist``
on R23 against R22 and R21:

========================================= ========================== ========================== ==========================
figure                                    R21                        R22                        R23
========================================= ========================== ========================== ==========================
mean insertion at SS, own check           372.4 / 372.5 / 378.6 ps   375.6 / 381.7 / 380.5 ps   378.6 / 379.6 / 381.2 ps
skew at SS                                17.9 ps                    26.7 ps                    21.1 ps
fall less rise, mux output (SS / FF)      -0.19 / -0.16 ps           +1.55 / +0.03 ps           -0.13 / -0.50 ps
fall less rise, registers at SS           +0.36 to +4.34 ps          +4.43 to +8.18 ps          -2.59 to +2.08 ps
fall less rise, registers at FF           +2.56 to +5.41 ps          +2.52 to +5.09 ps          +1.98 to +4.38 ps
shortest phase, mux output (SS / FF)      353.51 / 353.54 ps         352.15 / 353.67 ps         353.57 / 353.20 ps
shortest phase, registers (SS / FF)       349.45 / 349.18 ps         346.10 / 349.22 ps         353.15 / 350.03 ps
========================================= ========================== ========================== ==========================

The means are for ``clk_a`` / ``clk_b`` / ``scan_clk``, the rest for
``clk_a``, and the shortest phases come from the mux check's three kept
registers. At SS both shortest phases are back above R21's. At FF the
registers are, and the mux output is 0.34 ps under R21's figure and 0.47 ps
under R22's: the difference between the corners at the mux output stayed
0.37 ps with the flavours that centre SS. The trim set the string's end
inverters to LVT beside its LVT buffer (``clock_trim: chose L L``) and read
``clk_a`` at 380.58 ps for a mean of 380 ps over the sources. The tree
builder at a skew limit of 50 ps padded 13 buffers.

Sign-off
--------

S26 is ``signoff run signoff/eq_slice.toml -j 3 --record`` on R23 at
ffc69b7, with the bench's eleven runs: ``SIGNOFF PASS``, 28 checks passed
(not applicable: frozen, antenna, rebuilt, levels, faults, record), in
2 h 5 min.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 1666 s
   PASS  slack        72 of 72 items passed, 2184 s
   PASS  gatesim      22 of 22 items passed, 3449 s
   PASS  mutants      2 of 2 items passed, 4772 s
           note: survivor 6 (all): rtl/eq_clk_owner.sv:218: u_clk_mux.g_source[2].u_owner.owned stuck at 0 in 'owned <= 1'b1;', in the logic of u_clk_mux.g_source[2].u_owner.owned
           note: survivor 18 (all): rtl/eq_cmul_booth.sv:19: u_binmul.lane[2].u_booth_im.bits[12] stuck at 1 in '~bits[2*k]', in the logic of u_binmul.lane[2].u_booth_im.two
   PASS  exceptions   3 of 3 items passed, 7510 s
   SIGNOFF PASS eq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================================= ============================ ============================
figure                                    S23 on R22                   S26 on R23
========================================= ============================ ============================
worst setup, SS                           +7.0 ps (MLSE)               +13.5 ps (reset clear bound)
worst hold, FF                            +15.0 ps                     +10.6 ps (``w_data[23]``)
reset clear bound, SS                     +18.3 ps                     +13.5 ps
mean insertion at SS                      377.5 / 382.8 / 382.0 ps     380.6 / 380.5 / 381.2 ps
port skew, clock pin slew (TT)            16.7 ps, 24.8 ps             12.0 ps, 24.0 ps
IR drop, VDD / VSS                        2.54% / 2.65%                2.54% / 2.65%
power at TT (clock, leakage)              392.5 mW (16.6, 4.58 mW)     391.9 mW (16.1, 4.57 mW)
exception lines / endpoints               33 / 6,519                   39 / 7,047
mutants caught, all / control             28 of 30 / 20 of 20          28 of 30 / 20 of 20
DRC windows, stock markers not judged     103 of 512, 57,739           103 of 512, 60,103
RTL compare points on random cycles       1,517 of 92,229              1,509 of 92,229
========================================= ============================ ============================

CI31, ``.ci/run`` on a clean clone of 1cf46b0 with ``CI=true`` and an empty
``HOME``, passed 34 of 34 steps in 3,560 s and rebuilt R23's final DEF byte
for byte (md5 9aba5c0d04d9a6df66aa0a3f380df0c2). The own checks of ``make
signoff`` on R23 pass 26 of 27, the failure being the listed miss
``check-mux-netlist`` (phase limit only); ``equiv-selftest``, which failed
on the layout of R23e, passes.

What is open
------------

* ``check-mux-netlist`` is a listed miss. At SS both phases are back above
  R21's; at FF the mux output (353.20 ps) is under R21's 353.54 ps and R22's
  353.67 ps.
* By reasoning, not shown by any run: a metastable first stage can move a
  withdrawal to the owner's ninth edge (``scan_clk`` owner, ``clk_a``
  middle, a second change within 1.5 ns after the owner's 4th or 5th edge);
  a withdrawal that crosses an acknowledge in flight leaves a second grant,
  which an owner absorbs; a grant cleared in the instant its taker samples
  it can leave that domain half taken.
* Seed 89 of the RTL mux check fails one reset acquisition, a limit of the
  RTL run, which has no synchronizer window.
* ``flow/clock_edge.txt`` was chosen by hand for R23's placement; another
  placement needs it chosen again.
* Hold at FF is +10.6 ps in S26, under the repair's 18 ps target.
