Placement of the top
====================

The top is placed around the eight partitions, abstracted from the placed partition, and the 20 SRAMs. Three runs
failed before one passed.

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
