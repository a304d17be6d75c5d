Top with boundary registers and a core clock trunk, to global route
===================================================================

The top ran from synthesis to global route at commit 44cdebd, on the partition's views of record 18, at six
threads beside the partition's runs. Its die is 670.30 x 228.96 um (153,472 um2, goal 154,100 um2), with an SRAM
band 89 um deep and 11 core scan chains of about 827 flops for the 1,272 boundary flops.

Placement
---------

The first placement ended at -104.4 ps on the FFT send outputs (``ffts_frame[6]``): the output register stayed
240 um west of its pin, with a repair buffer in the south strip on the way. Its output feeds its own hold
multiplexer as well as the pin, and the step that moves port registers beside their port buffers stopped at any
second load. That step now takes such a multiplexer along (1,079 cells moved, 950 before), and repair buffers that
are legalized into the lane ports' strip go back to the band (20 after placement, 7 at global route). Tie cells per
load are made after global placement: made in the floorplan they stood at the origin and the grid check failed.
Placement then ends at +5.95 ps with no failing endpoint (48,154 cells).

Clock tree
----------

The core clock no longer goes through one stock tree over the band. An H-tree trunk from the ``clk_core`` pin (33
buffers, 32 leaves) feeds 37 taps at the centroids of the registers below them, with port registers on taps of their
own; the tree builder builds only the local trees under the taps (``-clk_nets``). The partitions' and SRAMs' clock
pins hang on trunk buffers through chains chosen by measurement, and about 235 delay buffers bring every tap and chain
to one target, the latest tap's mean or the earliest the partitions can be reached plus their published insertion.
By the estimates after the tree, at the slow corner:

==============================  ======================  ======================
sinks                           record 15 (stock tree)  this run
==============================  ======================  ======================
top core registers, p1 to p99   331 to 454 ps           448.3 to 466.4 ps
top core registers, all         -                       444.6 to 471.0 ps
port registers (560)            388 to 587 ps           447.1 to 461.4 ps
partition registers             -                       453.8 to 462.3 ps
hold buffers after the tree     4,573 + 243 (shift)     542 + 60 (shift)
setup after the tree            -15.9 ps                -3.0 ps (from -68.9 ps)
==============================  ======================  ======================

The same design measured in a copy of the record 15 placement (not this run) read 94.3 ps of flat core skew with
placement parasitics and 107.7 ps with global-route parasitics, most of it the 60 ps by which the SRAMs are clocked
ahead of their registers; cutting that lead to about 40 ps would bring it near 88 ps, at the price of hold buffers on
the SRAM inputs. The partition's core insertion that the views publish (149.7 ps) leaves out the driving cell that
the partition's own constraints put on ``clk_core``; the 24 ps by which the flow's estimate seemed low against
sign-off in record 16 is that cell, not the wire estimate.

Global route
------------

No overflow. Setup repair with a 10 ps margin went from -91.0 ps (781 endpoints, the FFT send and MAC staging
registers beside their pins) to -21.3 ps, that is -11.3 ps against zero (92 endpoints, ``u_mac_staging.mac_data``).
Functional hold went from -59.5 ps to -15.7 ps with its margin, that is -5.7 ps against zero, with 47 buffers: the
repair stopped (RSZ-0064) on scan inputs such as ``u_top_regs.u_lane_mask.value[6]``, where a buffer would break
setup. In shift mode, where one test clock drives every domain, hold started at -100.4 ps on 874 endpoints
(``u_top_regs.u_lane_mask.value[1]``), where the same database with placement estimates reads +4.5 ps; the
global route's parasitics move the core tree's 455 ps of insertion against the other domains' trees (the left half
of the trunk and the longest partition chains came 15 to 50 ps later there in a sandbox run). After 50 minutes the
repair ended at -19.8 ps against its 10 ps margin (-9.8 ps against zero) with 264 buffers, on
``u_boundary7/entry_data[52]``, and the stage wrote its database. Detailed routing, sign-off and the flat checks of
the top were not run in this session.

The shift-mode repair also moved 205 cells out of the lane ports' strip to the band above the partitions: hold
buffers of the lane ports in shift mode, which belong between their port buffers and the partitions. From the next
commit a cell on a net of the strip's own cells joins the strip instead (seen on a copy of this database: a buffer
added on a port buffer's net joined, a repair buffer placed there moved out); the top's stages from placement on have
to run again with it.

