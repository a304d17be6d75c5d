Detailed route of the top: SRAM pins off the tracks
===================================================

The top's stages ran at commit 591325f from the floorplan (the partition's pins at the kit's widths, its abstract
with the pins cut out, the bank-select chain): placement +0.11 ps, clock tree -20.54 ps on one output
(``ffts_data[73]``) with hold +15.0 ps and 5,589 hold buffers, global route without overflow (record 11). The
global-route stage's hold repair took 60 minutes single-threaded for 1,316 endpoints (-107 ps to +15.0 ps, 590
buffers); setup stood at -141 ps on the FFT send outputs (21 endpoints).

The detailed route (12 threads) stopped in its first iteration::

    [ERROR DRT-0255] Maze Route cannot find path of net u_regroup_banks.g_bank\[3\].u_sram.read_data\[122\] in worker
    of routeBox ( 191520 167580 ) ( 195510 171570 ).
    Failed to find a path between pin u_regroup_banks.g_bank\[3\].u_sram.u_ram/rd_out[122] and source aps:

45 such errors, all at four SRAMs' pin edges (x = 16, 88, 120 and 192 um: the staging SRAM, banks 0, 1 and 3),
on read, write and clock pins alike. The SRAM's pins are 24 nm high on M4 at its edge, on a 0.048 um grid 0.012 um
above its origin. The floorplan put every SRAM at y = 133.250 um, 2 nm off the top's M4 tracks (offset 0.012 um,
pitch 0.048 um), and at x positions that leave the pin edge off the M5 tracks; the router found no access.

The floorplan now puts each SRAM origin on a multiple of 0.048 um in y, and its pin edge on an M5 track in x
(R0: a multiple of 0.048 um; mirrored: 0.008 um past one). That moves the SRAMs by at most 46 nm.

Trial (outside the stages, to see the route through): the same snapping applied by hand to the global-route
database of this run, then the flow's detailed route on it (14 threads). Its figures are marked as a trial
wherever they appear; the stages' own run with the new floorplan is the next one.

The trial's detailed route (database of commit 591325f with the SRAMs snapped by hand, 14 threads) reached no
marker in 58 minutes::

    iteration   0       1      2     3    4    5    6    7    8   ...   16
    markers     25,165  3,509  1,820 146  44   31   30   30   12  ...   0
    minutes     15.8    18.3   5.5   3.7  1.6  2.3  2.1  1.8  2.7 ...   0.1

The last markers were spacing on M6 to the supply via stacks that run from the SRAMs' M5 straps up to M8, around
bank 13 and the bank-select stage of pair 6: over an SRAM those stacks are the only obstacles on the one
horizontal layer there.
