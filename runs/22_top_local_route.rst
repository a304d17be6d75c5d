Top on M7 through its routed stage and sign-off, local routing after the detailed route
=====================================================================================

The top's detailed route ran again from record 21's global route and tree (the flow of commit 1f41729, twelve
threads), then with the flow of commits ff4c9c1 to 1b99601 (fourteen threads) from the same global route, through
the routed stage, the GDS and sign-off. The partition's databases are those of record 21. The figures of the
sections below are those of commit 1b99601's flow unless a trial is named.

A detailed route that does not end
----------------------------------

The first run reached record 21's single marker at the same spot, an M2 short between ``net12384`` and
``net17792`` at x = 623.6 um, y = 142.4 um, from its 39th iteration on. Its 53rd iteration printed 90% and had not
ended 25 minutes later, where record 21's run had stood for over an hour until its session ended. It was stopped.
The router now stops after 24 iterations, and the routed stage routes the nets of the last markers locally.

=================================  =========  =========  =========  =========  =========  =========
detailed route, top                iter. 0    iter. 1    iter. 11   iter. 14   iter. 21   iter. 24
=================================  =========  =========  =========  =========  =========  =========
markers                            110,049    6,372      71         20         6          6
=================================  =========  =========  =========  =========  =========  =========

It took 76 minutes on fourteen threads (peak 19.2 GB), 962,658 um of wire.

Routing only what changed
-------------------------

The detailed router keeps no wire of an earlier route. On the partition's detailed route, with the wires of six
nets removed and nothing else changed, it assigned tracks for all 161,938 vertical wires again, as in a full route.
The routed stage therefore routes the nets of the last markers and of any hold buffers in sessions of their own
(``local_route.tcl``): every other routed signal net is held for the route as special wiring of its own shapes,
without guides, and gets its wire back afterwards. Two traps of the router showed on the way, both on the
partition's database:

=====================================================  =====================================================
attempt                                                result
=====================================================  =====================================================
router's own pin access, other nets held               signal 11 in ``dbITerm::setAccessPoint`` at its end
no pin access, with new buffers                        signal 6 in ``GuideProcessor::coverPins``
``pin_access`` and the route in one session            first iteration over 7 minutes at 20%, 11 GB
``pin_access`` in one session, the route in the next   six nets in 39 s, no marker
=====================================================  =====================================================

On a copy of the partition's detailed route with a 3 ps hold margin (the stage's margin is 0), the stage inserted
three hold buffers and routed their six nets and one net taken from an earlier marker report (7 nets, the other
32,354 held) without a marker; functional hold went from +2.1 to +3.3 ps, and sign-off's drc passed on that GDS (3
of 3, on 36 of the die's 126 windows). The stage also had its hold buffers looked up by the names given to
``insert_buffer``, which appends a number to them; it now takes the instance that the command returns. The
partition's own stages are unchanged: its detailed route leaves no marker and its routed stage no hold buffer. The
held nets are special wiring to the router, which checks new wires against them with fewer rules than sign-off's
deck applies between two signal nets (see the spot below).

The spot
--------

All of the top's last markers lie in 3 by 3 um beside the left edge of the section table's SRAMs
(``fakeram_256x64``, pins on M4 at x = 628 um), where the placement's repair buffers (``place*``, BUFx3) and the
hold buffers of the SRAM inputs (``hold*``, BUFx2) fill the rows at 89 to 99% over x = 621 to 625 um, against 0 to
45% in the rows 4 um further west. Four of the markers are M3 spacing and a short to the rails' via stacks at
x = 622.4 to 622.6 um, one is an M2 short between two buffer pins with one cell between them.

=======================================================  ===============  ============================================
local route at the spot                                  nets routed      markers
=======================================================  ===============  ============================================
detailed route, iteration 24                             (all)            6
marker nets only (the stage's round)                     8                5 (the router); 7 and 2 shorts (sign-off)
with the nets of every cell within 1 um of a marker      247              9,928, then 700 after 6 iterations, stopped
cells within 2 um spread by a site either side           402              1,509, then 0 after 27 iterations
=======================================================  ===============  ============================================

The spread (249 of 275 cells moved, by up to 6.4 um, legalized with every other cell held) ran first as a trial
and then as the routed stage of the flow on the branch ``spot-spread`` (commit b88714a), with the same counts.
Sign-off on that layout found no short (lvs saw none), but 158 rule markers (corner spacing on M2 to M6, end-of-line
rules on M4 and M5, none a short) around the spot and along the rerouted nets, and 20 setup endpoints at SS missing
by up to 362 ps: the moved repair buffers' nets took detours round the held wiring (``place12244`` to
``u_lane7/scan_in[10]``: 737 ps of wire, 2.2 ns of slew). The router checks its new wires against the held nets'
special wiring with fewer rules than sign-off's deck applies between two signal nets, so a local route of many
nets in a crowded place leaves markers that only sign-off sees; on the partition's trial (7 nets) and on the top's
stage (8 nets) it added none or few. The spread stays off the main flow, and the run was stopped before its drc.
The cause is the placement: the SRAM's input pins need hold buffers, and the rows in front of the pin edge need
room for them (the kit's SRAM views need about 50 ps of hold at every corner, about five buffers an input).

Routed stage and sign-off
-------------------------

=========================================  ===============================================================
top, routed stage (commit 1b99601)         figure
=========================================  ===============================================================
setup at SS, before and after swaps        -120.1 ps, then +7.3 ps (109 cells to their fastest flavor)
hold, functional                           +0.1 ps, then +1.6 ps (1 cell slowed)
hold buffers after routing                 0 (no endpoint below 0 ps in either mode)
filler and decap cells                     114,906
=========================================  ===============================================================

``signoff run signoff/fhc_top.toml --record`` on this layout printed SIGNOFF FAIL with 24 checks passed. Timing
meets its targets in both modes and at every corner, and every miss but slew lies at the spot:

==============================  ==========================================================  =====================
check                           record 22                                                   record 20 (M8 trunk)
==============================  ==========================================================  =====================
setup, func SS                  +7.3 ps (``u_compressor.exponent[1]`` to ``prb_data[121]``)  -0.7 ps (one output)
hold, func and shift, FF        +1.6 ps (``u_scheduler.covered[2]`` to ``return_pos[41]``)   -20.7 ps (SS)
output setup and hold           +23.0 ps (SS), +56.5 ps (shift, FF)                         -0.7 ps
port skew, clk_core at SS       21.5 ps (window 44.4 ps), 0 of 581 port registers over      passed
clock slew at TT                49.9 ps (limit 60 ps)                                       passed
IR drop                         1.39% VDD, 1.37% VSS (limit 1.5%)                           1.39%
routing                         7 markers and 2 shorts at the spot; 0 nets above M7         923 nets above M7
lvs                             the same 2 shorts                                           passed
drc                             2 M3.S.6 markers at the spot                                64 M8 markers
slew at SS                      136 pins over 320 ps, worst ``hold17509/A`` 488 ps           15 pins, 404 ps
levels, goals, rtl, equiv       pass                                                        pass
==============================  ==========================================================  =====================

The slack check failed only on its pending rows of record 20, under which nothing fails now; they are removed.

Flat timing and the project's checks
------------------------------------

``flow/scripts/own_checks.sh`` on the routed levels: 9 of 11 passed. The top's utilization is 52.2% after routing
(limit 52%); its strip rule holds (0 cells in the partition row), its chains are whole (9,237 scan flops on 108
chains, longest 827), SLVT is 8.0%, and the Gray-bus spread of all eight instances passes (72 of 72). Flat over both
levels:

=========================  ==================  ==================
flat, both levels          record 22 (M7)      record 20 (M8)
=========================  ==================  ==================
setup, func SS             +7.3 ps             -57.1 ps
hold, func SS / FF         -63.8 / -61.7 ps    -50.1 / -54.2 ps
hold, shift SS / FF        -50.5 / -24.4 ps    -20.7 / -19.9 ps
core skew, SS              105.6 ps            132.1 ps
core insertion, SS         531.6 ps            466.5 ps
lane skew, insertion       26.1 ps, 207.0 ps   26.1 ps, 207.0 ps
=========================  ==================  ==================

Flat hold is worse than either level's own, which both meet: the partitions' hold views and the top's clock
balance leave less margin across the partition edge than inside each level. The flat check does not print its
worst paths; they were not read for this record.
