Runs
====

Slow corner (SS, 0.63 V, 100 C) for setup, fast corner (FF) for hold, 5% OCV and the specification's uncertainty.
Before the clock tree, clocks are ideal and parasitics are estimated from placement. Area is standard-cell area
without the SRAMs and partitions. A dash means the stage was not reached. The commit is the last one before the run;
a run may also include the change that the next commit records.

.. list-table::
   :header-rows: 1

   * - record
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
   * - 01
     - 49727b1
     - fhc_lane
     - synthesis, depths 6 to 12
     - -
     - -
     - -
     - -
     - -
     - 4,628 at depth 6
   * - 02
     - 45abae4
     - fhc_lane
     - placement
     - +1.70
     - 0
     - +9.59
     - -
     - -
     - 5,255
   * - 02
     - dba3f07
     - fhc_lane
     - placement
     - +0.26
     - 0
     - +2.96
     - -
     - -
     - 5,266
   * - 03
     - 981b4c9
     - fhc_top
     - placement, failed in legalization
     - -
     - -
     - -
     - -
     - -
     - -
   * - 03
     - 981b4c9
     - fhc_top
     - placement, failed in the placement check
     - -
     - -
     - -
     - -
     - -
     - -
   * - 03
     - dba3f07
     - fhc_top
     - placement
     - -213.6
     - -689.2
     - -15.4
     - -
     - -
     - 6,530
   * - 03
     - 313d423
     - fhc_top
     - placement, run 4
     - -119.1
     - -1,645.4
     - -11.9
     - -
     - -
     - -
   * - 03
     - 6679450
     - fhc_top
     - placement, run 5
     - -46.2
     - -46.2
     - -15.2
     - -
     - -
     - -
   * - 03
     - 9cb0907
     - fhc_top
     - placement, run 6
     - -136.5
     - -1,585.3
     - -14.4
     - -
     - -
     - -
   * - 03
     - c306327
     - fhc_top
     - placement, run 7
     - -86.0
     - -86.0
     - -10.7
     - -
     - -
     - -
   * - 03
     - ec2a672
     - fhc_top
     - placement, run 8
     - -9.3
     - -9.3
     - -13.4
     - -
     - -
     - 7,242
   * - 04
     - 981b4c9
     - fhc_lane
     - clock tree, failed in hold repair
     - -
     - -
     - -264
     - -
     - -
     - -
   * - 04
     - dba3f07
     - fhc_lane
     - clock tree
     - +0.10
     - 0
     - +15.0
     - -
     - -
     - 5,843
   * - 02
     - 9cb0907
     - fhc_lane
     - placement
     - +0.74
     - 0
     - -0.89
     - -
     - -
     - 5,271
   * - 04
     - 9cb0907
     - fhc_lane
     - clock tree
     - +0.56
     - 0
     - +15.0
     - -
     - -
     - 5,832
   * - 06
     - 9cb0907
     - fhc_lane
     - global route; detailed route, first iteration
     - -56.9
     - -124.5
     - -
     - 0
     - 26,144
     - -
   * - 08
     - e24385b
     - fhc_lane
     - global route; detailed route to iteration 2, stopped
     - -52.2 (output budgets from an ideal clock)
     - -84.3
     - +15.0
     - 0
     - 4,284
     - -
   * - 09
     - e24385b
     - fhc_top
     - clock tree, macro taps on the register mean (run 3)
     - -61.7
     - -
     - +15.0
     - -
     - -
     - -
   * - 09
     - e24385b
     - fhc_top
     - clock tree, measured taps and chains (run 4)
     - -5.28
     - -5.28
     - +15.0
     - -
     - -
     - -
   * - 09
     - d7a52da
     - fhc_top
     - clock tree, local targets (run 5)
     - +0.07
     - 0
     - +15.0
     - -
     - -
     - -
   * - 10
     - d7a52da
     - fhc_top
     - global route trial, two congestion iterations
     - -
     - -
     - -
     - 63,551
     - -
     - -
   * - 08
     - d7a52da
     - fhc_lane
     - placement (routability-driven)
     - +2.07
     - 0
     - +9.84
     - -
     - -
     - 5,418
   * - 08
     - d7a52da
     - fhc_lane
     - clock tree
     - +0.23
     - 0
     - +15.0
     - -
     - -
     - 5,959
   * - 08
     - d7a52da
     - fhc_lane
     - global route, repair
     - 0.00
     - 0
     - +15.0
     - 0
     - -
     - -
   * - 10
     - d9f03e6
     - fhc_top
     - placement (bank select chain)
     - +0.11
     - 0
     - -10.29
     - -
     - -
     - -
   * - 10
     - d9f03e6
     - fhc_top
     - clock tree
     - -20.54
     - -20.54
     - +15.0
     - -
     - -
     - -
   * - 11
     - 591325f
     - fhc_top
     - global route (M6 at 0.05), repair
     - -141.0
     - -7,735
     - +15.0
     - 0
     - -
     - -
   * - 12
     - d7a52da
     - fhc_lane
     - detailed route, repair and fill; sign-off FAIL (slack, electrical, sdc)
     - -29.2 (sign-off)
     - -
     - -140 (shift, sign-off)
     - 0
     - 0
     - 5,994
   * - 13
     - 591325f
     - fhc_top
     - detailed route stopped, DRT-0255 at four SRAMs' pins
     - -
     - -
     - -
     - 0
     - -
     - -
   * - 14
     - 6107550
     - fhc_top
     - trial detailed route, repair and fill; sign-off FAIL
     - -84.1 (sign-off)
     - -
     - -145 (shift, sign-off)
     - 0
     - 0
     - -
   * - 15
     - 212e7c6
     - fhc_lane
     - placement, tree, shift-mode hold, global route (with the slew repair and margins)
     - +3.4 (global route)
     - 0
     - +15.0
     - 0
     - -
     - 5,951 (tree)
   * - 15
     - fd63a9c
     - fhc_lane
     - detailed route (20,362 to 0 markers, ten iterations), threshold swaps, fill, GDS; sign-off FAIL (slack)
     - -30.9 (sign-off; -6.9 in the flow)
     - -
     - -17.7 (shift output hold, sign-off)
     - 0
     - 0
     - 6,072
   * - 15
     - 0b501d3
     - fhc_top
     - placement, tree, shift-mode hold, global route and repair
     - +10.0 (global route)
     - 0
     - +15.0
     - 0
     - -
     - -
   * - 15
     - fd63a9c
     - fhc_top
     - detailed route (26,357 to 0 markers, six iterations), threshold swaps, fill, GDS
     - -2.4 (flow, extracted)
     - -
     - -32.1 (func), -46.5 (shift), flow
     - 0
     - 0
     - -
   * - 17
     - fa0c237
     - fhc_lane
     - tree and global route with port budgets counted after parasitics
     - -2.9 (global route)
     - -7.5
     - +15.0
     - 0
     - -
     - -
   * - 18
     - 03dc738
     - fhc_lane
     - registered edge: synthesis to GDS (14,880 to 0 markers, six iterations); sign-off FAIL (slack, rtl)
     - +14.7 (sign-off)
     - 0
     - -17.1 (shift, sign-off)
     - 0
     - 0
     - 5,649
   * - 19
     - 44cdebd
     - fhc_top
     - boundary registers and clock trunk: placement, tree, global route and repair
     - -11.3 (global route)
     - -
     - -5.7 (func), -9.8 (shift), global route
     - 0
     - -
     - -
   * - 20
     - dc9c951
     - fhc_lane
     - pointers as generate-block registers, port hold margin: synthesis to GDS (16,280 to 0 markers, six iterations); SIGNOFF PASS
     - +16.8 (sign-off)
     - 0
     - +2.1 (sign-off)
     - 0
     - 0
     - 5,751
   * - 20
     - dc9c951
     - fhc_top
     - clock trunk on M4 to M8: global route, detailed route (97,282 to 0 markers, 15 iterations), GDS; sign-off FAIL (routing layer, drc on M8, hold, slew)
     - -0.7 (output, sign-off)
     - -
     - -20.7 (sign-off)
     - 0
     - 0
     - -
   * - 21
     - 96b7ee2
     - fhc_lane
     - routed stage again (hold swaps towards the slower flavor, hold buffers for real misses): same layout; SIGNOFF PASS
     - +10.2 (sign-off)
     - 0
     - +2.1 (sign-off)
     - 0
     - 0
     - 5,751
   * - 21
     - 897ad76
     - fhc_top
     - clocks on M4 to M7, trunk along the band's lowest row: tree, global route with the core clock balanced on its parasitics, repair; detailed route from 110,049 markers to 1 after 28 iterations, not finished
     - +10.7 (global route, repaired to a 10 ps margin)
     - 0
     - +10.0 (func, global route, repaired to a 10 ps margin)
     - 0
     - 1 (detailed route, after 28 iterations)
     - -
   * - 22
     - 1b99601
     - fhc_top
     - detailed route stopped after 24 iterations (6 markers), routed stage with a local route of the markers' nets, GDS, sign-off: SIGNOFF FAIL, 24 checks passed (routing, lvs, drc and slew at one spot)
     - +7.3 (sign-off)
     - 0
     - +1.6 (sign-off, FF, both modes)
     - 0
     - 7 markers, 2 shorts (sign-off)
     - 7,693
   * - 23
     - 4e8d502
     - fhc_top
     - from synthesis with the scheduler change, corner rows cut, SRAM lead 50 ps, slew margin 30% and sizing down at global route; detailed route to no marker in 22 iterations, routed stage, GDS, sign-off: SIGNOFF FAIL, 23 checks passed (electrical, clocks, ir; routing and lvs open on one local-route short)
     - +6.3 (sign-off)
     - 0
     - +2.6 (sign-off, FF, both modes)
     - 0
     - 2 markers, 1 short (sign-off)
     - 7,680
   * - 24
     - 7c1f677
     - fhc_lane, fhc_top
     - both levels from an empty build folder; the partition to GDS and sign-off: SIGNOFF PASS, 27 checks passed, figures equal to record 21's; the top with the partition's early view through its global route (utilization 52.22%), detailed route to no marker in 17 iterations and routed stage (1,143 swaps); top sign-off not run
     - +10.2 (partition, sign-off); -7.1 (top, routed stage)
     - 0
     - +2.1 (partition, sign-off, FF, both modes); -8.3 (top, routed stage, func with the flow's margins)
     - 0
     - 0 (top, detailed route and local route)
     - -
   * - 25
     - 11f3b3f
     - fhc_lane, fhc_top
     - both levels from an empty build folder; the partition: SIGNOFF PASS, 27 checks, figures of record 21; the top with two more band rows, the views' reset removal arcs and the routed stage's clock trim: detailed route to no marker in 8 iterations, sign-off SIGNOFF FAIL, 23 checks passed (slack -0.5 ps at one endpoint, slew, clock slew, VSS drop); core skew 62.9 ps flat; flat hold and utilization 52.1% miss
     - +10.2 (partition, sign-off); -0.5 (top, sign-off)
     - -0.5 (top, sign-off)
     - +2.1 (both levels, sign-off, FF, both modes); -34.7 (flat, FF)
     - 0
     - 0 (top, sign-off)
     - 7,844
   * - 26
     - 79cde33
     - fhc_top
     - from placement on record 25's partition: shift mode without the scan data pins' hold (338 shift-mode hold buffers at the global route against 2,325), south-edge input buffers at their pins, slew and setup sizing after routing with a local route of 744 nets; sign-off (drc and mutants stopped unfinished) fails on setup, slew, clock slew, routing 131 markers and a short, port hold in shift mode; utilization 51.9% and VSS drop met
     - -20.4 (sign-off)
     - -
     - met in both modes (sign-off)
     - 0
     - 131 markers, 1 short (sign-off)
     - -
   * - 27
     - 92fe94e
     - fhc_lane, fhc_top
     - the top from its tree on record 25's partition: ring clock leaf buffers at their registers, no M3 or M5 verticals in the channels beside the partitions, a clock trim held within each group's setup slack (groups 58.2 to 43.5 ps apart); detailed route to no marker in 8 iterations; sign-off SIGNOFF FAIL, 22 checks passed (hold -1.2 ps at a partition scan input, slew 12 pins, routing 30 markers and 2 shorts after a local route of 104 nets); partition SIGNOFF PASS; core skew 89.4 ps flat, flat shift hold -10.8 ps
     - +11.0 (top, sign-off)
     - 0
     - -1.2 (top, sign-off, FF); -10.8 (flat, shift, FF)
     - 0
     - 30 markers, 2 shorts (sign-off)
     - -
   * - 28
     - 39b04f1
     - fhc_lane, fhc_top
     - the top's routed stage on record 27's detailed route: slew sizing in three rounds, hold buffers at partition input pins, the resets' shift-mode hold extra, the whole top routed again after the repair (0 markers after 7 iterations); sign-off: every target met but slew at 3 pins (24 checks passed, the other failures stale pending rows); partition SIGNOFF PASS at the same commit
     - +14.0 (top, sign-off)
     - 0
     - +3.9 (top, sign-off, FF, func); +6.4 (shift)
     - 0
     - 0 (top, sign-off)
     - -
   * - 29
     - 416c3e5
     - fhc_top
     - the routed stage of record 28 with a repeater halfway on slew-failing nets over 50 um (105 repeaters, 57 hold buffers, the whole top routed again, no marker); sign-off (drc and mutants stopped unfinished, no verdict): 6 slew pins, hold -20.5 ps and clock slew 154.1 ps on the ring clock, rerouted after its repair; undone in 9771068
     - met (sign-off)
     - 0
     - -20.5 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - -
   * - 30
     - 39b04f1
     - fhc_top
     - the routed stage of record 28 with the clock nets held as fixed wiring in the whole-level route (a working copy, not in the repository): the route ended without a marker, then stopped with signal 11 while writing access points; nothing written or judged
     - -
     - -
     - -
     - 0
     - -
     - -
   * - 31
     - 10715c2
     - fhc_top
     - the routed stage of record 28 with a BUFx8 repeater halfway on nets over 90% of the slew limit after the size steps and over 50 um (42 repeaters, 36 on partition input pins; 69 hold buffers; the whole top routed again, no marker); no sign-off: by OpenSTA on its extraction one slew pin (361.7 ps at ``u_scheduler.start_later/D``), and the stage read shift-mode hold -0.2 ps on the ring clock, whose leaf net (84 to 139.6 um) and the D net of ``start_later`` (43 to 125 um) the incremental global route had rerouted after their registers were sized; partition SIGNOFF PASS at the same commit
     - +8.3 (stage)
     - 0
     - -0.2 (stage, shift)
     - 0
     - 0 (router)
     - -
   * - 32
     - f0321e4, fd98f4e
     - fhc_lane, fhc_top
     - the routed stage of record 31 with registers buffered, not sized, for slew (172 sized up, 37 buffers, 42 repeaters, 69 hold buffers; no clock net grown; the whole top routed again, 0 markers after 7 iterations); sign-off at fd98f4e with an empty pending list: SIGNOFF PASS at both levels (top 29 checks, partition 27); own checks 11 of 11
     - +14.7 (top, sign-off); +10.2 flat
     - 0
     - +4.6 (top, sign-off, FF, both modes); +2.1 flat
     - 0
     - 0 (sign-off)
     - 7,698.9 (top cells)
   * - 33
     - d045665
     - fhc_lane, fhc_top
     - release 1.0: ``make signoff THREADS=12`` from a clean clone with an empty build folder, 4 h 44 min, exit 0: both levels from synthesis to GDS, SIGNOFF PASS at both levels (partition 28 checks, top 30, each with its record check), own checks 11 of 11; every database equal byte for byte to record 32's; both levels' ``--release`` runs after it
     - +14.7 (top, sign-off); +10.2 flat
     - 0
     - +4.6 (top, sign-off, FF, both modes); +2.1 flat
     - 0
     - 0 (sign-off)
     - 7,698.9 (top cells)
   * - 34
     - b5c76ef
     - fhc_lane, fhc_top
     - five mends of release 1.0 laid out from synthesis: the partition routed twice (its first layout 117 slew pins over and a short from its local route; then slew repair and a whole route after repair), sign-off FAIL on slack alone (26 checks pass); the top through its global route with that partition's views
     - -11.2 (partition, sign-off)
     - -53.9 (partition, 5 endpoints)
     - -0.4 (partition, sign-off, FF, both modes)
     - 0
     - 0 (partition, sign-off)
     - 5,717.4 (partition cells)
   * - 35
     - cae1fc7
     - fhc_lane, fhc_top
     - timing repair by threshold swaps on the extraction of the routed stage's last route; the partition's routed stage again (sign-off FAIL on slew alone, 13 pins, 26 checks pass), the top from its tree with its views (sign-off FAIL on slew, 27 pins, hold at FF and VSS drop)
     - +14.2 (partition, sign-off); +23.6 (top, sign-off)
     - 0
     - +0.4 (partition, sign-off, FF, both modes); -0.4 (top, sign-off, FF, functional), +0.8 (top, shift)
     - 0
     - 0 (sign-off, both levels)
     - 5,717.0 (partition cells)
   * - 36
     - 0b1ee23
     - fhc_lane, fhc_top
     - seven mends laid out from synthesis: the partition to sign-off (SIGNOFF PASS, 27 checks); the top with the new power grid through its global route (3 h 43 min, 1,507 functional and 1,053 shift-mode hold buffers, setup +9.8 ps, utilization 52.7% of 52%); its detailed route stopped unfinished
     - +17.4 (partition, sign-off)
     - 0
     - +5.1 (partition, sign-off, FF, both modes)
     - 0
     - 0 (partition, sign-off)
     - 5,756 (partition cells)
   * - 37
     - 706dc65
     - fhc_top
     - the top from its power grid with M8 straps off the core clock's spine (global-route stage 68 minutes, was 3 h 43 min); sign-off FAIL on hold (1 endpoint), slew (2 repeater inputs) and VDD drop (2.05%); utilization 52.04% of 52%
     - +6.8 (top, sign-off)
     - 0
     - -0.6 (top, sign-off, FF, functional); shift met
     - 0
     - 0 (routed stage)
     - 8,048 (top cells)
   * - 38
     - 7a54220
     - both
     - both levels from an empty build folder: the partition signed off again (27 checks, every figure as record 36's); the top with both rails' M8 straps over the gap, a 20% slew margin at the global route, an 8 ps routed hold margin and repeater chains, through its global route (utilization 51.77% there, was 52.01%); its detailed route did not finish (37,427 markers after the first iteration), no routed stage or sign-off
     - +10.1 (top, global route, by the stage's repair)
     - 0
     - +10.0 (top, global route, functional and shift)
     - 0
     - -
     - 7,865 (top cells)
