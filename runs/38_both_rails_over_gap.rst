Both levels from an empty build folder, with the top's four changes for record 37's misses
==========================================================================================

Both levels laid out by ``make`` from an empty build folder on the flow of commit 7a54220 (the RTL, constraints
and benches of commit 87f80e3, with the seven mends). Commit 7a54220 changes the top's flow at the cause of each of
record 37's four misses; the partition's result does not change with it.

The changes (commit 7a54220)
----------------------------

==============================  ==========================================================================
record 37's miss                change
==============================  ==========================================================================
VDD drop 2.05% in the gap       M8 straps 1.6 um wide with 0.4 um between the rails (was 1.6 um), offset
between the partition row and   4.42 um (was 6.2 um): VSS at y = 136.7 to 138.3 um and VDD at 138.7 to
the SRAMs                       140.3 um, both over the 5 um gap (136.08 to 141.07 um), as read strap by
                                strap on the power grid database. The core clock's trunk buffers stand in
                                the rows at y = 138.2 to 138.8 um, between the two straps' via stacks. The
                                M9 straps, and so the bump file, are unchanged (written again from this
                                grid: no difference).
hold -0.58 ps at FF after the   the routed stage's hold-buffer margin at the top from 4 to 8 ps: the path
routed stage's whole route      met 4 ps (+4.42 ps) before the whole route and lost 5.0 ps to it
two repeater inputs over the    a slew-bound net gets its repeaters evenly spaced on the line from its
slew limit                      driver to its farthest load, one segment per 130 um of reach and at least
                                two (was one repeater halfway, which left 196 um of wire ahead of it on
                                nets of 393 and 385 um); a partition's nets reach under 260 um, so its
                                repeaters stay halfway
utilization 52.04% of 52%       the global route's slew margin at the top from 30% to 20% (a target of
                                256 ps): the 30% margin's 1,204 buffers were the largest share that the
                                flow adds; the routed stage repairs every net over 90% of the limit on its
                                extracted route
==============================  ==========================================================================

The repeater chain was run once before the partition's routed stage, in a scratch session on a tree database of
the top: on ``ring_data[0]`` (393.1 um from its driver to its farthest load) it put three BUFx8 98 um apart at
y = 137.3 to 140.2 um, each driving the next, the last one the net's loads.

Trials that were not taken
--------------------------

* The row-end tap cells (7,266, 211.9 um2 on the floorplan database): ``tapcell`` without ``-endcap_master`` on
  the top's floorplan (scratch run) left 2,143 of the 3,633 row segments with no tap cell at all. They stay.
* Timing-driven global placement with its buffering virtual (``-keep_resize_below_overflow 0``; scratch run of
  the placement stage, 3 threads): the design area after placement came out 386 um2 larger than with the kept
  buffering (119,601 against 119,215 um2; the repair after placement inserted 3,845 buffers in 1,236 nets). Not
  taken.

The partition
-------------

``make -j 2 build/fhc_lane/routed.gds views-lane THREADS=12`` (the partition's synthesis to placement at 10
threads before it), from 23:56 to 04:15 UTC: synthesis 1 minute, floorplan to placement 5, tree 10, global
route 6, detailed route 121 minutes (15,710 markers after the first iteration, none after the ninth), routed stage
113 minutes (its whole route 15,728 markers after the first iteration, none at the end), views 3. Every figure
that the stages print equals record 36's: 162 setup swaps, slew 3 drivers sized up and 3 buffers (2 repeaters,
halfway), no hold buffer, clock wire 32,883 um before the whole route and 32,857 um after, 59 setup swaps and 2
slew swaps on the last extraction, no hold swap.

``signoff run signoff/fhc_lane.toml --record -j 2`` (04:16 to 05:23 UTC, beside the top's tree and global
route): **SIGNOFF PASS**, 27 checks passed; every figure equal to record 36's (setup +17.4 ps at SS, hold +5.1
ps at FF, power 5.05 mW, cell area 5,756 um2, 30,383 synthesized cells, 261,718 um of wire), so the record left
``runs/signoff.csv`` as it was.

The top
-------

``make build/fhc_top/routed.gds THREADS=14`` after the partition's views (the top's synthesis to placement at 4
threads beside the partition's run, from 23:56 to 00:25 UTC). By the stages' own reports:

==============================  ==========================================================================
stage                           figures (record 37's in brackets)
==============================  ==========================================================================
tree                            04:15 to 04:32 UTC
global route                    10.4 minutes, ten rounds against overflow, none left; 16.6% of the
                                resource (16.6%), 1,092,770 um of wire (1,090,261)
core clock, before the balance  slow corner min 304.3, mean 484.1, max 506.1 ps (297.6, 480.1, 501.3): the
                                spine is not detoured by the new straps
core clock balance              106 delay buffers in three rounds (218), target 502.6 ps; min 347.6, mean
                                500.6, max 521.2 ps
slew repair (20% margin)        469 violations (658), 787 buffers in 450 nets (1,204 in 613), 46 cells
                                resized (92)
setup repair                    393 endpoints (672), +10.1 ps of its 10 ps margin after 59 cells resized
                                and 11 buffers
functional hold repair          779 endpoints (1,487), 986 buffers (206), none left against the 10 ps
                                margin (-6.9 ps left)
shift-mode hold repair          332 endpoints (331), 450 buffers (469), none left
utilization                     51.77% (52.01%): 7,864.9 um2 of cells beside 26,685.1 um2 of SRAMs, where
                                8,021.0 um2 are allowed
the stage                       04:32 to 05:38 UTC, 66 minutes (68)
==============================  ==========================================================================

The functional hold repair met its whole margin here, with 780 more buffers than record 37's, whose repair had
stopped on setup (RSZ-0064); the slew repair's 417 fewer buffers more than paid for them.

The detailed route began at 05:40 UTC at 14 threads: 37,427 markers after its first iteration (36 minutes;
record 37: 47,140 in the same iteration), 23,291 halfway through its second at 06:41 UTC. It had not finished
when this record was written, and the top's routed stage did not run. The partition's detailed route and routed
stage each took about two hours here (63 and 65 minutes in record 36, at the same thread count), which is what
left the top's stages short.

What was not run
----------------

The top's detailed route, routed stage and sign-off did not finish, so none of
record 37's three sign-off misses is shown closed: the VDD drop on the new grid, the hold margin's effect after
the whole route and the repeater chains' slews are not read yet. No ``make signoff`` from a clean clone;
``signoff run --release``; ``make views``.
