Clock tree of the partition
===========================

The first clock tree run stopped at once::

    [ERROR CTS-0118] No phyiscal master cell found for dummy cell CKINVDCx6p67_ASAP7_75t_R.

The tree builder's dummy loads are not used (``-dont_use_dummy_load``). The second run built the trees and then
ran out of hold buffers::

    [INFO RSZ-0046] Found 6895 endpoints with hold violations.
    ... | -264.285 | -20150.938 | u_aligner.rx_current[1]$_SDFF_PN0_/D
    [ERROR RSZ-0060] Max buffer count reached.

Two causes. The serdes inputs had an earliest arrival of 0 against the forwarded clock at the pin, while the lane
tree inserts about 250 ps at the fast corner. The specification's port budget for the lane inputs is 1.8 ns as
both earliest and latest change, so the constraints now give 1.8 ns for both, and those paths hold with margin.
Most of the other failing endpoints were scan inputs: the chains were stitched by location alone, and neighbours
on a chain sat under different elastic-buffer clock gates, whose branches arrive up to 170 ps apart. The chains are
now ordered by clock net first (one gated row of 130 flops after another) and by location within a group. The
same run also showed that a second release of one slow-corner library had been loaded beside the platform's; the
library lists now name the platform's releases.

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
     - run 3 (commit dba3f07)
   * - hold endpoints failing before repair
     - 6,895
     - 3,438
   * - hold buffers added
     - stopped at the limit
     - 3,553 (+4.6% area)
   * - setup WNS (ps)
     - not reached
     - +0.10
   * - hold WNS (ps)
     - not reached
     - +15.0 (the repair margin)
   * - utilization
     - not reached
     - 58%

Open: the lane tree's latency spreads from 127 ps to 286 ps at the slow corner, a skew of 159 ps against the
specification's 80 ps, and the partition's core tree from 89 ps to 202 ps. The spread comes from the 48 gated rows
of the elastic buffer: each row's 130 flops lie across the whole buffer, because placement groups them by bit, so
each gate drives a subtree as wide as the partition. Changing the tree builder's options (level balancing,
clustering sizes, insertion-delay handling) left the spread within 10 ps of this figure. Grouping each FIFO's rows
in a placement region of its own was tried next: with regions as wide as the FIFO's share of the partition, global
placement refused the rest of the cells (``GPL-0301``, 124.5% utilization outside the regions); with regions of
60% of that width, legalization could not fit the rows (``DPL-0017``). The grouping needs regions sized with the
read multiplexers inside them, which is not done yet.
