Runs
====

Every run of the flow that decided something, newest last. Setup figures are at SS with the long-life
derates and 30 ps of uncertainty; hold is at FF. Area is standard-cell area without taps and fill. A dash
means that the stage did not produce the figure. Times are UTC from 2026-12-24 to 2026-12-29 (runs E and F and their trials start on the evening of 2026-12-25 and end after midnight; runs H and I are on the morning of 2026-12-26, trial ctsA and runs J to L from its late morning on; trial topS and run S start on the evening of 2026-12-26 and end on 2026-12-27).

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 23:41 synthesis, ``PAGES`` = 16
     - slice
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 3,993
     - :doc:`synth_counts`
   * - 00:31 synthesis, ``PAGES`` = 8
     - slice
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 3,353
     - :doc:`synth_counts`
   * - 00:03 placement, ``PAGES`` = 16
     - slice
     - placement
     - -19.2 (-103.1 after trial global route)
     - -1,727
     - \-
     - 0
     - \-
     - 5,150
     - :doc:`placement`
   * - 00:27 placement, ``PAGES`` = 16, scan_en relaxed
     - slice
     - placement
     - +1.3 (-35.8)
     - 0
     - \-
     - 0
     - \-
     - 5,260
     - :doc:`placement`
   * - 03:01 placement, ``PAGES`` = 8
     - slice
     - placement
     - +1.4 (-41.7)
     - 0
     - \-
     - 0
     - \-
     - 4,308
     - :doc:`placement`
   * - 00:32 placement, first top
     - top
     - placement
     - -1,476
     - -8,835
     - \-
     - 0
     - \-
     - 2,874
     - :doc:`placement`
   * - 03:13 placement
     - top
     - placement
     - +18.0 (+5.7)
     - 0
     - \-
     - 0
     - \-
     - top's own cells, see record
     - :doc:`placement`
   * - 03:39 placement on the new machine
     - slice
     - placement
     - +1.4 (-41.7)
     - 0
     - \-
     - 0
     - \-
     - 4,308
     - :doc:`placement`
   * - 06:16 placement
     - top
     - placement
     - +19.8 (+4.2)
     - 0
     - \-
     - 0
     - \-
     - 3,127
     - :doc:`placement`
   * - 05:25 clock tree
     - slice
     - clock tree
     - -0.5
     - -0.6
     - +3.7
     - \-
     - \-
     - 4,645
     - :doc:`route`
   * - 06:03 global route
     - slice
     - global route
     - -6.5
     - -99.9
     - +3.2
     - 0
     - \-
     - 4,683
     - :doc:`route`
   * - 06:29 detailed route
     - slice
     - GDS
     - -7.0 (sign-off -6.95)
     - -42.7
     - +2.3
     - 0
     - 0
     - 4,683
     - :doc:`route`
   * - 07:07 clock tree
     - top
     - clock tree
     - +12.9
     - 0
     - +2.8
     - \-
     - \-
     - \-
     - :doc:`route`
   * - 07:15 global route
     - top
     - global route
     - -1.9
     - -1.9
     - +0.4
     - 0
     - \-
     - \-
     - :doc:`route`
   * - 07:49 detailed route
     - top
     - GDS
     - -7.0
     - -11.9
     - +3.4
     - 0
     - 2
     - 3,417
     - :doc:`route`
   * - 09:10 placement with the SRAM straps, clean clone of 5f5b940
     - slice
     - placement
     - -2.5 (-45.5)
     - -2.5
     - \-
     - 0
     - \-
     - 4,316
     - :doc:`route`
   * - 10:07 rebuild of cd7b185, detailed route
     - slice
     - GDS
     - -17.9 (sign-off -17.9)
     - -211.4
     - +2.2
     - 0
     - 0
     - 4,674
     - :doc:`route`
   * - 11:51 run A (``make signoff``, clean clone of c1fef00), detailed route
     - slice
     - GDS
     - -17.9 (sign-off -17.9)
     - -211.4
     - +2.2
     - 0
     - 0
     - 4,674
     - :doc:`route`
   * - 12:42 run A, detailed route
     - top
     - GDS
     - -1.6 (sign-off -1.6)
     - -1.6
     - +0.3
     - 0
     - 2
     - 3,420
     - :doc:`route`
   * - 12:16 run B (clean clone of 25913ce), placement
     - top
     - placement
     - -337.7 (-339.3)
     - -5,544.1
     - \-
     - 0
     - \-
     - 3,738
     - :doc:`route`
   * - 13:10 run B, detailed route
     - slice
     - GDS
     - -10.1 (sign-off -10.1)
     - -86.3
     - +5.8
     - 0
     - 0
     - 4,647
     - :doc:`route`
   * - 13:18 sizing ECO on run B's slice route
     - slice
     - ECO route
     - +1.4
     - 0.0
     - +6.1
     - 0
     - 0
     - 4,647
     - :doc:`route`
   * - 13:39 walker region trial, 0e29fd3's floorplan with a walker region
     - top
     - placement
     - -235.2 (-229.0)
     - -43,466.2
     - \-
     - 0
     - \-
     - \-
     - :doc:`route`
   * - 13:55 run B at 0e29fd3, placement
     - top
     - placement
     - +32.4 (+15.4)
     - 0.0
     - \-
     - 0
     - \-
     - \-
     - :doc:`route`
   * - 15:10 run B, detailed route
     - top
     - GDS
     - -8.0 (sign-off -6.2)
     - -31.8
     - +2.9
     - 0
     - 2
     - 3,432
     - :doc:`route`
   * - 20:03 trial s2 (905d4ae), sign-off; equiv, rtl and gatesim failed on the first reorder's fault
     - slice
     - GDS
     - +0.3 (sign-off +0.27)
     - 0.0
     - +5.5
     - 0
     - 0
     - 4,543
     - :doc:`route`
   * - 20:47 trial top5 (e798d76's placement), global route
     - top
     - global route
     - +12.3
     - 0.0
     - +8.0
     - 0
     - \-
     - 3,465
     - :doc:`route`
   * - 21:14 run C (clean clone of e4dea6f), final database; sign-off OPEN on slack and slew
     - slice
     - GDS
     - -0.6 (sign-off -0.57)
     - -0.6
     - +5.2
     - 0
     - 0
     - 4,543
     - :doc:`route`
   * - 21:29 trial top5, detailed route
     - top
     - detailed route
     - -3.9
     - -3.9
     - -0.7
     - 0
     - 0
     - 3,465
     - :doc:`route`
   * - 21:42 run C, top global route, stopped at the floor (walker split over two boxes)
     - top
     - global route
     - -44.4
     - \-
     - +7.9
     - \-
     - \-
     - \-
     - :doc:`route`
   * - 22:05 trial top5 after its ECO, final database
     - top
     - GDS
     - +11.7
     - 0.0
     - -1.2
     - 0
     - 0
     - \-
     - :doc:`route`
   * - 23:14 run E (9222026), slice global route, stopped at the floor
     - slice
     - global route
     - -38.2
     - -5,047.3
     - +6.5
     - 0
     - \-
     - 4,562
     - :doc:`route`
   * - 23:48 trial sliceT3 on run E's placement
     - slice
     - global route
     - -3.4
     - -10.1
     - +7.0
     - 0
     - \-
     - \-
     - :doc:`route`
   * - 00:43 run F (00cf384), slice after one ECO round
     - slice
     - GDS
     - -7.9
     - -18.9
     - +5.0
     - 0
     - 0
     - 4,566
     - :doc:`route`
   * - 01:14 trial F2, run F's slice after a second ECO round
     - slice
     - GDS
     - +4.6
     - 0.0
     - +5.0
     - 0
     - 0
     - \-
     - :doc:`route`
   * - 01:18 run F, top global route, stopped at the floor
     - top
     - global route
     - -4.5
     - -4.5
     - -52.4
     - 0
     - \-
     - 3,529
     - :doc:`route`
   * - 01:50 trial topG (run F's top placement, no second CTS slew pass), stopped at the floor
     - top
     - global route
     - +15.1
     - 0.0
     - -20.5
     - 0
     - \-
     - \-
     - :doc:`route`
   * - 03:18 trial topG, first ECO round, final database
     - top
     - GDS
     - +9.9
     - 0.0
     - -11.1
     - 0
     - 0
     - 3,516
     - :doc:`route`
   * - 04:00 trial topG2, second ECO round
     - top
     - detailed route
     - +16.1
     - 0.0
     - -33.1
     - 0
     - 0
     - \-
     - :doc:`route`
   * - 05:35 trial ecoT, F2's slice, a third ECO round (split only) under the new reset budget
     - slice
     - GDS
     - -9.5
     - -35.3
     - +5.0
     - 0
     - 0
     - 4,569
     - :doc:`route`
   * - 05:59 trial ecoU, topG's second ECO round with the new slew steps
     - top
     - GDS
     - +14.4
     - 0.0
     - +4.6
     - 0
     - 0
     - 3,517
     - :doc:`route`
   * - 06:29 run H (46a9cf8), slice after two ECO rounds
     - slice
     - GDS
     - +4.9
     - 0.0
     - +4.9
     - 0
     - 0
     - 4,573
     - :doc:`route`
   * - 06:56 trial ecoU, third round
     - top
     - GDS
     - +15.0
     - 0.0
     - +4.8
     - 0
     - 0
     - \-
     - :doc:`route`
   * - 07:17 run I (78ab089, resumed from run H's build), slice after two ECO rounds
     - slice
     - GDS
     - +5.0
     - 0.0
     - +4.8
     - 0
     - 0
     - 4,573
     - :doc:`route`
   * - 08:22 trial ecoU, fourth round, delay cells moved beside their load
     - top
     - GDS
     - +15.2
     - 0.0
     - +4.8
     - 0
     - 0
     - \-
     - :doc:`route`
   * - 08:46 run I, top after two ECO rounds
     - top
     - GDS
     - +15.5
     - 0.0
     - +4.7
     - 0
     - 0
     - 3,513
     - :doc:`route`
   * - 11:05 trial ctsA (de6c15c scripts on run I's placement), clock tree only
     - slice
     - clock tree
     - -6.1
     - -46.2
     - -7.0
     - \-
     - \-
     - 4,536
     - :doc:`route`
   * - 12:30 run K (de6c15c, empty build folder), slice after two ECO rounds
     - slice
     - GDS
     - -15.9
     - -49.2
     - +5.0
     - 0
     - \-
     - 4,578
     - :doc:`route`
   * - 14:10 run M (73d09d5, resumed from run K's build), slice after two ECO rounds
     - slice
     - GDS
     - +6.3
     - 0.0
     - +5.0
     - 0
     - 0
     - 4,578
     - :doc:`route`
   * - 14:26 run M, top at global route (stopped at the -20 ps gate)
     - top
     - global route
     - -21.0
     - -21.0
     - +8.1
     - 0
     - \-
     - 3,522
     - :doc:`route`
   * - 15:22 run N (run M's slice on d86fee9), slice after three ECO rounds
     - slice
     - GDS
     - +6.6
     - 0.0
     - +5.0
     - 0
     - 0
     - 4,579
     - :doc:`route`
   * - 16:05 run O (run N's slice on 4f8b9fc, repairs aimed at 75 ps), slice after three ECO rounds, stopped
     - slice
     - ECO
     - +5.8
     - 0.0
     - +5.1
     - 0
     - \-
     - 4,582
     - :doc:`route`
   * - 16:33 trial topP2 (run M's top tree, the top's last sizing pass at global route), stopped in detailed routing
     - top
     - global route
     - +15.4
     - 0.0
     - +8.1
     - 0
     - \-
     - 3,522
     - :doc:`route`
   * - 16:48 trial 4 (run N's slice, a fourth ECO round)
     - slice
     - ECO
     - +6.6
     - 0.0
     - +5.0
     - 0
     - 0
     - 4,579
     - :doc:`route`
   * - 18:31 run Q (``make signoff`` on a0c7b8f from an empty build folder, 16:50 UTC), slice after four ECO rounds
     - slice
     - GDS
     - +5.9
     - 0.0
     - +5.0
     - 0
     - 0
     - 4,578
     - :doc:`route`
   * - 18:48 run Q, top at global route
     - top
     - global route
     - +15.4
     - 0.0
     - +8.1
     - 0
     - \-
     - 3,522
     - :doc:`route`
   * - 21:04 run Q, top after four ECO rounds (release run: 29 checks passed, drc open on two rows)
     - top
     - GDS
     - +15.6
     - 0.0
     - +3.5
     - 0
     - 1,400
     - 3,526
     - :doc:`route`
   * - 21:59 trial topR (run Q's top placement on e941769: tree buffers without a load removed)
     - top
     - global route
     - +15.1
     - 0.0
     - +2.0
     - 0
     - \-
     - \-
     - :doc:`route`
   * - 23:33 trial topR, second ECO round (stopped there)
     - top
     - ECO
     - -7.6
     - -7.6
     - +3.8
     - 0
     - 0
     - \-
     - :doc:`route`
   * - 00:33 trial topS (trial topR's first ECO round, second round with HB1xp67 and a 5 ps setup margin for hold)
     - top
     - ECO
     - +16.0
     - 0.0
     - +3.8
     - 0
     - 0
     - \-
     - :doc:`route`
   * - 01:18 trial topS, third ECO round
     - top
     - ECO
     - +15.4
     - 0.0
     - +4.5
     - 0
     - 0
     - \-
     - :doc:`route`
   * - 01:41 run S (``make signoff`` on 8477436 from an empty build folder, 23:50 UTC on 2026-12-26), slice after four ECO rounds
     - slice
     - GDS
     - +6.1
     - 0.0
     - +5.0
     - 0
     - 0
     - 4,577
     - :doc:`route`
   * - 02:05 trial topV (run Q's routed top, V1.S.2 clock gate mirrored; drc alone: the marker stays)
     - top
     - GDS
     - +15.7
     - 0.0
     - +3.9
     - 0
     - 1,400
     - \-
     - :doc:`route`
   * - 03:15 trial topY (run Q's slice tree, global route without pin access)
     - slice
     - detailed route
     - -16.6
     - -117.9
     - +5.2
     - 0
     - 0
     - \-
     - :doc:`route`
   * - 01:59 run S, top at global route (tree buffers without a load removed)
     - top
     - global route
     - +15.1
     - 0.0
     - +2.4
     - 0
     - \-
     - \-
     - :doc:`route`
   * - 03:30 run S, top after its first ECO round
     - top
     - ECO
     - +14.1
     - 0.0
     - -2.1
     - 0
     - 0
     - \-
     - :doc:`route`
   * - 04:46 run S, top after its second ECO round
     - top
     - ECO
     - +9.9
     - 0.0
     - +4.4
     - 0
     - 0
     - \-
     - :doc:`route`
   * - 05:43 run S, top after its third ECO round
     - top
     - ECO
     - +10.6
     - 0.0
     - +4.7
     - 0
     - 0
     - \-
     - :doc:`route`
   * - 06:21 run S, top after its fourth ECO round (final)
     - top
     - ECO
     - +14.2
     - 0.0
     - +3.8
     - 0
     - 0
     - \-
     - :doc:`route`
   * - 07:45 trial topA, top tree: gate clusters moved again within 60 um
     - top
     - clock tree
     - -2.0
     - -2.0
     - +7.7
     - \-
     - \-
     - \-
     - :doc:`route`
   * - 08:01 trial topA, gate clusters scored with their buffered wire
     - top
     - clock tree
     - +17.2
     - 0.0
     - +7.7
     - \-
     - \-
     - \-
     - :doc:`route`
   * - 08:29 trial topA, early leaf groups delayed
     - top
     - clock tree
     - +11.1
     - 0.0
     - +6.0
     - \-
     - \-
     - \-
     - :doc:`route`
   * - 08:47 trial topA, repairs in a second session (315dd82)
     - top
     - clock tree
     - +18.6
     - 0.0
     - +5.0
     - \-
     - \-
     - \-
     - :doc:`route`
   * - 10:48 run T, slice final (make signoff on 315dd82)
     - slice
     - final
     - +6.1
     - 0.0
     - +5.0
     - 0
     - 0
     - \-
     - :doc:`route`
   * - 11:47 run T, top after detailed route
     - top
     - detailed route
     - -2.9
     - -2.9
     - +5.7
     - 0
     - 0
     - \-
     - :doc:`route`
   * - 12:12 run T, top after its first ECO round
     - top
     - ECO
     - +6.2
     - 0.0
     - +5.4
     - 0
     - 0
     - \-
     - :doc:`route`
   * - 12:38 run T, top after its second ECO round
     - top
     - ECO
     - +18.2
     - 0.0
     - +5.4
     - 0
     - 0
     - \-
     - :doc:`route`
   * - 13:04 run T, top after its third ECO round
     - top
     - ECO
     - +17.5
     - 0.0
     - +5.5
     - 0
     - 0
     - \-
     - :doc:`route`
   * - 13:28 run T, top final after its fourth ECO round
     - top
     - final
     - +19.2
     - 0.0
     - +4.0
     - 0
     - 0
     - \-
     - :doc:`route`
   * - 18:04 run W, slice final (two idle ECO rounds skipped)
     - slice
     - final
     - +5.0
     - 0.0
     - +5.0
     - 0
     - 0
     - \-
     - :doc:`route`
   * - 18:11 run W, top clock tree
     - top
     - CTS
     - +15.2
     - 0.0
     - +5.1
     - \-
     - \-
     - \-
     - :doc:`route`
   * - 18:38 run W, top after detailed route
     - top
     - route
     - -2.4
     - -3.4
     - -2.4
     - 0
     - \-
     - \-
     - :doc:`route`
   * - 18:53 run W, top after its first ECO round
     - top
     - ECO
     - +5.8
     - 0.0
     - +4.5
     - 0
     - 0
     - \-
     - :doc:`route`
   * - 19:10 run W, top final (two idle ECO rounds skipped)
     - top
     - final
     - +16.7
     - 0.0
     - +4.1
     - 0
     - 0
     - \-
     - :doc:`route`
   * - 00:45 trial topC2 (13ba536 on run W's top placement), top final
     - top
     - final
     - +15.6
     - 0.0
     - +4.5
     - 0
     - 0
     - \-
     - :doc:`route`
   * - 00:18 run Y, slice final
     - slice
     - final
     - +7.6
     - 0.0
     - +5.0
     - 0
     - 0
     - \-
     - :doc:`route`
   * - 00:26 run Y, top clock tree
     - top
     - CTS
     - +7.1
     - 0.0
     - +3.0
     - \-
     - \-
     - \-
     - :doc:`route`
   * - 00:55 run Y, top after detailed route
     - top
     - route
     - -4.5
     - -8.9
     - -2.3
     - 0
     - \-
     - \-
     - :doc:`route`
   * - 01:25 run Y, top after its first ECO round
     - top
     - ECO
     - -13.3
     - -30.7
     - +5.4
     - 0
     - 0
     - \-
     - :doc:`route`
   * - 01:57 run Y, top final (last ECO round idle)
     - top
     - final
     - +15.4
     - 0.0
     - +5.4
     - 0
     - 0
     - \-
     - :doc:`route`
   * - 04:17 trial topZ1 (setup-graded slice view), top after detailed route
     - top
     - route
     - -6.6
     - -6.6
     - -7.3
     - 0
     - \-
     - \-
     - :doc:`route`
   * - 05:20 trial topZ1, top final
     - top
     - final
     - +15.2
     - 0.0
     - +4.3
     - 0
     - 0
     - \-
     - :doc:`route`
   * - 04:30 trial topZ2 (blocks' clock branch 8 um off the slices), top global route
     - top
     - global route (stopped, FLW-0141)
     - +15.0
     - 0.0
     - -2.4
     - 0
     - \-
     - \-
     - :doc:`route`
   * - 05:20 run AA (9f61c4f), slice final
     - slice
     - final
     - +6.2
     - 0.0
     - +5.0
     - 0
     - 0
     - 4577
     - :doc:`route`
   * - 05:35 run AA, top after global route
     - top
     - global route
     - +15.0
     - 0.0
     - +3.2
     - 0
     - \-
     - 3551
     - :doc:`route`
   * - 05:54 run AA, top after detailed route
     - top
     - route
     - +0.2
     - 0.0
     - -4.4
     - 0
     - 0
     - 3551
     - :doc:`route`
   * - 07:09 run AA, top final
     - top
     - final
     - +15.3
     - 0.0
     - +5.4
     - 0
     - 0
     - 3565
     - :doc:`route`
   * - 2026-12-28 19:02 run AB, slice global route (-70 ps early budgets; stopped, FLW-0141)
     - slice
     - global route
     - -1.4
     - -1.4
     - -27.4
     - 0
     - \-
     - \-
     - :doc:`route`
   * - 2026-12-28 19:47 trials T3 and T4, slice global route (budgets of 05750c8, and 0/-20/-50 ps)
     - slice
     - global route
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - :doc:`route`
   * - 2026-12-28 20:50 cab52b4's slice rebuilt (4 threads), final; slack under 05750c8's budgets
     - slice
     - final
     - +7.5
     - 0.0
     - -48.0
     - 0
     - 0
     - \-
     - :doc:`route`
   * - 2026-12-28 20:11 run AC, slice global route
     - slice
     - global route
     - +0.2
     - 0.0
     - +8.1
     - 0
     - \-
     - \-
     - :doc:`route`
   * - 2026-12-28 21:15 run AC, slice final (sign-off)
     - slice
     - final
     - +5.5
     - 0.0
     - +4.3
     - 0
     - 0
     - 4595
     - :doc:`route`
   * - 2026-12-28 21:28 run AC, top global route
     - top
     - global route
     - -5.8
     - -5.8
     - +7.2
     - 0
     - \-
     - \-
     - :doc:`route`
   * - 2026-12-28 23:21 run AC, top final
     - top
     - final
     - +11.2
     - 0.0
     - +4.2
     - 0
     - 0
     - \-
     - :doc:`route`
   * - 2026-12-29 01:08 run AD, slice global route (-20 ps on ``rq_``)
     - slice
     - global route
     - -0.0
     - -0.0
     - +8.1
     - 0
     - \-
     - \-
     - :doc:`route`
   * - 2026-12-29 02:08 run AD, slice after four ECO rounds (two slew misses left on one net)
     - slice
     - ECO
     - +5.4
     - 0.0
     - +5.1
     - 0
     - 0
     - \-
     - :doc:`route`
   * - 2026-12-29 02:44 run AE, slice final (threshold voltage swap, sign-off)
     - slice
     - final
     - +5.7
     - 0.0
     - +5.1
     - 0
     - 0
     - 4597
     - :doc:`route`
   * - 2026-12-29 03:05 run AE, top global route
     - top
     - global route
     - -12.4
     - -42.9
     - +5.5
     - 0
     - \-
     - \-
     - :doc:`route`
   * - 2026-12-29 04:53 run AE, top final
     - top
     - final
     - +0.6
     - 0.0
     - +5.8
     - 0
     - 0
     - \-
     - :doc:`route`
