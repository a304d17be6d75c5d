Registered partition edge, hold margins and the partition to GDS
==================================================================

The partition ran from synthesis to GDS on the RTL of commit ee1877f (the registered entry port) and the flow of
commit 03dc738, at eight threads beside other runs. Record 17 had shown that the ``ent_ready`` paths into the
elastic buffer's 900 head registers could not meet the 450 ps port budget by repair (-73.3 ps at global route
before repair, -30.9 ps at sign-off in record 16). ``ent_ready`` is now a grant captured by one flop, and the port
sends one beat two cycles after a grant, so the head registers' enables start from flops.

The flow's hold margins changed at the same time. After the tree the margin was 15 ps, and 3,053 endpoints, nearly
all scan inputs a few picoseconds short of it, took 3,063 buffers. The tree now repairs with 5 ps, and global route
repairs both modes with 10 ps on its own parasitics (shift mode in a session of its own that routes globally
again). The outline is 1.65 times as tall as wide and its width lies on the top's 0.432 um grid.

====================================  ==========================  ==========================
partition                             record 15 (fd63a9c)         this run (03dc738)
====================================  ==========================  ==========================
synthesis                             30,648 cells                30,416 cells, 4,631 um2
outline                               84.89 x 123.93 um           80.78 x 131.76 um (10,644 um2)
placement setup                       +2.07 ps                    +44.78 ps
tree setup / hold                     +0.23 / +15 ps              +35.65 / +5.08 ps
hold buffers after the tree           3,063 + 683 (shift)         23 + 535 (shift)
global route setup after repair       +3.4 ps                     +10.0 ps (from +5.17 ps)
hold buffers at global route          (func only)                 380 + 55 (shift)
detailed route                        20,362 to 0, 10 iterations  14,880 to 0, 6 iterations (73 min)
routed setup / hold, flow's own       -                           +14.74 / -0.41 ps
threshold swaps                       252                         0 for setup, 0 for hold
utilization after routing             60.3% (own check fails)     55.9% (own check passes)
====================================  ==========================  ==========================

A buffer for the one hold path left after routing would need routing. The router's pass after an incremental global
route ripped up the whole partition (6,867 markers at 60% of its first iteration), as in record 15, because the
global router starts with no routes of its own after the database is read. The repair stage now fixes hold by
threshold swaps toward slower flavors where the setup paths through a cell keep 20 ps; here the three cells on the
path could not be slowed.

Partition sign-off
------------------

``signoff run signoff/fhc_lane.toml --record`` on this route: SIGNOFF FAIL with 25 checks passed, among them
clocks, electrical, sdc, drc, lvs, routing, grid, ir, power, equiv, gatesim, bench, coverage, mutants and the
outline goal (10,644 um2 against 10,850 um2). Setup is met for the first time (+14.7 ps at SS). Two checks fail:

=============================  ==========================================================================
item                           worst
=============================  ==========================================================================
hold/shift/SS                  -17.1 ps, ``scan_in[0]`` into a row register's scan input, 2 endpoints
hold/func/SS                   -0.5 ps, the same path, 1 endpoint
output_hold/shift/FF           -5.7 ps, ring outputs, 15 of 200 (-17.7 ps in record 16)
rtl registers                  6,493 of 8,775 registers differ and 5,561 are unmatched, all in the elastic buffer
=============================  ==========================================================================

The hold misses sit on port paths, whose budgets count from the mean clock arrival: global route repaired them with
10 ps on its own parasitics, and the routed clock came out later at the row registers. The rtl misses are all in the
elastic buffer: the AxC 1 FIFO and its head differ, and the other FIFOs' registers are unmatched. The netlist names
the eight 4-bit pointer arrays as two groups of 16 bits (``read_pointer[0][0]`` to ``read_pointer[1][15]``), but a
synthesis of record 16's RTL (commit fd63a9c) names them the same way and that run passed, so the cause is not
found. Gate simulation of the routed netlist passes 16 of 16.

The project's own checks of the routed partition: floorplan and scan targets pass (utilization 55.9%, 8,782 scan
flops on 12 chains, longest 786), SLVT 10.0%, scan shift 13 of 13, four-state reset 5 of 5, Gray-bus spread 9 of 9
(at most 9.6 ps, 373.4 ps from launch).

Flat parasitics
---------------

The flat timing and Gray-bus scripts read the top's SPEF and then each partition's with ``read_spef -path``. OpenSTA
keeps one set of parasitics per corner and each read replaces the last, so the partitions were timed without
wires. On the routed levels of record 15 a lane register's clock arrival reads 207.1 ps with no SPEF, 241.2 ps after
the partition's file, and 207.1 ps again once the top's file is read after it: the flat script's lane clock figures
(24.2 ps and 207.1 ps for every partition, the same as record 14) were those of bare cells. The scripts now merge the
levels' files into one (``tests/merge_spef.py``, 1.3 GB for the whole chip), with each partition's nets under its
instance path and its ports as the instance's pins. Read that way, the lane register reads 241.2 ps and the top
register 369.1 ps, and 414 drivers are left without parasitics. The script stops when they exceed 1% of the
instances (8,364 of about 836,000): with a partition SPEF cut to its first 2,000 nets it reported 268,422 and
failed. No flat figure over both
levels of this route has been measured yet.
