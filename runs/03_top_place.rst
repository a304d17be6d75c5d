Placement of the top
====================

The top is placed around the eight partitions, abstracted from the placed partition, and the 20 SRAMs. Two runs
failed; the third reached the end of placement with setup misses.

Run 1 stopped in legalization::

    [INFO DPL-0034] Detailed placement failed on the following 776 instances:
    [ERROR DPL-0036] Detailed placement failed.

The instances were the port buffers that ``buffer_ports`` put at the pins after global placement. The wide buses
have their pins on the south edge, and no row lies within the legalizer's reach there: the partition row and the
strip south of it hold no standard cells. The same run stitched the top's 7,376 core flops into six chains of
1,230. The fix: port buffers are inserted before global placement; the lane buses, clocks and resets get none at
the top, because they run 5 um into their partitions, which buffer them; the buffers of the other south-edge pins
are moved to the first row behind the partition row, straight north of their pins; and the top has nine core
chains (819 flops each) and one ring chain, so the scan ports grew from 103 to 106.

Run 2 legalized but failed the placement check on 2,016 tap and end-cap cells, which ``tapcell`` had put into the
rows of the channels and the south strip under hard placement blockages::

    [WARNING DPL-0004] Placed in rows check failed (2016).
    [ERROR DPL-0033] detailed placement checks failed.

The fix: the floorplan removes every row south of the band, so the partition row and its channels have no rows
at all and need no blockages.

Run 3 placed and legalized the whole top (commit dba3f07, picture
``fhc_top_place.png``). The logic gathered in the columns between the SRAM groups as planned: MAC staging at the
left end, the regroup write stages beside their bank pairs, the scheduler and the 16-bank select at the centre, the
FFT send pipeline, compressor, packer and section tables at the right. Utilization is 44.8% of the band (target at
most 52%), and the floorplan check passes.

Setup after repair, slow corner, ideal clocks::

    u_core_reset.reset_second$_DFF_PN0_  ->  mac_valid          -213.61
    u_lane0 (clk_core)                    ->  scan_out[9]        -126.40
    u_lane7                               ->  ...                 -95.03
    scan_in[93]                           ->  u_lane7             -90.87
    worst slack max -213.61, tns max -689.19, worst hold (ideal) -15.44

``mac_valid``, ``ffts_valid`` and ``cpl_ready`` were gated by the core's synchronized reset, which reaches them
only at the end of its distribution tree to 7,500 flops. They now take their gating from a second core reset
synchronizer that drives nothing else. The partitions' core-clock scan chains were given half a core period
outside in functional mode, a budget of our own; the chip's test multiplexers need far less, and the budget is now
100 ps, which the paths across the band meet.

Runs 4 to 6 followed the same paths to their causes:

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - worst path and its cause
     - fix for the next run
   * - 4
     - -119.1
     - -1,645
     - one port reset synchronizer for ``mac_valid`` at the left corner and ``ffts_valid`` and ``cpl_ready`` at
       the right; ``mac_ready`` into the staging credit flop (-83.9) and the output queue (about -20)
     - one synchronizer per corner; an output register stage with a skid entry, so that ``mac_ready`` loads
       only the output register
   * - 5
     - -46.2
     - -46.2
     - synthesis had merged the two new synchronizers, which have the same inputs, so ``mac_valid`` was again
       gated from the right corner
     - reset synchronizers kept as modules of their own
   * - 6
     - -136.5
     - -1,585
     - every failing path starts at the core reset synchronizer and crosses the band through eight buffers into
       the MAC staging's synchronous resets
     - the core reset reaches each of the 16 top units through a register stage of its own

   * - 7
     - -86.0
     - -86.0
     - a single endpoint: ``mac_ready`` into the staging's ``departed`` flop, which placement kept beside the
       free-beat counter that reads it, 185 ps of wire from the port's buffer
     - the counter takes a second register of ``departed``, so that the first can sit at the port
   * - 8
     - -9.3
     - -9.3
     - a single endpoint: the MAC port's reset synchronizer into ``mac_valid``
     - none yet; within the bound

Run 8 (commit ec2a672) meets the bound of -44 ps, 5% of the period, that placement was to meet: WNS -9.3 ps, TNS
-9.3 ps, hold -13.4 ps with ideal clocks, which the clock tree stage repairs. The floorplan check passes on it:
utilization 44.9% (at most 52%), no cell in the partition row, channels of 1.94 um, every pin on its edge, partitions
R0 and SRAMs R0 or MY, 7,822 scan flops on 106 chains of at most 853, one clock each. Standard-cell area is
7,242 um2 (117,506 um2 with the partitions and SRAMs). The picture ``fhc_top_place.png`` is of this run.
