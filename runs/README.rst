Runs
====

One row per run that decided something. Figures are at the slow corner (SS, 0.63 V, 100 C) unless
a column says otherwise; WNS and TNS are setup slack, hold is the worst hold slack at the fast corner.
Each run has its record beside this file.

``signoff.csv`` holds the main figures of each level's last whole sign-off run. It is written by the
sign-off command itself, with ``make signoff SIGNOFF_FLAGS=--record``, and the record check of every
later run holds that run's figures to it within 2%. The pictures in ``images/`` are written by
``make pictures`` (``flow/nlm_top/picture.tcl``) from the final DEFs.

.. list-table::
   :header-rows: 1

   * - record
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - `Tile size and the window-column count <tile_window_columns.rst>`_, W = 7
     - tile
     - 18c550b
     - detailed placement
     - -7.1
     - -9.7
     - -8.8 (SS, before the tree)
     - not run
     - not run
     - 20,449
     - 3,090
   * - `Tile size and the window-column count <tile_window_columns.rst>`_, W = 9
     - tile
     - 18c550b (W = 9 in a scratch copy)
     - detailed placement
     - -42.1
     - -240
     - -7.6 (SS, before the tree)
     - not run
     - not run
     - 26,471
     - 3,870
   * - `Tile timing at nine window columns <tile_synthesis_margin.rst>`_, synthesis derate 1.10
     - tile
     - 1b9337e
     - routed
     - +18.1
     - 0
     - +23.9
     - 8
     - 0
     - 26,438
     - 4,009
   * - `First sign-off of the tile <tile_signoff.rst>`_, final layout
     - tile
     - 0d5201f
     - routed, views
     - +24.6
     - 0
     - +26.8
     - 10
     - 0
     - 27,049
     - 4,044
   * - `First sign-off of the tile <tile_signoff.rst>`_, sign-off
     - tile
     - 0d5201f
     - SIGNOFF PASS
     - +33.8
     - 0
     - +6.1 (FF)
     - 10
     - 0
     - 27,050
     - 4,014
   * - `Height of the top's feeder spine <top_spine_height.rst>`_
     - top
     - 0d01a99
     - detailed placement
     - -60.1
     - -192.7
     - -3.9 (SS, before the tree)
     - not run
     - not run
     - 51,060
     - not read
   * - `Crowding of the top's spine at W = 9 <top_congestion.rst>`_, stock repair
     - top
     - 0d01a99 + row-control edits
     - global route
     - +10.4
     - 0
     - +10.0
     - 3,083
     - not run
     - 78,736
     - 11,142
   * - `Crowding of the top's spine at W = 9 <top_congestion.rst>`_, spine 80 um, crosstalk repair off
     - top
     - 0d01a99 + row-control edits
     - global route
     - +40.4
     - 0
     - +10.0
     - 311
     - not run
     - 45,341
     - 8,336
   * - `First routed top and its first sign-off <top_first_route.rst>`_, route 1
     - top
     - 0d01a99 + row-control edits
     - routed, GDS; sign-off cut in drc
     - +39.7
     - 0
     - +10.4
     - 180
     - 0 router; deck unfinished
     - 47,614
     - 8,414
   * - `First routed top and its first sign-off <top_first_route.rst>`_, route 3
     - top
     - cffe7d6 + row-control edits
     - routed, GDS
     - +30.9
     - 0
     - +10.3
     - 94
     - 0 router; deck not run
     - 45,702
     - 8,293
   * - `First full pass of both levels <full_pass.rst>`_, pin stubs, sign-off drc alone
     - top
     - 73c052a
     - routed, GDS; drc passed
     - +30.9
     - 0
     - +10.3
     - 107
     - 0 router; 0 deck
     - not read
     - 8,293
   * - `First full pass of both levels <full_pass.rst>`_, balanced chains, 9.882 um channels
     - top
     - a3d3183
     - routed, GDS
     - +58.4
     - 0
     - +10.5
     - 17
     - 0 router; deck not run
     - 46,673
     - 8,362
   * - `First full pass of both levels <full_pass.rst>`_, split-row RTL fix
     - top
     - 1ba4b6a
     - routed, GDS
     - +79.5
     - 0
     - +10.5
     - 69
     - 0 router; deck not run
     - not read
     - 8,220
   * - `First full pass of both levels <full_pass.rst>`_, make signoff, run 1
     - top
     - 1d57ba7
     - SIGNOFF FAIL (routing, levels, record)
     - +76.7
     - 0
     - +9.95 (FF)
     - 69
     - 1 (Corner Spacing); 0 deck
     - 44,487
     - 7,633
   * - `First full pass of both levels <full_pass.rst>`_, make signoff, run 2
     - tile
     - 1a44c4a
     - SIGNOFF PASS
     - +33.8
     - 0
     - +6.1 (FF)
     - 10
     - 0
     - 27,050
     - 4,014
   * - `First full pass of both levels <full_pass.rst>`_, make signoff, run 2
     - top
     - 1a44c4a
     - SIGNOFF PASS
     - +76.7
     - 0
     - +9.95 (FF)
     - 69
     - 0
     - 44,487
     - 7,633
   * - `Release 1.0 <release.rst>`_, drc alone, seeds 1 and 2
     - tile
     - 1a44c4a
     - drc passed at both seeds
     - not run
     - not run
     - not run
     - not run
     - 0
     - 27,050
     - 4,014
   * - `Release 1.0 <release.rst>`_, drc alone, seeds 1 to 4
     - top
     - 1a44c4a
     - drc passed at all four seeds
     - not run
     - not run
     - not run
     - not run
     - 0
     - 44,487
     - 7,633
   * - `Release 1.0 <release.rst>`_, make signoff
     - tile
     - 564af77
     - SIGNOFF PASS, goals met
     - +33.8
     - 0
     - +6.1 (FF)
     - 10
     - 0
     - 27,050
     - 4,014
   * - `Release 1.0 <release.rst>`_, make signoff
     - top
     - 564af77
     - SIGNOFF PASS, goals met
     - +76.7
     - 0
     - +9.95 (FF)
     - 69
     - 0
     - 44,487
     - 7,633
   * - `Timing models per mode <timing_models.rst>`_, slack, constrained and electrical on the tile's func models
     - top
     - b4d21f3
     - three timing checks passed
     - +76.7
     - 0
     - +9.95 (FF)
     - not run
     - not run
     - 44,487
     - 7,633
   * - `Timing ECO after detailed routing <eco_stage.rst>`_, planted case after the ECO
     - tile
     - a9194d0
     - ECO closing check pass, slack and electrical passed
     - +10.3
     - 0
     - +6.7 (FF)
     - not run
     - not run
     - 27,085
     - not measured
   * - `Timing ECO after detailed routing <eco_stage.rst>`_, 1.0 tile at 833 ps after the ECO
     - tile
     - 9a090fa (833 ps in a scratch copy)
     - ECO closing check failed, slack failed
     - -63.7
     - -36,200
     - +5.8 (FF)
     - not run
     - not run
     - 27,051
     - not measured
   * - `Release 1.0 timed at 833 ps <grade_833_baseline.rst>`_
     - tile
     - 564af77 (833 ps in a scratch copy)
     - slack failed, electrical and sdc passed
     - -74.2
     - -40,260
     - +6.1 (FF)
     - not run
     - not run
     - 27,050
     - 4,014
   * - `Release 1.0 timed at 833 ps <grade_833_baseline.rst>`_
     - top
     - 564af77 (833 ps in a scratch copy)
     - slack failed, electrical and sdc passed
     - -31.3
     - -596
     - +9.95 (FF)
     - not run
     - not run
     - 44,487
     - 7,633
   * - `The 1.2 GHz grade <grade_833_closure.rst>`_, run 1, synthesis at 833 ps, SLVT barred
     - tile
     - 20dbff5
     - routed, flow timing only
     - -92.6 (flow)
     - -99,332 (flow)
     - +10.7 (flow, SS)
     - not run
     - not run
     - 29,072
     - 4,231
   * - `The 1.2 GHz grade <grade_833_closure.rst>`_, run 2, SLVT kept in layout
     - tile
     - d5c5c17
     - slack and electrical passed
     - +7.9
     - 0
     - +7.1 (FF)
     - not run
     - not run
     - 29,909
     - 4,287
   * - `The 1.2 GHz grade <grade_833_closure.rst>`_, run 4, synthesis derate 1.05
     - tile
     - d5c5c17 (derate set on the command line)
     - slack failed on one endpoint
     - -2.4
     - -2.4
     - +4.6 (FF)
     - not run
     - not run
     - 27,287
     - 4,049
   * - `The 1.2 GHz grade <grade_833_closure.rst>`_, run 7, divider compare from the borrow
     - tile
     - 948be2a
     - slack and electrical passed
     - +3.8
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 27,433
     - 4,038
   * - `Release 1.1 <release_1_1.rst>`_, make signoff
     - tile
     - bd12e5d
     - SIGNOFF PASS, goals met
     - +8.5
     - 0
     - +9.0 (FF)
     - 6
     - 0
     - 27,434
     - 4,038
   * - `Release 1.1 <release_1_1.rst>`_, make signoff
     - top
     - bd12e5d
     - SIGNOFF PASS, goals met
     - +32.6
     - 0
     - +5.96 (FF)
     - 44
     - 0
     - 44,303
     - 7,598
   * - `Where the power goes in release 1.1 <power_breakdown_1_1.rst>`_, breakdown of sign-off's power table
     - tile
     - bd12e5d
     - 8.987 mW at TT by role and unit, leakage 0.0632 mW at TT and 0.436 mW at SS
     - not run
     - not run
     - not run
     - not run
     - not run
     - 27,434
     - not run
   * - `Where the power goes in release 1.1 <power_breakdown_1_1.rst>`_, breakdown of sign-off's power table
     - top
     - bd12e5d
     - 143.4 mW at TT by role and unit, leakage 3.61 mW at TT and 6.75 mW at SS
     - not run
     - not run
     - not run
     - not run
     - not run
     - 44,303
     - not run
   * - `Power recovery at 833 ps <power_recovery_1_2.rst>`_, t1 (strip registers gated, 64-bit gates, 60 ps leaf slew, recovery, one hold repair)
     - tile
     - 5ee90b1
     - sign-off power, slack, clocks, electrical, sdc: pass, 5.908 mW
     - +15.2
     - 0
     - +7.6 (FF)
     - not run
     - not run
     - 26,093
     - not run
   * - `Power recovery at 833 ps <power_recovery_1_2.rst>`_, t1 (64-bit gates at the top)
     - top
     - 5ee90b1
     - sign-off power, slack, clocks: pass, 1,102 hold buffers
     - +13.6
     - 0
     - +2.1 (FF)
     - not run
     - not run
     - not counted
     - not run
   * - `Release 1.2 <release_1_2.rst>`_, first clean build (first release commit 60d4c9a)
     - tile
     - b9dba90
     - SIGNOFF PASS, goals met (5.909 mW), release bars pass
     - +15.2
     - 0
     - +7.3 (FF)
     - not read
     - 0
     - 26,093
     - 3,831
   * - `Release 1.2 <release_1_2.rst>`_, first clean build (first release commit 60d4c9a)
     - top
     - b9dba90
     - SIGNOFF PASS, goals met (114.45 mW), release bars pass
     - +17.0
     - 0
     - +6.8 (FF)
     - not read
     - 0
     - 41,304
     - 7,402
   * - `Tile core sized inside the frozen die <tile_core_1_2.rst>`_, u1
     - tile
     - 0759aeb
     - sign-off: every check passes but record (core area 2.9% smaller); 5.886 mW
     - +14.1
     - 0
     - +8.2 (FF)
     - 0 (3 gcell edges over the adjusted capacity, with free tracks)
     - 0
     - 25,135
     - 3,777
   * - `Tile core sized inside the frozen die <tile_core_1_2.rst>`_, u1
     - top
     - 0759aeb
     - sign-off slack, electrical, corners, power, ir, grid, lvs: pass; 114.49 mW
     - +30.8
     - 0
     - +5.1 (FF)
     - not read
     - not run
     - not counted
     - 7,369
   * - `Release 1.2 <release_1_2.rst>`_, clean build of 1ee7f6a (named release 1.2 before 1151803)
     - tile
     - 1ee7f6a
     - SIGNOFF PASS, goals met (5.886 mW), release bars pass
     - +14.1
     - 0
     - +8.2 (FF)
     - 0 (3 gcell edges over the adjusted capacity, with free tracks)
     - 0
     - 25,135
     - 3,777
   * - `Release 1.2 <release_1_2.rst>`_, clean build of 1ee7f6a (named release 1.2 before 1151803)
     - top
     - 1ee7f6a
     - SIGNOFF PASS, goals met (114.49 mW), release bars pass
     - +30.8
     - 0
     - +5.1 (FF)
     - not read
     - 0
     - 41,642
     - 7,369
   * - `Power recovery at the top <top_power_1_2.rst>`_, run A (reset bound, 60 ps leaf aim)
     - top
     - 009d998 with the run's changes
     - partial sign-off (parasitics, slack, clocks, electrical, power): pass; 112.84 mW
     - +33.3
     - 0
     - +2.7 (FF)
     - not read
     - not run
     - not counted
     - not read
   * - `Power recovery at the top <top_power_1_2.rst>`_, run B (A and 16-bit gates)
     - top
     - 009d998 with the run's changes
     - partial sign-off (parasitics, slack, clocks, electrical, power): pass; 110.42 mW
     - +29.9
     - 0
     - +1.5 (FF)
     - not read
     - not run
     - not counted
     - not read
   * - `Power recovery at the top <top_power_1_2.rst>`_, run C (B and spend slack)
     - top
     - 009d998 with the run's changes
     - partial sign-off (parasitics, slack, clocks, electrical, power): pass; 110.31 mW
     - +29.5
     - 0
     - +8.7 (FF)
     - not read
     - not run
     - not counted
     - not read
   * - `Power recovery at the top <top_power_1_2.rst>`_, run D (B and power price)
     - top
     - 009d998 with the run's changes
     - partial sign-off (parasitics, slack, clocks, electrical, power): pass; 110.43 mW
     - +22.9
     - 0
     - +3.4 (FF)
     - not read
     - not run
     - not counted
     - not read
   * - `Power recovery at the top <top_power_1_2.rst>`_, run E (A and 32-bit gates), taken
     - top
     - 009d998 with the run's changes
     - partial sign-off (parasitics, slack, clocks, electrical, power): pass; 110.13 mW
     - +24.6
     - 0
     - +7.2 (FF)
     - not read
     - not run
     - not counted
     - not read
   * - `Release 1.2 <release_1_2.rst>`_, clean build of the release commit
     - tile
     - 1151803
     - SIGNOFF PASS, goals met (5.886 mW), release bars pass
     - +14.1
     - 0
     - +8.2 (FF)
     - 0 (3 gcell edges over the adjusted capacity, with free tracks)
     - 0
     - 25,135
     - 3,777
   * - `Release 1.2 <release_1_2.rst>`_, clean build of the release commit
     - top
     - 1151803
     - SIGNOFF PASS, goals met (110.13 mW), release bars pass
     - +24.6
     - 0
     - +7.2 (FF)
     - not read
     - 0
     - 39,928
     - 7,000
   * - `Release 1.2.1 <release_1_2_1.rst>`_, run A (register-port copy)
     - top
     - f4b0d06
     - partial sign-off (parasitics, slack, clocks, electrical, power): pass; 109.99 mW
     - +21.7
     - 0
     - +8.6 (FF)
     - not read
     - not run
     - not counted
     - not read
   * - `Release 1.2.1 <release_1_2_1.rst>`_, run C (A, no SLVT in synthesis, 350 ps synchronizer bounds)
     - top
     - 3837350
     - partial sign-off (as A, with crossings, constrained, exceptions, sdc): pass; 109.74 mW
     - +54.1
     - 0
     - +0.66 (FF)
     - not read
     - not run
     - not counted
     - not read
   * - `Release 1.2.1 <release_1_2_1.rst>`_, run D (C and a 6 ps hold margin in the top's ECO), taken
     - top
     - 3bb4c95
     - partial sign-off (parasitics, slack, clocks, electrical, power): pass; 109.74 mW
     - +54.1
     - 0
     - +7.2 (FF)
     - not read
     - not run
     - 39,386
     - not read
   * - `Release 1.2.1 <release_1_2_1.rst>`_, clean build of the release commit
     - tile
     - e6a9a2f
     - SIGNOFF PASS, goals met (5.886 mW), release bars pass
     - +14.1
     - 0
     - +8.2 (FF)
     - 0 (3 gcell edges over the adjusted capacity, with free tracks)
     - 0
     - 25,135
     - 3,777
   * - `Release 1.2.1 <release_1_2_1.rst>`_, clean build of the release commit
     - top
     - e6a9a2f
     - SIGNOFF PASS, goals met (109.74 mW), release bars pass
     - +54.1
     - 0
     - +7.2 (FF)
     - not read
     - 0
     - 39,386
     - 6,990
   * - `Release 1.3 <release_1_3.rst>`_, release 1.1's tile on the tile bench's workload run
     - tile
     - bd12e5d (its clean build, with the workload run)
     - power check: 20.735 mW
     - not run
     - not run
     - not run
     - not read
     - not run
     - 27,434
     - not read
   * - `Release 1.3 <release_1_3.rst>`_, release 1.2.1 on the block's workload
     - both
     - e6a9a2f (its clean build)
     - power and IR checks: tile 18.629 mW, 0.35%; top with the tiles at it 211.69 mW, IR FAIL (2.10% VDD, 2.54% VSS)
     - not run
     - not run
     - not run
     - not read
     - not run
     - 25,135; 39,386
     - not read
   * - `Release 1.3 <release_1_3.rst>`_, clean build of the release commit
     - tile
     - a77ff56
     - SIGNOFF PASS, goals met (18.629 mW on the workload run), release bars pass
     - +14.1
     - 0
     - +8.2 (FF)
     - not read
     - 0
     - 25,135
     - 3,777
   * - `Release 1.3 <release_1_3.rst>`_, clean build of the release commit, top straps over the tiles at 2.7 um
     - top
     - a77ff56
     - SIGNOFF PASS, goals met (211.44 mW, IR 1.43% VDD, 1.40% VSS), release bars pass
     - +46.1
     - 0
     - +5.9 (FF)
     - 30 (the global router's congestion count)
     - 0
     - 39,112
     - 6,975
   * - `Register port clock gates <reg_port_gates_1_4.rst>`_, three gates for the port's 105 held bits
     - top
     - 4fcb4ae
     - routed; bench, coverage, mutants, crossings, sdc, clocks, equiv and rtl pass, other checks not run
     - +32.4 (the flow's finish report)
     - 0
     - +8.0 (the flow's finish report)
     - 39 (the global router's congestion count)
     - 0
     - 39,782 (the flow's count without taps)
     - 6,986
   * - `Top clock skew for release 1.4 <top_clock_skew_1_4.rst>`_, leaves sized towards the mean after the tree
     - top
     - 60ca1e2
     - routed; sign-off slack, clocks and electrical pass
     - +45.4
     - 0
     - +6.0 (FF)
     - not read
     - not run
     - not counted
     - not read
   * - `Release 1.4 <release_1_4.rst>`_, step A: ones' complement differences, two levels in distance 1
     - tile
     - working tree of ae56870
     - routed; sign-off power and slack only, 18.424 mW
     - +12.9
     - 0
     - +6.1 (FF)
     - not read
     - not run
     - 20,573 (the ECO's count)
     - not read
   * - `Release 1.4 <release_1_4.rst>`_, step B: three levels in distance 1
     - tile
     - working tree of ae56870
     - routed; sign-off power and slack only, 17.788 mW, 18.1% SLVT
     - +13.7
     - 0
     - +7.1 (FF)
     - not read
     - not run
     - 22,714 (the ECO's count)
     - not read
   * - `Release 1.4 <release_1_4.rst>`_, step C04: two distance stages, leakage price 0.04
     - tile
     - working tree of ae56870
     - routed; sign-off power and slack only, 17.141 mW, 23.4% SLVT
     - +15.4
     - 0
     - +9.0 (FF)
     - not read
     - not run
     - 21,424 (the ECO's count)
     - not read
   * - `Release 1.4 <release_1_4.rst>`_, step C25: leakage price 0.25, ECO margins 12 and 16
     - tile
     - working tree of ae56870
     - routed; sign-off power and slack only, 17.283 mW, 15.4% SLVT
     - +15.7
     - 0
     - +8.2 (FF)
     - not read
     - not run
     - 23,593 (the ECO's count)
     - not read
   * - `Release 1.4 <release_1_4.rst>`_, clean build of the release commit
     - tile
     - c189177
     - SIGNOFF PASS, goal met (17.234 mW, IR 0.33%), release bars pass; leakage over 1.3's (pending)
     - +11.1
     - 0
     - +8.6 (FF)
     - 32 (the global router's congestion count)
     - 0
     - 23,594
     - 3,551
   * - `Release 1.4 <release_1_4.rst>`_, clean build of the release commit
     - top
     - c189177
     - SIGNOFF PASS, goal met (200.66 mW, IR 1.28% VDD, 1.46% VSS), skew 24.2 ps, release bars pass
     - +44.4
     - 0
     - +6.5 (FF)
     - 45 (the global router's congestion count, 30 in 1.3)
     - 0
     - 39,433
     - 7,010
   * - `Release 1.5 <release_1_5.rst>`_, clean build of the release commit
     - tile
     - a5b19a1
     - SIGNOFF PASS, goal met (17.234 mW, IR 0.33%), the layout of release 1.4; leakage over 1.3's (pending)
     - +11.1
     - 0
     - +8.6 (FF)
     - 32 (the global router's congestion count)
     - 0
     - 23,594
     - 3,551
   * - `Release 1.5 <release_1_5.rst>`_, clean build of the release commit
     - top
     - a5b19a1
     - SIGNOFF PASS, goal met (200.57 mW, IR 1.28% VDD, 1.46% VSS), skew 24.9 ps, frame pairing mended
     - +23.9
     - 0
     - +8.5 (FF)
     - 78 (the global router's congestion count)
     - 0
     - 39,793
     - 7,011
   * - `Release 1.6 <release_1_6.rst>`_, clean build of d784042 (release 5fc06c6)
     - tile
     - d784042
     - SIGNOFF PASS, goal met (17.234 mW, IR 0.33%), the layout of release 1.5; leakage over 1.3's (pending)
     - +11.1
     - 0
     - +8.6 (FF)
     - 32 (the global router's congestion count)
     - 0
     - 23,594
     - 3,551
   * - `Release 1.6 <release_1_6.rst>`_, clean build of d784042 (release 5fc06c6)
     - top
     - d784042
     - SIGNOFF PASS, goal met (200.89 mW, IR 1.28% VDD, 1.46% VSS), pairing after a clk reset mended
     - +27.0
     - 0
     - +7.7 (FF)
     - 44 (the global router's congestion count)
     - 0
     - 39,473
     - 7,084
   * - `Release 1.7 <release_1_7.rst>`_, clean build of 2d3f6b8
     - tile
     - 2d3f6b8
     - SIGNOFF PASS, goal met (17.234 mW, IR 0.33%), the layout of release 1.6; leakage over 1.3's (pending)
     - +11.1
     - 0
     - +8.6 (FF)
     - 32 (the global router's congestion count)
     - 0
     - 23,594
     - 3,551
   * - `Release 1.7 <release_1_7.rst>`_, clean build of 2d3f6b8
     - top
     - 2d3f6b8
     - SIGNOFF PASS, goal met (201.36 mW, IR 1.28% VDD, 1.46% VSS), start gate for the pairing after a clk reset
     - +34.1
     - 0
     - +6.1 (FF)
     - 28 (the global router's congestion count)
     - 0
     - 39,456
     - 7,065
   * - `Release 1.8 <release_1_8.rst>`_, first clean build of 993a668 brought to 16fd4d3
     - top
     - 16fd4d3
     - stopped in sign-off: port buffer check failed at mono_tvalid after the repair after the clock tree
     - +35.5 (ECO)
     - 0
     - +6.9 (FF, ECO)
     - not read
     - 0
     - 39,718
     - not read
   * - `Release 1.8 <release_1_8.rst>`_, clean build of d83eab4
     - tile
     - d83eab4
     - SIGNOFF PASS, goal met (17.234 mW, IR 0.33%), the layout of release 1.7; leakage over 1.3's (pending)
     - +11.1
     - 0
     - +8.6 (FF)
     - 32 (the global router's congestion count)
     - 0
     - 23,594
     - 3,551
   * - `Release 1.8 <release_1_8.rst>`_, clean build of d83eab4
     - top
     - d83eab4
     - SIGNOFF PASS, goal met (201.51 mW, IR 1.28% VDD, 1.46% VSS), start gate mends; own models check fails
     - +43.8
     - 0
     - +3.2 (FF)
     - 31 (the global router's congestion count)
     - 0
     - 39,744
     - 7,057
