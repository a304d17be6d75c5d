Five mends of release 1.0, laid out on both levels
==================================================

Release 1.0 (commit 34925ad) had four RTL faults that a legal sequence at the top's ports brings out, and shift-mode
constraints that contradicted the plan. Each was mended at its cause (commit 644015b, with the tests of 86cff80 and
31630fc), and both levels were laid out again from synthesis. Neither is signed off yet: the partition misses
setup and hold by a few picoseconds after its whole route, and the top's layout did not reach its detailed route in
this record.

The faults and their tests
--------------------------

=====================================  ==============================================  ==============================
fault                                  mend                                            test, result on release 1.0
=====================================  ==============================================  ==============================
a core reset during a stall: the lane  the stall is cleared only by the end of the     partition ``stall_core_reset``
comes back on its stale frame count    lane's run or a lane reset, no longer by a      and ``stall_core_reset_early``
and sends misplaced samples            core reset (``fhc_lane_up_control``)            fail: "lane_up high before
                                                                                       fresh sync"
a lane enabled again inside the        the lanes that left since the symbol's first    top ``rejoin_within_symbol``
symbol it left sends data again in     burst stay zeroed, out of the deskew and of     fails: lane 5 in the sweep
that symbol                            ``LANE_STATUS`` to the symbol's end             again in symbol 11, data from
                                       (``fhc_scheduler``)                             burst 11
a ring reset while a lane clock is     the ring reset's copy in the destination        partition
stopped writes an old value into       domain clears the acknowledge                   ``ring_reset_clock_stop``
``CONTROL`` when the clock returns     (``fhc_cfg_handshake``; ``fhc_status_capture``  fails: ``CONTROL`` 0x1A7, not
                                       has the same structure and the same mend)       0x110
a core reset can count a false         the read pointer moves by more than one Gray    ``tests/pointer_steps.sh``
overflow                               step only while the lane cannot write, so a     fails in ``core_reset``: "read
                                       core reset holds it until the lane has ended    pointer of AxC 0 went from
                                       its run (``fhc_lane_elastic_buffer``)           Gray 1111 to 0011 ..., lane
                                                                                       writing"
shift-mode hold timed into every       paths from registers into each first stage      ``tests/shift_sync_hold.tcl``
synchronizer's first stage             keep the functional 800 ps bound, hold not      fails on release 1.0's shift
                                       timed, with the proof in the constraints        constraints: 82 first stages
                                                                                       of the partition and 6 of the
                                                                                       top with hold timed
=====================================  ==============================================  ==============================

The false overflow needs two synchronizers to move apart, which RTL simulation never does, so its test is a check of
the crossing: a monitor bound into the elastic buffer fails when a pointer's Gray code changes by more than one bit
at an edge while the far side can take it. ``tests/pointer_steps_fails.sh`` and ``tests/shift_sync_hold_fails.sh``
(both in ``make test``) run the two checks on release 1.0's form, which they must fail, and on the current one, which
they must pass.

Layout of the partition
-----------------------

Both levels were synthesized again from the mended RTL with the flow of release 1.0 on 6 to 14 threads (the flow's
results do not depend on the thread count, record 33). The partition's detailed route took 114 minutes on eight
threads beside other work, from 14,112 markers to none in ten iterations (record 33: 39 minutes). Its routed stage
then left the partition with setup +8.3 ps and hold +0.5 ps by its own reports, after 633 threshold swaps and 8 hold
buffers, and routed 154 nets locally to no marker of the router's.

The partition's first sign-off on that layout was stopped once three checks had failed:

==============================  ==========================================================================
check                           first layout of this record
==============================  ==========================================================================
electrical                      slew over the 320 ps limit at 117 pins at SS (32 at TT, 43 at FF), worst
                                420.5 ps at ``u_elastic_buffer.g_fifo[3].g_row[3].row_word[5]/SI``
lvs                             one short, ``net1561`` to ``net2085`` on M4, at (37.09, 86.02) um
routing                         the tile reports listed 49 markers (corner spacing, end-of-line keep-out,
                                min width and the short) around (28 to 38, 74 to 106) um
==============================  ==========================================================================

The worst slews are scan inputs fed from a flop 60 um away in the same row (``row_word[83]`` at x = 77 um to
``row_word[5]`` at x = 17 um): the chains are stitched by clock net, and each clock gate of the elastic buffer's
rows drives flops spread over the row, so a chain steps from one gate's group to the next across it. The
partition's routed stage had no slew repair, which the top's has had since record 26, and its local routes, which
had passed sign-off in records 20 to 27, left markers that the router does not see, as the top's did in records 26
and 27. The partition's routed stage now takes both of the top's remedies (commit b5c76ef): the slew repair in
rounds against 90% of the limit, and, with any net to route, the whole partition routed again with its guides.

Second layout of the partition and its sign-off
-----------------------------------------------

With commit b5c76ef the routed stage sized up 12 drivers and added 104 buffers (3 of them repeaters halfway on
wire-bound nets) in three rounds, added 8 hold buffers, and routed the whole partition again from its guides: 14,278
markers after the first iteration and none after the ninth, 66 minutes on 14 threads. Clock wire went from
39,090 um to 39,099 um, no clock net grown.

``signoff run signoff/fhc_lane.toml --record`` at b5c76ef (figures in ``runs/signoff.csv``):

==============================  =====================================  =====================================
check                           record 25's layout (release 1.0)       this record
==============================  =====================================  =====================================
setup, SS                       +10.2 ps                               -11.2 ps, 5 of 17,703 endpoints
                                                                       (``g_fifo[0].read_pointer_reg[2]`` to
                                                                       ``head_data[863]``)
hold, FF (both modes)           +2.1 ps                                -0.4 ps, 1 endpoint
                                                                       (``g_fifo[6].g_row[2].row_word[125]``
                                                                       to ``row_word[123]/SI``)
electrical (slew)               pass                                   pass
lvs, routing, drc               pass                                   pass
power                           5.05 mW                                5.06 mW
cell area                       5,751.1 um2                            5,717.4 um2
verdict                         SIGNOFF PASS                           SIGNOFF FAIL, 26 checks pass, slack
                                                                       fails
==============================  =====================================  =====================================

The routed stage runs its threshold swaps and hold buffers before it routes the whole partition again, and its own
last report (setup +8.3 ps, hold +0.5 ps) is read before that route, so nothing repairs what the new wires move.
The three misses are rows of ``signoff/pending``. A timing repair after the whole route, as swaps of threshold
flavour that need no new wire, is the next step; the partition's views, and so the top from its tree on, follow
from it. The partition's mutants: 27 of 30 caught, the one new survivor is listed in the README.

The partition after the whole route is ``runs/fhc_lane_routed_34.png``.

The top
-------

The top was synthesized and placed with the partition's placed views (as in every record), and its tree and
global route ran with the views of the partition's second layout, on 14 threads: tree 7 minutes, global route 42
minutes. By the global-route stage's own reports, with estimated wires: no
overflow (16.6% of the routing resource used), setup +10.1 ps at SS after repair (from -140.6 ps on 318 endpoints,
171 cells resized, 34 buffers), 965 hold buffers for the functional mode (823 endpoints, worst -54.6 ps at
``u_lane1/scan_in[5]``) and 1,054 for shift mode (529 endpoints, worst -89.6 ps at ``scan_out[44]``), hold +10.0 ps
after them against the flow's margin. The shift-mode count is three times record 26's 338; its endpoints were not
read in this record. The detailed route had started when this record was written, and no later stage of the top
has run on the new layout. Since the partition's views will change with its timing repair, the top runs again
from its tree.

What was not run
----------------

The project's own checks and flat timing have not run on the new layouts, the top has no sign-off on them, and no
``make signoff`` from a clean clone was run. The bench figures (lane throughput 1.000, return throughput 1.000,
return latency 13 cycles, the 4 us completion case) come from the sign-off benches on the mended RTL.
