Timing repair after the whole route; both levels laid out again
================================================================

Record 34 left the mended partition with setup -11.2 ps at SS and hold -0.4 ps at FF in sign-off: the routed stage
made its threshold swaps and hold buffers on the detailed route's wires, then routed the whole partition again, and
nothing repaired what the new wires moved. This record adds the repair after that route, lays the partition's
routed stage out again, and takes the top from its tree with the partition's new views.

The change (commits cae1fc7 and e0a3262)
-----------------------------------------

- The routed stage's last step (``flow/scripts/eco_finish.tcl``) extracts the level's last route in a session of
  its own and repairs on it by threshold swaps alone, which need no new wire: setup (each cell on a path within
  5 ps takes its SLVT flavor), then slew (e0a3262: the driver of each net with a pin over 90% of the 320 ps limit
  takes its SLVT flavor), then hold (each cell on a path within 3 ps takes the next slower flavor where its setup
  keeps 20 ps, the slew drivers left alone). The swaps moved into ``flow/scripts/threshold_swaps.tcl``, sourced by
  this step and by the stage's first repair.
- The hold swaps may now slow the launch register of a path where its own inputs keep 10 ps of hold: record 34's
  miss is a register's output straight into the next register's scan input, with no other cell to slow.
- The swaps found their instances by name, which missed every name with brackets (8 of the 24 cells on record
  34's failing paths). They now take the database instance from the timer's handle. At the stage's first repair
  the swaps then took the partition from -107.5 ps to +18.0 ps of setup (882 swaps; record 34: +8.3 ps with 633).

Before the partition ran again, the new step was tried on record 34's routed partition, writing nothing: on its
own extraction it read -11.21 ps of setup and -0.37 ps of hold, sign-off's figures, and left +14.64 ps and
+3.10 ps after 22 setup and 9 hold swaps.

The partition (commit cae1fc7)
------------------------------

``make build/fhc_lane/routed.gds views-lane THREADS=14`` from record 34's detailed route (89 minutes for the routed
stage): the first repair made 882 setup and 13 hold swaps, sized up 12 drivers and added 104 slew buffers (3 of
them repeaters) and 2 hold buffers; the whole partition was routed again to no marker; clock wire 39,090 um before
and 39,105 um after, no clock net grown. On the last route's extraction the stage read setup -7.74 ps and hold
-0.13 ps, and its swaps (22 for setup, 4 for hold) left +14.23 ps and +0.38 ps.

``signoff run signoff/fhc_lane.toml --record`` at cae1fc7 (figures in ``runs/signoff.csv``):

==============================  =====================================  =====================================
check                           record 34 (commit b5c76ef)             this record (commit cae1fc7)
==============================  =====================================  =====================================
setup, SS                       -11.2 ps, 5 endpoints                  +14.2 ps
hold, FF (both modes)           -0.4 ps, 1 endpoint                    +0.4 ps
electrical (slew)               pass                                   13 pins over 320 ps at SS, worst
                                                                       327.6 ps (scan enables, one net)
lvs, routing, drc               pass                                   pass
power                           5.06 mW                                5.12 mW
cell area                       5,717.4 um2                            5,717.0 um2
verdict                         SIGNOFF FAIL (slack)                   SIGNOFF FAIL, 26 checks pass,
                                                                       electrical fails
==============================  =====================================  =====================================

The 13 pins are the scan enables of ``row_word[55]`` and ``row_word[57]`` in ``g_fifo[7]`` and of
``head_data[55]``, all on the net of ``eco_slew_494671``, a BUFx8 LVT slew buffer with 88 loads that the stage's
first repair added, with no wires of its own to judge it by, before the whole route. The stage's own extraction
reads the same pins at 327.63 ps. Commit e0a3262 adds the slew swaps to the last step; on this routed partition
(a trial that wrote nothing) they swapped 7 drivers to SLVT and left no pin over the limit, with setup and hold
unchanged. The partition has not been laid out with e0a3262 in this record; the two slew misses are rows of
``signoff/pending``.

The partition after the whole route is ``runs/fhc_lane_routed_35.png``.

The top (commit cae1fc7, with that partition's views)
----------------------------------------------------

``make build/fhc_top/routed.gds THREADS=11`` from the placed top of record 34, beside other work: tree 7 minutes,
global route 47 minutes, detailed route 39 minutes (54,761 markers after the first iteration, none after the
sixth), routed stage 58 minutes. By the stages' own reports:

==============================  ==========================================================================
stage                           figures
==============================  ==========================================================================
global route                    no overflow (16.6% of the resource); setup +10.2 ps at SS after repair (157
                                endpoints, 162 cells resized, 31 buffers); 1,115 functional hold buffers
                                (915 endpoints) and 680 for shift mode (400 endpoints, worst -53.2 ps)
routed stage, first repair      136 setup and 90 hold swaps; slew: 163 drivers sized up, 69 buffers (41 of
                                them repeaters, on nets of 203 to 334 um); 119 hold buffers in three rounds
whole route                     413 nets to route: every signal net routed again, no marker; clock wire
                                23,711 um before and 23,693 um after, no clock net grown
last step, on its extraction    setup -28.9 ps to +23.6 ps (31 swaps); slew: 22 drivers swapped to SLVT,
                                24 cell pins still over the limit; hold -0.38 ps, 2 swaps, not mended
==============================  ==========================================================================

The routed stage ran its last step from commit e0a3262: eco_finish.tcl is run as a session of its
own at the end of the stage, after e0a3262 was committed. The first repair of e0a3262 is that of cae1fc7 (its
slew list is empty there), so the layout is the one that e0a3262's flow makes; the stage's input record, taken at
its start, names cae1fc7's files.

``signoff run signoff/fhc_top.toml --record`` on that layout:

==============================  ==========================================================================
check                           this record
==============================  ==========================================================================
setup                           +23.6 ps at SS (functional), +639.4 ps (shift)
hold                            -0.4 ps at FF, functional, 1 of 21,701 endpoints
                                (``u_scheduler.members_q[0]`` to ``lead_negative[0]/D``); shift +0.8 ps
electrical (slew)               27 pins over 320 ps at SS (25 at TT, 26 at FF), worst 487.2 ps at SS and
                                519.8 ps at FF at ``_68834_/A2``
ir                              VSS 1.51% against 1.5% (10.6 mV at ``wire15801``), VDD passes
lvs, routing, macros, power,    pass
bench, coverage, rtl, equiv,
crossings, sdc, clocks
==============================  ==========================================================================

drc passes (313 of the die's 1,564 windows, as sign-off draws them), mutants pass (2 of 2; survivors 5 and 10 are
the README's two), gatesim 24 of 24 and goals pass; levels fails, since the partition's report says FAIL. The run
took 81 minutes beside the partition's next layout (mutants 61 of them) and printed SIGNOFF FAIL: 25 checks
passed; ir, slack, electrical and levels failed. Figures are in ``runs/signoff.csv`` (setup +23.6 ps, hold -0.4
ps, power 116.96 mW, cell area 7,730.5 um2).

The worst slew net is that of ``eco_slew_15``, a BUFx8 that the first repair put beside a driver with no larger
size, with 27 loads up to 150 um away: the buffer's net had no wires to judge it by until the stage's last
extraction, and the repeater step, which read only the violator report, never saw it. Commit b0c256b judges the
rounds' buffers by their reach and gives those over 50 um a repeater halfway; it has not run. The hold miss is a
path whose cells are all of the slowest flavor, which met the stage's 2 ps margin for hold buffers on the detailed
route's wires and moved by at least 2.4 ps with the whole route after them; no threshold swap can mend it, and the
stage has no hold buffer after its whole route. The misses of both levels are rows of ``signoff/pending``, with the top's levels check, which reads the partition's
verdict.

The top after its routed stage is ``runs/fhc_top_routed_35.png``.

The project's own checks (``flow/scripts/own_checks.sh``) on the two routed levels: 10 of 11 pass. Floorplan and
scan targets (utilization 56.5% of 58% in the partition, 52.0% of 52% at the top), threshold share (SLVT 9.3% and
9.1%), scan shift (13 of 13 and 109 of 109 chains), four-state reset (5 of 5 and 10 of 10) and the Gray-bus spread
(9 of 9 in the partition, 72 of 72 over the eight instances, ``runs/gray_spread.rst``) pass. Flat timing over both
levels fails functional hold at FF: -1.8 ps from ``u_lane3/u_entry_port.ent_data[101]`` to
``u_boundary3/entry_data[101]/D``, four such paths of that instance's entry port and the top's -0.4 ps path; the
top's sign-off, which reads the partition's views, sees only the last. Flat setup +14.3 ps at SS, shift-mode hold
+0.8 ps at FF; core skew 70.9 ps and insertion 530.9 ps (limits 100 ps and 595 ps); lane clock skew 56.8 ps and
insertion at most 303.2 ps in each instance (80 ps and 350 ps).

What was not run
----------------

The partition's routed stage was started again with commit b0c256b in a build folder of its own (8 threads,
beside the top's sign-off), from this record's detailed route: the first repair added 136 slew buffers, 35 of them
repeaters (32 more than at cae1fc7, on the nets of the rounds' buffers), and 2 hold buffers; the whole route then
went from 19,180 markers after its first iteration to 3 after its ninth, and still 3 after its eleventh, when the
run was stopped unfinished with the session; nothing of it was judged. The top has not run with e0a3262 or b0c256b; no ``make signoff`` from a clean clone was run on the mended design. The bench figures (lane
throughput 1.000, return throughput 1.000, return latency 13 cycles, the 4 us completion case) come from the top's
sign-off benches on the mended RTL (bench check, 24 of 24).
