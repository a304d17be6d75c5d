Both levels again from an empty build folder, and the partition's early view
============================================================================

The build folder was empty at the start of this run: every stage of both levels ran again from the committed
files. The partition and the top's synthesis to placement ran with the flow of commit b84ccbf on seven threads, two
stages side by side; the top's tree, global route and detailed route ran on twelve threads with the early view of
commit 7c1f677 (below). The run was cut off by the end of its session during the top's detailed route: the top's
routed stage, GDS, sign-off and the project's own checks were not run on this layout.

The partition, rebuilt
----------------------

The partition went from synthesis to GDS in 2 h 12 min (detailed route 1 h 42 min on seven
threads). ``signoff run signoff/fhc_lane.toml --record`` printed SIGNOFF PASS with 27 checks passed, and
the 14 figures it writes to ``runs/signoff.csv`` came out equal to record 21's to the last digit: setup +10.2 ps
at SS, hold +2.1 ps at FF, 30,500 cells, 5,751.1 um2 of cells, 263,161 um of wire, 5.05 mW. The top's placement also repeated record 23's: the tree's target of 443.6 ps, 411
functional and 61 shift-mode hold buffers at the tree, and at the global route 651 nets with slew misses repaired
by 1,194 buffers.

The partition's early view
--------------------------

Record 23's flat hold misses at FF (-25.0 ps at ``u_boundary3/entry_data[106]``) lie on the partition's
``ent_data`` outputs into the top's boundary registers. OpenSTA's ``write_timing_model`` gives each clocked output
one arc per clock edge, from the latest of the paths that reach it (its clocked-output arcs are taken on the max
side only), so the top's hold repair read those outputs as changing later than they do. The view stage now
measures, per output, clock edge and transition, the earliest arrival less the latest, without the derates and
the ports' loads as the model is made, and ``flow/scripts/early_view.py`` writes an early view with the arcs moved
by that much. The top's stages read it with ``read_liberty -min`` in each corner: a trial on the placed top moved
``u_lane0/lane_hfn[0]``'s min arrival at FF by -7.2 ps (the shift of -7.6 ps, derated by 0.95) and left its max
arrival as it was. ``tests/early_view_fails.sh`` (in ``make test``) checks one arc's move and that the writer
stops on a shift list with one output left out and on a positive shift; both stopped it.

=====================================  ===========  ===========  ===========
largest shift of an output arc         SS           TT           FF
=====================================  ===========  ===========  ===========
placed partition (ideal clocks)        -15.6 ps     -            -7.6 ps
routed partition                       -25.2 ps     -16.8 ps     -12.5 ps
=====================================  ===========  ===========  ===========

At FF the largest shift (12.5 ps) is half of record 23's flat miss (25.0 ps): the view does not account for the
whole difference, and the flat check on a route with it has not run. The sign-off command reads the late views
only, as before.

Top, tree and global route
--------------------------

=========================================  ======================  ======================
top, global route stage                    record 23               this run
=========================================  ======================  ======================
sizing down for area                       4,904 cells (-71 um2)   none (out since 9949418)
setup after repair                         +5.1 ps                 +10.2 ps
hold buffers, functional / shift           956 / 985               1,255 / 455
utilization after the stage                52.16%                  52.22%
=========================================  ======================  ======================

The functional hold repair took 299 buffers more than record 23's (worst before repair ``u_lane2/scan_in[7]`` at
-60.2 ps); which endpoints took the added buffers was not read. The shift-mode repair found 471 endpoints and took
455 buffers. The utilization after the stage, by class of the top's
cells and SRAMs over the 66,387.7 um2 of core outside the partitions: SRAMs 40.20%, logic 9.75%, repair and port
buffers 1.29% (7,612 cells), the taps' end cells 0.39%, clock buffers 0.31%, hold buffers 0.28% (2,525 cells):
52.22%, 143.8 um2 over the 52% limit (read with a script outside the repository on ``7_grt.odb``).

Detailed route and routed stage
-------------------------------

Twelve threads, 1 h 54 min, peak 18.7 GB (record 23's route took 68 minutes on fourteen). The route ended without
a marker in its 17th iteration:

=================================  =========  =========  =========  =========  =========  =========
detailed route, top, markers       iter. 0    iter. 1    iter. 2    iter. 3    iter. 5    iter. 16
=================================  =========  =========  =========  =========  =========  =========
record 23                          88,203     6,046      -          -          -          -
this run                           62,285     4,961      2,662      971        438        0
=================================  =========  =========  =========  =========  =========  =========

The routed stage read setup at -168.1 ps on the extracted route and took it to -7.1 ps with 1,143 threshold swaps
in three rounds; a fourth round found no cell to swap, so setup stays 7.1 ps short in the stage's view. It put 7
hold buffers on shift-mode misses (one endpoint refused in each of two rounds, ``u_lane1/scan_in[5]``, a partition
pin, at -38.3 ps against the scan inputs' extra 30 ps of the flow) and routed their 12 nets locally with no
marker. Its closing report read setup -7.1 ps and hold -8.3 ps in the flow's functional view, with its extra
margins, and hold -0.6 ps in shift mode at ``u_top_regs.u_control.u_request_sync.sync_first``.

What stands
-----------

The partition passes sign-off again, with the same figures from an empty build folder. The top's routed stage
ended with setup and hold short of zero in its own view, and the session ended while its GDS was being written:
the top's sign-off and the project's own checks were not run on this layout, so record 23's sign-off misses and
flat figures stand as the last judged. Against record 23 the setup repair after routing needed 1,143 swaps rather
than 3,091 and the detailed route ended in 17 iterations rather than 22; whether the early view removes the flat
FF hold miss is not known. Utilization stays over its limit by about 0.2% on this flow.
