Runs
====

Each row is one run of the flow from a clean build folder at the named commit,
with 8 threads. Setup is at SS (0.63 V, 100 C) with 5% OCV, 10% on the SRAMs
and 25 ps of uncertainty, hold at FF with 8 ps. Before the clock tree the clocks
are ideal, so hold is an indication only. Overflow is the global router's
estimate on the placed design, in gcell edges over their capacity. Areas are
the placed design's cells and macros (``Design area``) and the core.

.. list-table::
   :header-rows: 1
   :widths: 8 10 16 9 9 9 14 8 17

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - r00
     - none (RTL and constraints a few minutes before 41ffd9a)
     - detailed placement
     - -93.6
     - -98,934
     - -8.6
     - 318 edges
     - not routed
     - not recorded
   * - r01
     - 8c81f76
     - detailed placement
     - +25.8
     - 0
     - -6.8
     - 603 edges, 0.6% of the die
     - not routed
     - 34,713 of 55,489

   * - r02
     - 8dc3666
     - detailed placement
     - +48.9
     - 0
     - -4.2
     - 684 edges, 0.8% of the die
     - not routed
     - 34,828 of 55,679

   * - r03
     - 4b9baa8
     - detailed placement
     - +33.3
     - 0
     - +0.5
     - 92 edges, 0.5% of the die
     - not routed
     - 34,925 of 55,637

   * - r04
     - 7f7ab5e
     - GDS, whole sign-off
     - +59.4
     - 0
     - -0.8
     - 9 edges at global route
     - 0 router, 548 deck
     - 35,203 of 55,637

   * - r05
     - 424b317
     - GDS, whole sign-off
     - +18.4
     - 0
     - +4.1
     - 10 edges at global route
     - 0 router, 548 deck
     - 35,176 of 55,637

   * - r06
     - 5515832 (grid trial on the floorplan of eacdbc3)
     - routed, IR and DRC checks only
     - not read
     - not read
     - not read
     - 9 edges (global route)
     - 0 router, 0 judged deck markers
     - not recorded
   * - r07
     - 7ed3ec5
     - routed, flow reports only
     - +28.6
     - 0
     - +8.0 (two corners in one session)
     - 0 edges (global route)
     - 0 router
     - 35,338 of 55,637
   * - r08
     - 4e75de7
     - GDS, sign-off's slack check
     - +61.9
     - 0
     - +5.7
     - 1 edge at global route
     - 0 router, deck not run
     - 35,381 of 55,637 (flow's figure)
   * - r09
     - 2455283
     - GDS, whole sign-off, SIGNOFF PASS
     - +51.5
     - 0
     - +7.6
     - 10 edges at global route
     - 0 router, 0 judged deck markers
     - 35,093 of 55,637
   * - r10
     - d042f8e
     - ECO round 1 at 833.3 ps, whole sign-off, SIGNOFF PASS
     - +23.6
     - 0
     - +7.6
     - as r09 (the round reroutes only its nets)
     - 0 router, 0 judged deck markers
     - 35,093 of 55,637
   * - r11
     - d89ec25
     - fresh clone, ``make signoff``: base, whole sign-off ``--release``, SIGNOFF PASS
     - +51.5
     - 0
     - +7.6
     - 10 edges at global route
     - 0 router, 0 judged deck markers
     - 35,093 of 55,637
   * - r12
     - d89ec25
     - same command: 1.2 GHz revision at 833.3 ps, ``--release``, SIGNOFF PASS
     - +23.6
     - 0
     - +7.6
     - as r11
     - 0 router, 0 judged deck markers
     - 35,093 of 55,637
   * - r13
     - a98a9b3
     - bench of release 1.1: base, whole sign-off ``--record``, SIGNOFF PASS
     - +51.5
     - 0
     - +7.6
     - as r11
     - 0 router, 0 judged deck markers
     - 35,093 of 55,637
   * - r14
     - a98a9b3
     - same bench: 1.2 GHz revision, ``--record``, SIGNOFF PASS
     - +23.6
     - 0
     - +7.6
     - as r11
     - 0 router, 0 judged deck markers
     - 35,093 of 55,637
   * - r15
     - 66526df
     - fresh clone, ``make signoff``: base, whole sign-off ``--release``, SIGNOFF PASS
     - +51.5
     - 0
     - +7.6
     - as r11
     - 0 router, 0 judged deck markers
     - 35,093 of 55,637
   * - r16
     - 66526df
     - same command: 1.2 GHz revision, ``--release``, SIGNOFF PASS
     - +23.6
     - 0
     - +7.6
     - as r11
     - 0 router, 0 judged deck markers
     - 35,093 of 55,637
   * - r17
     - 71d1288
     - bench of release 1.2: base, whole sign-off ``--record``, SIGNOFF PASS
     - +51.5
     - 0
     - +7.6
     - as r11
     - 0 router, 0 judged deck markers
     - 35,093 of 55,637
   * - r18
     - afa5e01
     - same bench: 1.2 GHz revision, ``--record``, SIGNOFF PASS
     - +23.6
     - 0
     - +7.6
     - as r11
     - 0 router, 0 judged deck markers
     - 35,093 of 55,637
   * - r19
     - afa5e01
     - release 1.2: base, ``make signoff`` from a fresh clone, ``--release``, SIGNOFF PASS
     - +51.5
     - 0
     - +7.6
     - as r11
     - 0 router, 0 judged deck markers
     - 35,093 of 55,637
   * - r20
     - afa5e01
     - release 1.2: 1.2 GHz revision, same command, SIGNOFF PASS
     - +23.6
     - 0
     - +7.6
     - as r11
     - 0 router, 0 judged deck markers
     - 35,093 of 55,637
   * - r21
     - 0cbaf4a
     - F1 patch of the released base (``make patch``), then round 1 on it;
       sign-off ``--only`` logic, layout and timing checks, all passing
     - +51.5
     - 0
     - +7.6
     - as r11
     - 0 router, 0 judged deck markers
     - 35,094 of 55,637
   * - r22
     - 235bfb4
     - release 1.3 bench: patched base, whole sign-off ``--record`` in a fresh
       clone built by ``make signoff``, SIGNOFF PASS
     - +51.5
     - 0
     - +7.6
     - as r11
     - 0 router, 0 judged deck markers
     - 35,094 of 55,637
   * - r23
     - 235bfb4
     - same build: 1.2 GHz revision (round 1 on the patched base),
       ``--record``, SIGNOFF PASS
     - +23.6
     - 0
     - +7.6
     - as r11
     - 0 router, 0 judged deck markers
     - 35,094 of 55,637
   * - r24
     - 66abafb
     - release 1.3: patched base, ``make signoff`` from a fresh clone,
       ``--release``, SIGNOFF PASS
     - +51.5
     - 0
     - +7.6
     - as r11
     - 0 router, 0 judged deck markers
     - 35,094 of 55,637
   * - r25
     - 66abafb
     - release 1.3: 1.2 GHz revision (round 1 on the patched base), same
       command, SIGNOFF PASS
     - +23.6
     - 0
     - +7.6
     - as r11
     - 0 router, 0 judged deck markers
     - 35,094 of 55,637
   * - r26
     - 1b17c89
     - release 1.4: base laid out from the fixed RTL, whole sign-off with
       ``--record``, SIGNOFF PASS
     - +69.3
     - 0
     - +6.9
     - 14 edges (global-route stage)
     - 0 router, 0 judged deck markers
     - 35,234 of 55,607
   * - r27
     - 50f80f6
     - release 1.4: 1.2 GHz revision (round 1 edits nothing, the base's
       database), same, SIGNOFF PASS
     - +33.1
     - 0
     - +6.9
     - as r26
     - 0 router, 0 judged deck markers
     - 35,234 of 55,607
   * - r28
     - 9a1d2aa
     - release 1.4: base, fresh clone, ``--release``, SIGNOFF PASS
     - +69.3
     - 0
     - +6.9
     - as r26
     - 0 router, 0 judged deck markers
     - 35,234 of 55,607
   * - r29
     - 9a1d2aa
     - release 1.4: 1.2 GHz revision, same clone, ``--release``, SIGNOFF
       PASS
     - +33.1
     - 0
     - +6.9
     - as r26
     - 0 router, 0 judged deck markers
     - 35,234 of 55,607
   * - r30
     - 395e366
     - release 1.5: base laid out from the fixed RTL with the core held at
       503.55 x 110.43 um, whole sign-off with ``--record``, SIGNOFF PASS
     - +40.7
     - 0
     - +4.6
     - 7 edges (global-route stage)
     - 0 router, 0 judged deck markers
     - 35,400 of 55,607
   * - r31
     - 395e366
     - release 1.5: 1.2 GHz revision (round 1 swaps 6 cells), same, SIGNOFF
       PASS
     - +22.1
     - 0
     - +4.6
     - as r30
     - 0 router, 0 judged deck markers
     - 35,400 of 55,607
   * - r32
     - 76d5be0
     - release 1.5: base, fresh clone, ``--release``, SIGNOFF PASS
     - +40.7
     - 0
     - +4.6
     - as r30
     - 0 router, 0 judged deck markers
     - 35,400 of 55,607
   * - r33
     - 76d5be0
     - release 1.5: 1.2 GHz revision, same clone, ``--release``, SIGNOFF
       PASS
     - +22.1
     - 0
     - +4.6
     - as r30
     - 0 router, 0 judged deck markers
     - 35,400 of 55,607

Records: ``r01_placement.rst``, ``r02_placement.rst``, ``r03_placement.rst``,
``r04_signoff.rst``, ``r05_signoff.rst``, ``r06_power_grid.rst``,
``r07_routing.rst``, ``r08_setup.rst``, ``r09_signoff.rst``, ``r10_signoff_1200.rst``, ``r11_release.rst`` (r11 and r12), ``r13_bench.rst`` (r13, r14 and the mutant draws), ``r15_release.rst`` (r15 and r16), ``r17_bench.rst`` (r17, r18 and the mutant draws of release 1.2), ``r19_release.rst`` (r19 and r20), ``r21_patch.rst``, ``r22_record.rst`` (r22 and r23), ``r24_release.rst`` (r24 and r25), ``r26_record.rst`` (r26 to r29), ``r30_record.rst`` (r30 to r33), ``r22_draws.rst`` (the mutant draws of release 1.3) and ``eco.rst``. From r04 on, WNS and hold are
sign-off's, with extracted parasitics, and the area is sign-off's cell area
plus the macros, except in r06 to r08, which ran single checks or none and
give the flow's figures where sign-off's are missing. r07 and r08 ran with 4
threads.
