Seven mends laid out once: both levels from synthesis
=====================================================

Two more faults of release 1.0 were mended (commit 0b1ee23) beside the five of record 34, and both levels were
laid out from synthesis with all seven. Three flow and sign-off changes went in ahead of the top's layout, each
from a cause read on record 35's databases.

The RTL (commit 0b1ee23)
------------------------

- ``fhc_section_table``: each table's epoch is a two-bit count, stepped by every claim and every release. A
  release computed from the time comparison in the three cycles before is void when the count has moved. The
  one-bit epoch was toggled by the scheduler time's release and toggled back by a waiting descriptor's claim one
  edge later, so the stale request matched and freed the table just claimed. Top test ``table_reclaim`` (in the
  run of ``lane_clock_stop``): at 38648ab ``SECTION_TABLES reads 106c026c, expected 106c and 126c``; passes now.
- ``fhc_cfg_handshake`` and ``fhc_status_capture``: the acknowledge reaches the ring side gated by the ring reset's
  copy in the destination domain, which asserts at once, so after a ring reset both sides read 0 whatever the
  destination clock does. Partition test ``ring_reset_then_write``: at 38648ab ``register 01 reads 000001a7,
  expected 000000c5``; passes now. Its second phase, a write and then a ring reset with the clock stopped, passes
  on both.
- The crossing lists name the ring-reset copies that gate the acknowledge toggles (``--only crossings`` on both
  levels' placed netlists: pass, after a first run that found them unlisted).

On that RTL, ``signoff run ... --only lock,design,bench,coverage,mutants`` passes on both levels: partition bench
17 of 17, mutants 27 of 30 (control 18 of 20); top bench 24 of 24, mutants with survivors 5 and 10 as before. The
partition's new control survivor, 100, resets the CONTROL handshake's ring-side state to ``RING_LAUNCHED``: with
the gated acknowledge that state meets an aligned acknowledge in the first ring cycle after the reset and returns
to idle with a done pulse that no request waits for, since the node's first request follows a whole frame of three
flits. That it is unobservable at the ports rests on this reasoning; no proof was run.

The flow and sign-off changes
-----------------------------

- Commit 69e68a2: the top's routed stage gives hold buffers to endpoints within 4 ps (was 2 ps). Record 35's top
  hold miss (-0.4 ps) had met 2 ps before the whole route and lost 2.4 ps to it.
- Commit 6f65c99: the top's M8 straps at a 6 um pitch and 1.2 um wide (were 12 um and 1.6 um). On record 35's
  power grid the VSS M8 strap nearest the band's south edge lay over the partitions (y 135.3 to 136.9 um), and the
  band's first rows reached the next one (y 147.3 um) through 9 um of M5; the worst VSS drop, 1.51%, ran along
  the whole row at y = 139.3 um. The bumps stay where they were (``bump_sources.tcl`` writes the same file).
- Commit 21e88d6: the top's sign-off reads the partition's early view at the fast corner. On record 35's layout,
  timing the path from ``u_lane3/u_entry_port.ent_data[101]`` to ``u_boundary3/entry_data[101]`` at FF: +8.6 ps
  with the plain view, +1.3 ps with the early view on the min side (as the top's stages read it), -1.8 ps flat
  over both levels. ``write_timing_model`` writes each clocked output's latest path and ignores the derates (a
  model written with and without them was the same); the plain view's arc for that output is 11 ps later than
  the flat path. Of the remaining 3.1 ps between early view and flat, 1.6 ps is the top's last clock buffer, slower
  into the view's pin capacitance, and 2.1 ps lies in the partition's path from its clock pin to the output,
  longer in the view than flat (cause not read); not mended.

The partition (commit 0b1ee23's RTL and flow)
---------------------------------------------

``make -j3 build/fhc_lane/routed.gds views-lane build/fhc_top/5_place.odb THREADS=12`` from an empty partition
build (19:40 to 22:09 UTC): synthesis 13 minutes, placement 2, tree 2, global route 3, detailed route 63 minutes
(15,710 markers after the first iteration, none after the ninth), routed stage 65 minutes. The routed stage ran
with ``eco_route.tcl`` of 38648ab: commit 69e68a2 was written as the stage started, and changes the top's margin
alone, so its stage record names the older file's digest.

==============================  ==========================================================================
stage                           figures (by the stage's own reports)
==============================  ==========================================================================
global route                    setup -17.9 ps to +15.6 ps at repair (62 endpoints); two hold repairs
                                with 410 and 42 buffers, worst hold +10.1 ps after them
routed stage, first repair      setup -13.3 ps to +6.3 ps (162 swaps); slew: 3 drivers sized up, 3 buffers
                                (2 repeaters); no hold buffer
whole route                     every signal net routed again, no marker; clock wire 32,883 um before and
                                32,857 um after, no clock net grown
last step, on its extraction    setup -2.3 ps to +17.4 ps (59 swaps); slew: 2 drivers swapped, no pin over;
                                hold +5.1 ps
==============================  ==========================================================================

``signoff run signoff/fhc_lane.toml --record -j 2`` (22:10 to 22:48 UTC): **SIGNOFF PASS**, 27 checks passed
(lock, placement, size, structure, grid, design, lvs, crossings, equiv, rtl, parasitics, electrical, slack,
corners, exceptions, constrained, clocks, sdc, routing, power, ir, coverage, bench, drc, gatesim, mutants, goals).
Setup +17.4 ps at SS, hold +5.1 ps at FF, power 5.05 mW, cell area 5,756 um2, die 10,644 um2, 30,383 synthesized
cells (``runs/signoff.csv``). The layout is ``runs/fhc_lane_routed_36.png``.

The top
-------

``make build/fhc_top/routed.gds THREADS=12`` started at 22:09 UTC with these views, on the top synthesized at
0b1ee23 and placed at 21:15 UTC with the new power grid (floorplan to placement again at 6f65c99, 3 threads). The
tree took 12 minutes. The global-route stage ran from 22:22 to 02:05 UTC (3 h 43 min; record 35: 47
minutes). By its log:

==============================  ==========================================================================
step                            figures
==============================  ==========================================================================
global route                    no overflow; 17.9% of the resource (record 35: 16.6%), M3 28.7% (24.4%);
                                after the repairs 17.5%, 1,169,747 um of wire
core clock balance              557 buffers changed in two rounds; slow corner min 540.6, mean 716.6,
                                max 739.1 ps over 9,159 registers
slew repair (30% margin)        1,152 slew violations, 2,345 buffers in 1,105 nets
setup repair                    1,148 endpoints, worst at +9.8 ps of its 10 ps margin after 456 cells
                                resized and 79 buffers
functional hold repair          2,273 endpoints (record 35: 915), worst -71.9 ps against the 10 ps margin
                                at ``u_boundary4/entry_data[30]``; 1,187 buffers left 218 endpoints at
                                -37.7 ps, and the pass that may cost setup added 320 more, to +5.1 ps
shift-mode hold repair          545 endpoints, worst -135.8 ps; 1,053 buffers, none left
at the stage's end              setup +9.8 ps at SS (functional, estimated wires), hold +10.0 ps
==============================  ==========================================================================

The hold repair runs on one thread: a stack taken twice during it shows each new buffer's parasitics updated
through an incremental global route of the whole top (``updateDirtyRoutes`` into
``FastRouteCore::getOverflow3D``), so its time grows with the buffer count times the top's size; it took about
3 hours of the stage. The path named above met hold by +9.5 ps at FF at the tree with placement parasitics (a
trial on the tree's database), and read -71.9 ps, margin included, after the core clock's balance; why the stage
found 2.5 times record 35's endpoints was not read.

The project's floorplan check on the stage's database (``check_floorplan.tcl`` with ``CHECK_DB`` set to it)
reads the top's utilization at 52.7% against 52% (record 35: 52.0% after routing): a miss before the routed
stage's own buffers. Its other items pass (placement, macro orientation, channels, keep-outs, pin sides, routing
layers, 9,265 scan flops on 108 chains).

The detailed route started at 02:05 UTC and was stopped unfinished with the session.

What was not run
----------------

The top's detailed route (stopped unfinished), routed stage and sign-off, the project's own checks and the
Gray-bus table on this record's layout. ``runs/gray_spread.rst`` is still
record 35's.
