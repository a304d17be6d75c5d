Top's core trunk within M7, hold repair after routing, flat shift mode
======================================================================

The partition's routed stage ran again, since record 20's threshold swaps had been limited to data paths after
its sign-off (commit 9e25958), and once more with the changes below (a run with hold buffers in between was
stopped), which wrote the same database byte for byte (and so the same GDS). The top ran again from its tree with the flow of commit
897ad76, on the routed partition's views, with eight to fourteen threads.

Partition
---------

The routed stage's hold swaps took each cell towards the next flavor with ``_L`` after ``_R``, but in this kit LVT
(``_L``) is the faster of the two: BUFx2 at SS reads 24.4 ps for RVT, 19.1 ps for LVT and 16.1 ps for SLVT. The
swaps now go from SLVT to LVT to RVT. In the partition they find no candidate that setup allows, so its figures
stand.

The stage also gained buffers for the hold misses that remain after the swaps, judged in a session per mode with
sign-off's constraints and the extracted parasitics. With a margin of 6 ps (for what flat timing loses inside a
block) seven scan inputs of the elastic buffer took a buffer each. The buffers legalized and their nets lost their
wires, but the detailed router then routed the whole partition again: its first iteration took 16 minutes on eight
threads and ended with 15,918 markers, as in record 18's repair. The run was stopped, and the buffers now take only
real misses (margin 0), of which the partition has none:

==============================  ==================
partition, routed stage         this run
==============================  ==================
setup after the swaps (SS)      +10.2 ps
hold, functional (FF)           +2.1 ps
hold, shift mode                +8.4 ps
hold buffers after routing      0
sign-off                        PASS, 27 checks
==============================  ==================

``signoff run signoff/fhc_lane.toml --record`` printed SIGNOFF PASS on this layout (27 passed; setup +10.2 ps,
against +16.8 ps in record 20 with swaps on clock cells too, hold +2.1 ps) and wrote its figures to
``runs/signoff.csv``.

Top: the trunk on M4 to M7
--------------------------

With the trunk back under M7 the global router again took its right half round the band. Guides of the trunk's
nets show why: the band's middle row crosses the SRAM pairs, over which only M6 runs across, among the band's
buses, and the first move of the band-wide levels to the rows under the SRAMs put them under an M8 strap, whose
M5-to-M8 via stacks close M6 there. The router went down over the partitions on M7 and across on M6 at y = 90 to
120 um (``clk_trunk_0_0_net`` 276 um for 165 um, ``clk_trunk_1_1_net`` 283 um for 165 um). Core-register arrival
at the slow corner right after the first global route, before any repair:

=====================================  ======  ======  ======  ======  ======
trunk's band-wide levels               min     p1      mean    p99     max
=====================================  ======  ======  ======  ======  ======
band's middle (trial, record 20 tree)  303.1   456.8   577.1   609.2   612.4
under the SRAMs, below an M8 strap     318.4   455.7   527.4   587.3   593.8
band's lowest row, between M8 straps   330.4   470.8   514.8   552.4   555.3
=====================================  ======  ======  ======  ======  ======

The tree's own estimates read 438.8 to 462.7 ps (p1 444.5, p99 458.6) for the last of these. The levels now stand
in the band's lowest row, and the global-route stage balances the core clock again on its own parasitics: each of
the 37 taps, the eight partition pins and the 20 SRAM chains takes delay buffers at its input towards the latest
unpadded group (550.8 ps, the partition pins counted with their published 147.6 ps and the SRAMs 60 ps early),
in up to three rounds with only the changed nets routed again. A target taken afresh each round ratcheted up (588
then 692 ps in a trial); removing buffers after an incremental route left the parasitics unusable (EST-0104), so
the groups only gain buffers, counted from a delay a little above the measured one.

The global-route stage of commit 897ad76 (twelve threads), core registers at SS on the global route's
parasitics:

=====================================  =====================  =====================
                                       before the balance     after it
=====================================  =====================  =====================
core registers, p1 to p99              470.8 to 552.4 ps      533.0 to 585.5 ps
core registers, mean                   514.8 ps               556.0 ps
partition pins plus 147.6 ps           -                      533.6 to 553.5 ps
SRAM pins, earliest eight              -                      477.3 to 481.0 ps
delay buffers added                    -                      161 (125, then 36)
=====================================  =====================  =====================

Setup repair then went from -136.9 ps to +10.7 ps (its margin 10 ps, 19 buffers, 66 cells resized), slew repair
inserted 534 buffers on 299 nets, and functional hold went from -40.8 ps to +10.0 ps (its margin) with 1,583
buffers. Shift-mode hold started at -79.9 ps on 962 endpoints (``u_top_regs.u_lane_mask.value[0]``).

Shift-mode hold then met its 10 ps margin too, with 1,539 buffers. The hold buffers of both modes (3,122, against
853 in record 20) follow the larger insertion, whose on-chip variation the hold checks count on the clock paths
that launch and capture do not share, and they take the top's utilization to 52.2% (the floorplan script on the
global route's database) against 52%.

The detailed route (fourteen threads) started from 110,049 markers, reached 71 after 13 iterations and 6 after 22,
all at one spot (x = 622 to 624 um, y = 140 to 143 um, M2 shorts and M3 spacing beside the rails), and stood at one
M2 short (``net12286`` with ``net17792``) from iteration 28 on; it was still running when this record was written. The
routed stage repairs the nets of the router's last markers by an incremental route, and the detailed router then
routes the whole block again, so the routed stage, the top's GDS and its sign-off on M7 were not run.

The partition's global route ran once more, on an edit of the shared global-route script that its
stage does not execute (the core-clock balance is the top's). Its new database equals the one that its detailed
route was made from in every instance (name, master, location, orientation, status), every net's connections and
every net's global-route guides (33,967 instances, 32,358 nets with guides), so the detailed route was kept.

Flat timing in shift mode
-------------------------

In shift mode one test clock reaches each partition's ``clk_core`` pin through the top's trunk, and its lane and
ring pins almost directly. The partitions' own shift-mode timing, with the clock at every pin at once, does not see
that skew. On record 20's layouts the flat check read -154.5 ps of shift-mode hold at the first stages of the
partitions' Gray synchronizers (``u_lane1/u_elastic_buffer.g_fifo[7].u_write_sync.sync_first[3]``), and, once those
were set aside, -109.3 ps at scan flops' data pins (``u_lane7/u_registers.u_lane_status.read_data[13]/D``).

No register's data pin is in use while the chains shift. Each scan cell selects its scan input: its SE pin is held
at 1 by the mode's constants, and the cell's own conditional checks on D apply only with SE low. The 760 flops
without a scan twin over both levels (synchronizer and reset stages) shift nothing, and no path runs from them to a scan
input. The flat check now leaves data pins untimed in shift mode and times scan inputs, resets and clock gates. It
checks both conditions and fails if either breaks; each probe was run once on record 20's layouts:

======================================  ==================================================================  ======
run                                     condition                                                           result
======================================  ==================================================================  ======
as is                                   79,493 scan cells, none with SE off 1; 760 flops, no path to an SI  pass
``FLAT_PROBE_SCAN=1``                   one scan flop counted among the 760: 1 path to a scan input         fail
``FLAT_PROBE_ENABLE=1``                 one scan cell's SE held at 0                                        fail
======================================  ==================================================================  ======

Shift-mode hold flat then read -20.7 ps (SS) and -19.9 ps (FF), the top's own shift-mode misses of record 20.

Bench cases
-----------

The benches read their cases' figures from ``tests/cases``. The new top test ``empty_sweep_skew`` (review finding
R3-7: lanes spread over 4.797 us, lane 0 back 31 positions into its run) fails on the RTL with 2 stale entries
(burst 0 of symbol 10, AxC 56), and passes at 4.76 us. With the same case at other spreads a second fault shows
(R3-12): a lane that counts as covered only in the scheduler's last scan step is left out of the first sweep. Both
are open in the RTL.
