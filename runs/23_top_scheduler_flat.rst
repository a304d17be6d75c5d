The top from synthesis with the scheduler change, flat timing with the partitions' wires
========================================================================================

The top ran through every stage again from synthesis, with the scheduler change that fixes review findings R3-7
and R3-12 (merged at commit e67ecfe) and the flow of commit 4e8d502, on ten threads to placement, twelve to the
global route and fourteen for the detailed route. The partition's databases and views are those of record 21.
Before the run, record 22's layouts were read again for the causes of its misses; those readings are the first
sections below.

Flat timing lost the partitions' wires
--------------------------------------

Flat over both levels, record 22 read hold -63.8 ps at SS, the worst at the partitions' own registers and at the
top's boundary registers behind them, while each level met hold in its own sign-off. The worst boundary path,
``u_lane0/u_entry_port.ent_pos[9]`` to ``u_boundary0/entry_pos[9]``, had 0.4 fF on the partition's inverter
output, where the partition's own parasitics give 4.4 fF. ``tests/flat_timing.tcl`` read the top's SPEF again
after the merged file of both levels, and each ``read_spef`` replaces the last: every partition net was left with
pin capacitance alone. The clocks of the partitions then arrived up to 70 ps early, which is also why the check
read 24.2 ps of lane skew and 207.1 ps of insertion for every instance since record 14.

The check now counts the annotation once everything is read, and ``FLAT_PROBE_REREAD`` reads the top's file again
and fails it (256,766 drivers without parasitics against a limit of 7,762). On record 22's files:

==============================  ===================  ===================
flat, record 22's layouts       before the fix       with the fix
==============================  ===================  ===================
setup, func SS                  +7.3 ps              +7.3 ps
hold, func SS / FF              -63.8 / -61.7 ps     -22.3 / -25.8 ps
hold, shift SS / FF             -50.5 / -24.4 ps     -26.4 / -10.3 ps
core skew, SS                   105.6 ps             102.4 ps
lane skew / insertion, SS       26.1 / 207.0 ps      38.1 / 256.1 ps
==============================  ===================  ===================

What is left of flat hold lies at scan inputs: ``scan_in`` ports into the partitions' first scan flops (func SS
-22.3 ps at ``u_lane1/...row_word[11]/SI``) and into two top chains in shift mode (-13.9 ps at
``u_regroup_write1.next_low[1]/SI``). The partition's timing view carries one arc per pin, from the slow side of
its paths: its ``ent_pos[9]`` arc reads 299 ps at SS where the partition's own early path is 270 ps, and its
scan inputs' hold reads easier than the netlist by up to 26 ps. The flow now asks the scan inputs for 30 ps more
hold at the global route and routed stages (``::flow_scan_hold_extra``); sign-off reads the constraints as before.

The core skew's 102.4 ps comes from the SRAMs: the top's registers arrive at 447 to 496 ps (p1 to max, mean of
early and late), the partitions' at 425 to 480 ps and the 20 SRAMs at 393 to 458 ps, the earliest
``g_bank[13]``. Without the SRAMs the flat skew is 70.2 ps. The SRAM read paths had 117 ps of setup slack (worst
``g_bank[0]`` to ``u_bank_select.word[6]``), and the SRAM inputs' hold at FF 3.0 ps: the SRAMs are now clocked 50
ps ahead of the registers instead of 60.

The spot, read again
--------------------

Record 22 laid its seven routing markers to the hold buffers of the section table's inputs. Its layout says
otherwise. Of the 268 hold buffers within x = 615 to 628.5 um and y = 136 to 152 um, 261 came from the global
route's repair and none drives an SRAM pin: they sit on the FFT return ports' paths (``fftr_data[4]``: port,
hold buffer, port buffer, hold buffer, repair buffer, hold buffer, ``u_compressor.input_data[4]``) and on scan
inputs of the section table's flops. The FFT, C-plane and MAC buses come up from the south edge over the
partitions on M6 and M7 and land there, at the corner of the lower table. In the routed layout ``fftr_data[4]``
runs from its pin at x = 633.2 um west and north in dozens of M6 and M7 jogs round the partitions' power via
stacks to x = 622 um (5.3 kOhm, 54 fF, against 1.9 kOhm and 22 fF for a straight M7 wire), and its path has 167
ps of hold slack in shift mode with the four hold buffers that the global route's estimate asked for.

The floorplan now has no rows in the corner (10 um by 9.4 um before the lower table's pin edge, from the partition
row to 6 um above the table's foot); the taps end the cut rows. The placement put no cell there.

Hold buffers by path in record 22's routed top (3,708 in all):

=============================================  =========
path                                           buffers
=============================================  =========
partition output to a top register's D         1,389
top register to a scan input (SI)              1,197
input port to a register's D                   377
top cell to another cell's input              404
partition output to an output port             107
input port to a partition pin                  100
input port to another cell input               102
top register to an SRAM input                  31
top cell to an output port                     1
=============================================  =========

Slew
----

Of record 22's 139 pins over 320 ps at SS (sign-off counted 136), most are ordinary cell pins between 320 and 370
ps, on nets whose routed slew came out more than 15% over the global route's estimate; the worst are on the FFT
and MAC port nets above (``hold17509/A`` 488 ps, ``input146/A`` 453 ps). The top's global route now repairs slew
with a 30% margin. The port nets' detours are not seen by the global route's estimate and are not repaired by it.

Synthesis to global route
-------------------------

The scheduler change adds 12 flops to the top. Placement (ten threads) left no cell in the cut corner. The tree's
target was 443.6 ps with the partition pins at their published 147.6 ps and the SRAMs 50 ps ahead; it took 411
functional and 61 shift-mode hold buffers. The global route had no overflow (16.5% of the tracks, M6 22.8%).

=========================================  ======================  ======================
top, global route stage                    record 22               this run
=========================================  ======================  ======================
balance target, core clock                 550.8 ps                530.8 ps
SRAM chains after the balance              538 to 582 ps           517 to 541 ps
slew repair                                15% margin              30%: 651 nets, 1,194 buffers
cells sized down for area                  -                       4,904 (-71 um2), setup 10.2 to 5.1 ps
hold buffers, functional / shift           1,583 / 1,539           956 / 985
utilization after the stage                -                       52.16%
=========================================  ======================  ======================

The area taken back by sizing down (71 um2) is about what the slew repair's buffers added, and the hold buffers
that the wider scan-input margin did not add (about 55 um2 fewer than record 22's) leave the utilization where it
was: 52.16% against 52%. By unit of the top's cell and SRAM area (66,388 um2 of core outside the partitions): SRAMs
40.2%, logic 9.7%, repair buffers of placement 0.6%, long-wire buffers 0.5%, hold buffers 0.3%, the taps' end cells
0.3%, clock buffers 0.3%.

Detailed route
--------------

Fourteen threads, 68 minutes, peak 19.7 GB. The route ended without a marker in its 22nd iteration, where record
22's stopped at 24 iterations with 6 markers, all at the corner that is now cut.

=================================  =========  =========  =========  =========  =========
detailed route, top, markers       iter. 0    iter. 1    iter. 11   iter. 14   iter. 21
=================================  =========  =========  =========  =========  =========
record 22                          110,049    6,372      71         20         6
this run                           88,203     6,046      112        18         0
=================================  =========  =========  =========  =========  =========

The route has 969,095 um of wire (record 22: 962,658 um).

Routed stage and sign-off
-------------------------

The routed stage found setup at -172.5 ps on the extracted route and took it to +6.0 ps with 3,091 threshold swaps
(record 22: 109). Functional hold was -14.0 ps at ``u_lane1/scan_in[8]`` against the scan inputs' extra 30 ps (a
partition pin, which the stage does not buffer; +16 ps by sign-off's constraints). It put 9 hold buffers on
shift-mode misses and routed their 18 nets locally: the router left one marker, an M2 short between ``_11005_``
and ``eco_hold_8_net18486``, and the stage's one round at the top kept it.

``signoff run signoff/fhc_top.toml --record`` on this layout (commit 4fdc9ec's checkout, flow of 4e8d502) printed
SIGNOFF FAIL with 23 checks passed:

=========================  ===========================================================  ==================
check                      this run                                                     record 22
=========================  ===========================================================  ==================
slack                      pass: setup +6.3 ps (SS), hold +2.6 ps (FF) in both modes     +7.3 / +1.6 ps
drc                        no marker on 313 of 1,564 windows; fails only on the stale   2 markers
                           pending row of record 22
routing                    2 markers, 1 short, both from the local route (open)          7 markers, 2 shorts
lvs                        1 short (open)                                                2 shorts
electrical                 slew: 2,139 pins over 320 ps at SS, 431 at TT, 137 at FF;    136 / 13 / 13
                           capacitance: 1 pin at FF (wire13007/Y, 98.5 fF)
clocks                     slew 77.5 ps at TT at 2 pins (limit 60 ps)                   49.9 ps
ir                         VSS 1.54% (limit 1.5%), VDD passes                           1.39%
bench, gatesim, mutants    pass (24 of 24, 24 of 24, 28 of 30 and 19 of 20)             pass
rtl, equiv, grid, power    pass                                                         pass
=========================  ===========================================================  ==================

Most of the electrical, clock and drop misses trace to the sizing down at the global route. It took 200 drivers
of wide nets to BUFx2 or the regular threshold (``place11730``, 101 loads, from BUFx10 to BUFx2; 259 of the 311
output port buffers to the regular threshold), and it ignores slew. On the extracted route the stage then swapped
3,091 cells back to faster flavors for setup (SLVT 8.0% to 12.7%). The flat reset bound below goes through three of
those buffers. The step is out of the flow (commit 9949418), and the top's global route and everything after it
run again from this run's tree.

The project's checks
--------------------

``flow/scripts/own_checks.sh``: 9 of 11 passed. The top's utilization is 52.2%. Floorplan and scan targets
otherwise pass (9,249 scan flops on 108 chains, longest 828), SLVT 12.7%, scan shift, four-state reset and the
Gray-bus spread of all eight instances (72 of 72, the same figures as record 22). Flat over both levels, with the
partitions' wires:

==============================  ===================  ===================
flat, both levels               record 22, fixed     this run
==============================  ===================  ===================
setup, func SS                  +7.3 ps              -73.3 ps
hold, func SS / FF              -22.3 / -25.8 ps     +7.9 / -25.0 ps
hold, shift SS / FF             -26.4 / -10.3 ps     +23.1 / -11.2 ps
core skew / insertion, SS       102.4 / 531.6 ps     110.6 / 546.3 ps
lane skew / insertion, SS       38.1 / 256.1 ps      38.1 / 256.1 ps
==============================  ===================  ===================

The setup miss is the 800 ps bound on ``rst_core_n`` into ``u_lane6/u_core_reset``, which runs through three of
the repair buffers that the sizing down took to BUFx2 (115 to 150 ps each at SS) and then the partition's own
hold buffers; every other setup endpoint meets. The core skew runs from the SRAM ``g_bank[1]`` at 399.7 ps to
``u_scheduler.return_pos[61]`` at 510.3 ps (mean of early and late at SS): the SRAMs' median arrival stayed 51 ps
ahead of the top's registers, as in record 22, and their spread (400 to 446 ps) sets the skew. The global route's
balance saw the SRAM chains within 14 ps of their target; the lead of 50 ps did not move them on the route.

The flat hold misses at FF were read after the sign-off (``report_checks`` on the same files). The functional ones
(24 endpoints, -25.0 ps at ``u_boundary3/entry_data[106]``) are the partition's ``ent_data`` outputs into the top's
boundary registers: the partition's fast view carries one arc per pin, later than its early path, so the top's
hold repair saw them met. The shift-mode ones are the removal checks of ``u_core_reset`` from ``rst_core_n``
(-11.2 ps and -4.0 ps), a path of the top alone, which the top's sign-off meets; the flat check takes the test
clock's mean arrival over the partitions' registers too, which moves the port's reference (not checked further).
The scan inputs no longer miss.

Next
----

The run from this tree without the sizing down is the next record. Still open besides: the SRAM chains' spread
on the route (the skew), the utilization (0.2% over), the local route's markers where a hold buffer lands (two
local routes at the top since commit 3818347), the partition's fast view for hold at its outputs, and the FFT and
MAC port nets' detours over the partitions.
