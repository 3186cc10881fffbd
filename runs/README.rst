Runs
====

One row for each run that decided something, and one for each release's
record. Figures are at the SS corner in ``func_50g`` unless the row says
otherwise. Placed timing is before the clock tree (ideal clocks) with scan
flops, clock gates, OCV derates and uncertainty in. Figures that rest on the
typical-only macro Liberty are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - PAR
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - R1
     - b2bbe5e
     - 8
     - synthesis
     - 291,780
     - -1149 (estimate)
     - -1.92e6
     - n/a
     - n/a
     - n/a
     - 45,986
     - `r1_first_synthesis <r1_first_synthesis.rst>`__
   * - R2
     - 4a072bd, PAR 4
     - 4
     - synthesis
     - 212,956
     - -869 (estimate)
     - -1.29e6
     - n/a
     - n/a
     - n/a
     - 34,532
     - `r1_first_synthesis <r1_first_synthesis.rst>`__
   * - R3
     - b2bbe5e
     - 8
     - placement
     - 355,941
     - -298.7
     - -7.38e5
     - -6.8
     - not routed
     - not routed
     - 53,024
     - `r3_first_placement <r3_first_placement.rst>`__
   * - R4
     - aebd2bd
     - 4
     - placement
     - 212,665 synthesized
     - -135.3
     - -1.91e5
     - -6.8
     - not routed
     - not routed
     - 39,690
     - `r4_par4_placement <r4_par4_placement.rst>`__
   * - R5
     - 1505c1f
     - 4
     - placement, setup repair
     - 212,665 synthesized
     - -44.1 (25G met)
     - -3.50e4
     - -6.7
     - not routed
     - not routed
     - 40,173
     - `r4_par4_placement <r4_par4_placement.rst>`__
   * - R6
     - b440408
     - 4
     - placement, setup repair
     - 174,855 synthesized
     - -99.6 (25G met)
     - -6.66e4
     - -6.8
     - not routed
     - not routed
     - 35,160
     - `r6_reworked_units <r6_reworked_units.rst>`__
   * - R7
     - d78069c
     - 4
     - placement, setup repair
     - 156,582 synthesized
     - -93.6 (25G met)
     - -1.22e5
     - -6.8
     - not routed
     - not routed
     - 31,907
     - `r6_reworked_units <r6_reworked_units.rst>`__
   * - R8
     - 6ae83fc
     - 4
     - routed, GDS
     - 155,878 synthesized
     - -33.8 placed; met after the tree (estimate)
     - -1.30e3 placed
     - -3.4 (global routes)
     - none
     - 0
     - 32,271
     - `r9_first_route <r9_first_route.rst>`__
   * - R9
     - 9e7a7c0
     - 4
     - routed, GDS, whole sign-off (S1)
     - 149,351 synthesized
     - -21.3 placed; sign-off setup met
     - -1.19e3 placed
     - sign-off hold met
     - none
     - 0
     - 31,466
     - `r9_first_route <r9_first_route.rst>`__
   * - R10
     - 175e07c
     - 4
     - placement, routed, GDS (CI)
     - 151,863 synthesized
     - -47.3 placed
     - -6.35e3 placed
     - met (flow)
     - none
     - 0
     - 31,516
     - `r10_reset_timing_freeze <r10_reset_timing_freeze.rst>`__
   * - R11
     - 922168c
     - 4
     - routed, GDS; S4, S5
     - 151,729 synthesized
     - -34.6 placed; sign-off +8.7
     - -642 placed
     - sign-off +7.3
     - none
     - 0
     - not recorded
     - `r10_reset_timing_freeze <r10_reset_timing_freeze.rst>`__
   * - R12
     - 059db50
     - 4
     - routed, GDS; S7
     - 149,265 synthesized
     - +10.0 placed; sign-off -70.4
     - 0 placed
     - sign-off +8.4
     - none
     - 0
     - 31,662
     - `r10_reset_timing_freeze <r10_reset_timing_freeze.rst>`__
   * - R13
     - 9f51ade
     - 4
     - routed, GDS; S8 (cut short)
     - 149,265 synthesized
     - +10.0 placed; sign-off +8.1
     - 0 placed
     - sign-off +6.9
     - none
     - 0
     - 31,662
     - `r10_reset_timing_freeze <r10_reset_timing_freeze.rst>`__
   * - R14
     - 859618d
     - 4
     - routed, GDS (CI)
     - 149,265 synthesized
     - +11.1 placed; sign-off -66.7
     - 0 placed
     - sign-off -1.5 (TT)
     - none
     - 0
     - 31,662
     - `r10_reset_timing_freeze <r10_reset_timing_freeze.rst>`__
   * - R15
     - b859c56
     - 4
     - routed, GDS; S10 to S13 (SIGNOFF PASS in S12)
     - 149,265 synthesized
     - +11.1 placed; sign-off +18.6 (S11, S12)
     - 0 placed
     - sign-off +4.9 (FF, S11, S12)
     - none
     - 0
     - 31,662
     - `r10_reset_timing_freeze <r10_reset_timing_freeze.rst>`__, `s11_whole_signoff <s11_whole_signoff.rst>`__
   * - E1
     - b859c56 (R15's routed database)
     - 4
     - repair on the routed wires, fill
     - 149,265 synthesized; 22 hold buffers added
     - +13.1 (stage's extraction)
     - 0
     - +5.8 to +10.2 (FF, stage's extraction)
     - none
     - 0 (41 nets routed again)
     - not recorded
     - `e1_eco_stage <e1_eco_stage.rst>`__
   * - R16
     - 9a458c1
     - 4
     - GDS with the repair stage; S14 (SIGNOFF FAIL: clock pin slew)
     - 147,791 synthesized
     - -30.0 placed; sign-off +18.3 (S14)
     - -281.1 placed; 0 routed
     - sign-off +12.1 (FF, S14)
     - none (0.4% of the die over 100% at placement)
     - 0
     - 31,474 (cells and macros, S14)
     - `r16_clock_root_delay <r16_clock_root_delay.rst>`__, `s14_s15_signoff <s14_s15_signoff.rst>`__
   * - R17
     - 919909d
     - 4
     - GDS with the repair stage; S15 (SIGNOFF PASS)
     - 147,791 synthesized
     - -30.0 placed; sign-off +19.2 (S15)
     - -281.1 placed; 0 routed
     - sign-off +12.5 (FF, S15)
     - none
     - 0
     - 31,474 (cells and macros, S15)
     - `s14_s15_signoff <s14_s15_signoff.rst>`__
   * - H1
     - 919909d (R17's views)
     - 4
     - the hand-off timing model of ``func_50g`` at SS against flat timing, one port (``make handoff-port-probe``)
     - 147,791 synthesized
     - n/a
     - n/a
     - ``scan_in[4]``: 40.65 flat, 43.84 in the model; the port driver 2.76 ps slower into the lumped pin
     - n/a
     - n/a
     - n/a
     - `h1_timing_model_probe <h1_timing_model_probe.rst>`__
   * - V1
     - 8859c21 (release 1.0)
     - 4
     - ``make signoff`` from a clean clone: layout, sign-off (SIGNOFF PASS, 29 passed), own checks (21 of 23: the two listed misses)
     - 147,791 synthesized
     - sign-off +19.2
     - 0 routed
     - sign-off +12.5 (FF)
     - none
     - 0
     - 31,474 (cells and macros)
     - `v1_release <v1_release.rst>`__
   * - Release 1.0
     - 8859c21
     - 4
     - release record: final database R17, sign-off S15 and V1, the two listed misses
     - 147,791 synthesized
     - sign-off +19.2 (S15)
     - 0 routed
     - sign-off +12.5 (FF, S15)
     - none
     - 0
     - 31,474 (cells and macros)
     - `release_1_0 <release_1_0.rst>`__
   * - R18
     - cee080f
     - 4
     - GDS with a buffer beside each scan input pin; S16 (SIGNOFF PASS)
     - 147,791 synthesized
     - -30.0 placed; sign-off +18.1 (S16)
     - -281.1 placed; 0 routed
     - sign-off +12.0 (FF, S16)
     - none
     - 0
     - 31,457 (cells and macros, S16)
     - `r18_s16_scan_input_buffers <r18_s16_scan_input_buffers.rst>`__
   * - R19a to R19g
     - 3c587b6's files, in steps (scratch checkout)
     - 4
     - trial layouts of the clock path's third design, each to the final database, read with ``make clock-stages``
     - 147,791 synthesized
     - repair stage +11.6 (R19g)
     - n/a
     - n/a
     - none
     - 0
     - n/a
     - `r19_clock_edges <r19_clock_edges.rst>`__
   * - R19
     - 3c587b6
     - 4
     - GDS with the third design of the clock path; S17 (SIGNOFF PASS, 28 passed); own checks 24 of 25 (the listed miss)
     - 147,791 synthesized
     - -30.0 placed; sign-off +16.1 (S17)
     - -281.1 placed; 0 routed
     - sign-off +12.7 (FF, S17)
     - none
     - 0
     - 31,683 (cells and macros, S17)
     - `r19_clock_edges <r19_clock_edges.rst>`__
   * - CI14
     - 5c0efbb
     - 4
     - ``.ci/run`` on a clean clone, ``CI=true``, empty ``HOME``: 30 of 30 steps in 2,218 s; final DEF byte-identical to R19
     - 147,791 synthesized
     - n/a
     - n/a
     - n/a
     - none
     - 0
     - n/a
     - `r19_clock_edges <r19_clock_edges.rst>`__
   * - V2
     - 7587076 (release 1.1)
     - 4
     - ``make signoff`` from a clean clone: layout (byte-identical to R19), sign-off (SIGNOFF PASS, 29 passed), own checks (24 of 25: the listed miss)
     - 147,791 synthesized
     - sign-off +16.1
     - 0 routed
     - sign-off +12.7 (FF)
     - none
     - 0
     - 31,683 (cells and macros)
     - `v2_release <v2_release.rst>`__
   * - Release 1.1
     - 7587076
     - 4
     - release record: final database R19, sign-off S17 and V2, the listed miss
     - 147,791 synthesized
     - sign-off +16.1 (S17)
     - 0 routed
     - sign-off +12.7 (FF, S17)
     - none
     - 0
     - 31,683 (cells and macros)
     - `release_1_1 <release_1_1.rst>`__
   * - R20a
     - f2e35f7 (trim aimed at clk_a)
     - 4
     - GDS with spare cells; sign-off clock checks alone: 379.99 / 379.76 / 386.12 ps
     - 147,791 synthesized
     - sign-off +18.9
     - 0 routed
     - sign-off +13.1 (FF)
     - none
     - 0
     - n/a
     - `r21_spares_trim <r21_spares_trim.rst>`__
   * - R20
     - f2e35f7
     - 4
     - GDS, trim aimed at the mean of the sources; of 20 own checks run, the equivalence check gave no answer (spares in mid-chain) and the listed miss failed
     - 147,791 synthesized
     - ECO +15.1
     - 0 routed
     - ECO +15.0 (FF)
     - none
     - 0
     - n/a
     - `r21_spares_trim <r21_spares_trim.rst>`__
   * - S18
     - f2e35f7
     - 4
     - ``signoff run -j 3 --record`` on R20, stopped after 37 minutes: ``equiv`` ERROR, 77 spare flops undecided; 16 checks passed before
     - 147,791 synthesized
     - n/a
     - n/a
     - n/a
     - none
     - 0
     - n/a
     - `r21_spares_trim <r21_spares_trim.rst>`__
   * - R21a
     - afa4963
     - 4
     - GDS with spares at the chain ends; both equivalence checks pass; sign-off slack alone: setup +16.5
     - 147,791 synthesized
     - sign-off +16.5
     - 0 routed
     - n/a
     - none
     - 0
     - n/a
     - `r21_spares_trim <r21_spares_trim.rst>`__
   * - R21b
     - 1f95cbb
     - 4
     - GDS, repair setup target 20 ps; sign-off slack alone
     - 147,791 synthesized
     - sign-off +22.0
     - 0 routed
     - sign-off +11.6 (FF)
     - none
     - 0
     - n/a
     - `r21_spares_trim <r21_spares_trim.rst>`__
   * - R21
     - a7581ad
     - 4
     - GDS, repair hold target 18 ps; own checks 26 of 27 (the listed miss); S19 SIGNOFF PASS, 28 passed
     - 147,791 synthesized; 177,598 standard cells
     - sign-off +22.0 (S19)
     - 0 routed
     - sign-off +14.7 (FF, S19)
     - none
     - 0
     - 32,417 (cells and macros, S19)
     - `r21_spares_trim <r21_spares_trim.rst>`__
   * - S19
     - a7581ad
     - 4
     - ``signoff run -j 3 --record`` on R21: SIGNOFF PASS, 28 passed
     - 147,791 synthesized
     - +22.0
     - 0 routed
     - +14.7 (FF)
     - none
     - 0
     - 32,417 (cells and macros, S19)
     - `r21_spares_trim <r21_spares_trim.rst>`__
   * - CI15
     - ab22cf5
     - 4
     - ``.ci/run`` on a clean clone, ``CI=true``, empty ``HOME``: 34 of 34 steps in 3,577 s; final DEF and database byte-identical to R21
     - 147,791 synthesized
     - n/a
     - n/a
     - n/a
     - none
     - 0
     - n/a
     - `release_1_2 <release_1_2.rst>`__
   * - V3
     - ef302cc (release 1.2)
     - 4
     - ``make signoff`` from a clean clone: layout (byte-identical to R21), sign-off (SIGNOFF PASS, 29 passed), own checks (26 of 27: the listed miss)
     - 147,791 synthesized
     - sign-off +22.0
     - 0 routed
     - sign-off +14.7 (FF)
     - none
     - 0
     - 32,417 (cells and macros)
     - `v3_release <v3_release.rst>`__
   * - CI16
     - d339fca
     - 4
     - ``.ci/run`` on a clean clone, ``CI=true``, empty ``HOME``, no ``build/`` folder: 34 of 34 steps in 4,499 s; final DEF and database byte-identical to R21
     - 147,791 synthesized
     - n/a
     - n/a
     - n/a
     - none
     - 0
     - n/a
     - `release_1_2 <release_1_2.rst>`__
   * - Release 1.2
     - ef302cc
     - 4
     - release record: final database R21, sign-off S19 and V3, CI15; the listed miss
     - 147,791 synthesized
     - sign-off +22.0 (S19)
     - 0 routed
     - sign-off +14.7 (FF, S19)
     - none
     - 0
     - 32,417 (cells and macros, S19)
     - `release_1_2 <release_1_2.rst>`__
   * - R22a
     - fa1b82e
     - 4
     - routed; clock trim stopped (mean 400.5 ps from ``clk_a`` against an aim of 378.9 ps)
     - repaired clock mux
     - n/a
     - n/a
     - n/a
     - none
     - not checked
     - n/a
     - `r22_clock_mux_repair <r22_clock_mux_repair.rst>`__
   * - R22b
     - d13fe0a
     - 4
     - GDS; its netlist cut core pulses at reset in the clock mux check; sign-off stopped after 22 minutes
     - repaired clock mux
     - +6.4 (repair stage)
     - 0
     - met (repair stage)
     - none
     - not checked
     - n/a
     - `r22_clock_mux_repair <r22_clock_mux_repair.rst>`__
   * - R22c
     - 1a5af95
     - 4
     - clock tree; stopped (tree latency 402.8 to 413.8 ps with the mux stage at the core's left edge)
     - hold chains of three stages
     - n/a
     - n/a
     - n/a
     - not routed
     - not routed
     - n/a
     - `r22_clock_mux_repair <r22_clock_mux_repair.rst>`__
   * - R22d
     - 215deae
     - 4
     - routed; repair stage stopped on an unconstrained path through a hold chain's clear arcs
     - mux stage at the middle of the registers
     - n/a
     - n/a
     - n/a
     - none
     - not checked
     - n/a
     - `r22_clock_mux_repair <r22_clock_mux_repair.rst>`__
   * - R22
     - 5f80bd4
     - 4
     - GDS; own checks 26 of 27 (the listed miss)
     - 147,311 synthesized
     - +3.2 (repair stage); +7.0 (S23)
     - 0 routed
     - +15.0 (FF, S23)
     - none
     - 0
     - 49,453.5 die
     - `r22_clock_mux_repair <r22_clock_mux_repair.rst>`__
   * - S20
     - 5f80bd4
     - 4
     - ``signoff run -j 3 --record`` on R22, stopped after 49 minutes: crossings failed on 6 crossings from the hold chains to the ANDs, which no entry named
     - 147,311 synthesized
     - n/a
     - n/a
     - n/a
     - none
     - 0
     - n/a
     - `r22_clock_mux_repair <r22_clock_mux_repair.rst>`__
   * - S21
     - d31e3eb
     - 4
     - ``signoff run -j 3 --record`` on R22: 23 checks passed, none failed, still running at the stop, no verdict
     - 147,311 synthesized
     - slack passed
     - 0 routed
     - slack passed
     - none
     - 0
     - 49,453.5 die
     - `r22_clock_mux_repair <r22_clock_mux_repair.rst>`__
   * - S22
     - 7f9b7ba
     - 4
     - ``signoff run -j 3 --record`` on R22, stopped after 75 minutes with 19 checks passed and none failed, since the bench changed
     - 147,311 synthesized
     - slack passed
     - 0 routed
     - slack passed
     - none
     - 0
     - 49,453.5 die
     - `r22_clock_mux_repair <r22_clock_mux_repair.rst>`__
   * - S23
     - 23ac9ab
     - 4
     - ``signoff run -j 3 --record`` on R22 with the bench's run ``clocks``: SIGNOFF PASS, 28 checks passed, 3 h 9 min
     - 147,311 synthesized
     - +7.0
     - 0 routed
     - +15.0 (FF)
     - none
     - 0
     - 49,453.5 die
     - `r22_clock_mux_repair <r22_clock_mux_repair.rst>`__
   * - CI17
     - 23ac9ab
     - 4
     - ``.ci/run`` on a clean clone, ``CI=true``, empty ``HOME``: 34 of 34 steps in 5,836 s; final DEF byte-identical to R22
     - 147,311 synthesized
     - n/a
     - n/a
     - n/a
     - none
     - 0
     - n/a
     - `r22_clock_mux_repair <r22_clock_mux_repair.rst>`__
   * - R23a
     - 383334a
     - 4
     - routing; the trim stopped: clk_a read 401 ps against an aim of 378 ps, the tree padded to 9 ps of skew
     - 147,680 synthesized
     - n/a
     - n/a
     - n/a
     - none
     - n/a
     - n/a
     - `r23_clock_mux_second_repair <r23_clock_mux_second_repair.rst>`__
   * - R23b
     - 383334a, skew limit 50 ps
     - 4
     - routing; mux output +0.45 / -0.20 ps (SS / FF), registers down to -4.04 ps at SS
     - 147,680 synthesized
     - n/a
     - n/a
     - n/a
     - none
     - n/a
     - n/a
     - `r23_clock_mux_second_repair <r23_clock_mux_second_repair.rst>`__
   * - R23c
     - 383334a, RVT gates, LVT NOR3, INVx6
     - 4
     - repair stage stopped on the timer's warning about the exception's clock gate pin
     - 147,680 synthesized
     - n/a
     - n/a
     - n/a
     - none
     - n/a
     - n/a
     - `r23_clock_mux_second_repair <r23_clock_mux_second_repair.rst>`__
   * - R23d
     - 383334a, exception to D and RESETN
     - 4
     - repair stage stopped on paths from the reset synchronizers through the flags
     - not recorded
     - n/a
     - n/a
     - n/a
     - none
     - n/a
     - n/a
     - `r23_clock_mux_second_repair <r23_clock_mux_second_repair.rst>`__
   * - R23e
     - a8cfda6
     - 4
     - GDS; mux output +0.10 / -0.40 ps
     - not recorded
     - +4.2 (repair stage)
     - 0.0
     - +15.2 (FF, repair stage)
     - none
     - 0
     - 49,453.5 die
     - `r23_clock_mux_second_repair <r23_clock_mux_second_repair.rst>`__
   * - S24
     - a8cfda6
     - 4
     - ``signoff run -j 3 --record`` on R23e, stopped after 10 checks passed and none failed, for the fix of f3df19b
     - not recorded
     - n/a
     - n/a
     - n/a
     - none
     - 0
     - n/a
     - `r23_clock_mux_second_repair <r23_clock_mux_second_repair.rst>`__
   * - S25
     - b266134
     - 4
     - ``signoff run -j 3 --record`` on a layout of f3df19b whose repair left the reset clear bound at -22.3 ps, stopped after 3 checks passed
     - 147,649 synthesized
     - -22.3 (repair stage)
     - -334.9
     - +18.0 (FF, repair stage)
     - none
     - 0
     - 49,453.5 die
     - `r23_clock_mux_second_repair <r23_clock_mux_second_repair.rst>`__
   * - R23
     - ffc69b7
     - 4
     - GDS; own checks 26 of 27 (the listed miss)
     - 147,649 synthesized
     - +10.1 (repair stage); +13.5 (S26)
     - 0.0 (repair stage)
     - +17.0 (FF, repair stage); +10.6 (FF, S26)
     - none
     - 0
     - 49,453.5 die
     - `r23_clock_mux_second_repair <r23_clock_mux_second_repair.rst>`__
   * - S26
     - ffc69b7
     - 4
     - ``signoff run -j 3 --record`` on R23: SIGNOFF PASS, 28 checks passed, 2 h 5 min
     - 147,649 synthesized
     - +13.5 (S26)
     - n/a
     - +10.6 (FF, S26)
     - none
     - 0
     - 49,453.5 die
     - `r23_clock_mux_second_repair <r23_clock_mux_second_repair.rst>`__
   * - CI31
     - 1cf46b0
     - 4
     - ``.ci/run`` on a clean clone, ``CI=true``, empty ``HOME``: 34 of 34 steps in 3,560 s; final DEF byte-identical to R23
     - 147,649 synthesized
     - n/a
     - n/a
     - n/a
     - none
     - 0
     - n/a
     - `r23_clock_mux_second_repair <r23_clock_mux_second_repair.rst>`__
   * - R24
     - 486bbae
     - 4
     - GDS; own checks 25 of 27 (the listed miss and the equivalence self-test)
     - 148,071 synthesized
     - +6.8 (repair stage); +10.5 (S27)
     - 0.0 (repair stage)
     - +18.0 (FF, repair stage); +13.6 (FF, S27)
     - none
     - 0
     - 49,453.5 die
     - `r24_late_select_sample <r24_late_select_sample.rst>`__
   * - S27
     - 486bbae
     - 4
     - ``signoff run -j 3 --record`` on R24: SIGNOFF FAIL, 27 checks passed, electrical failed (12 pins of one scan enable tree net over the slew limit at SS), 2 h 34 min
     - 148,071 synthesized
     - +10.5 (S27)
     - n/a
     - +13.6 (FF, S27)
     - none
     - 0
     - 49,453.5 die
     - `r24_late_select_sample <r24_late_select_sample.rst>`__
   * - CI32
     - 32ded76
     - 4
     - ``.ci/run`` on a clean clone, ``CI=true``, empty ``HOME``: 34 of 34 steps in 4,477 s; final DEF byte-identical to R24
     - 148,071 synthesized
     - n/a
     - n/a
     - n/a
     - none
     - 0
     - n/a
     - `r24_late_select_sample <r24_late_select_sample.rst>`__
   * - R25
     - a01d471
     - 4
     - GDS, R24 with the scan enable slew step; own checks 25 of 27 (as R24)
     - 148,071 synthesized
     - +6.8 (repair stage); +10.5 (S29)
     - 0.0 (repair stage)
     - +15.2 (FF, repair stage); +13.6 (FF, S29)
     - none
     - 0
     - 49,453.5 die
     - `r24_late_select_sample <r24_late_select_sample.rst>`__
   * - S28
     - a01d471
     - 4
     - ``signoff run -j 5 --record`` on R25: ended by the machine's memory limit after 39 min, with 17 checks passed (electrical and slack among them) and none failed; not a whole run
     - 148,071 synthesized
     - +10.5 (S28)
     - n/a
     - +13.6 (FF, S28)
     - none
     - 0
     - 49,453.5 die
     - `r24_late_select_sample <r24_late_select_sample.rst>`__
   * - CI33
     - a01d471
     - 4
     - ``.ci/run`` on a clean clone, ``CI=true``, empty ``HOME``: 34 of 34 steps in 4,883 s; final DEF byte-identical to R25
     - 148,071 synthesized
     - n/a
     - n/a
     - n/a
     - none
     - 0
     - n/a
     - `r24_late_select_sample <r24_late_select_sample.rst>`__
   * - S29
     - a01d471
     - 4
     - ``signoff run -j 3 --record`` on R25, alone on the machine: SIGNOFF PASS, 28 checks passed, 2 h 55 min
     - 148,071 synthesized
     - +10.5 (S29)
     - n/a
     - +13.6 (FF, S29)
     - none
     - 0
     - 49,453.5 die
     - `r24_late_select_sample <r24_late_select_sample.rst>`__
   * - CI34
     - 563f40f
     - 4
     - ``.ci/run`` on a clean clone, ``CI=true``, empty ``HOME``: 34 of 34 steps in 5,258 s; final DEF byte-identical to R25
     - 148,071 synthesized
     - n/a
     - n/a
     - n/a
     - none
     - 0
     - n/a
     - `r24_late_select_sample <r24_late_select_sample.rst>`__
