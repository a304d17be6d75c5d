First placement of the partition
=================================

The partition at ``EB_DEPTH`` 6 was taken from synthesis through floorplan, power grid, scan swap and
timing-driven placement by ``make place-lane``. The outline comes from the synthesized area: 5,267 um2 of cells
with scan flops in place of plain ones, a tenth more for repair and the clock tree, 58% utilization, so a core of
9,990 um2 and a die of 84.67 x 123.39 um. The plan's 76 x 112 um was for 4,800 um2 of cells.

Setup repair after placement, at the slow corner with ideal clocks::

       Iter   | Removed | Resized | Inserted | ... |    WNS   |   StTNS    |   EnTNS    |  Viol
          0* |       0 |       0 |        0 | ... |  -85.736 |      -85.7 |   -38080.9 |   1140
       final |       0 |      39 |        0 | ... |    1.699 |        0.0 |        0.0 |      0

The worst paths before repair ran from the elastic buffer's row words through the head multiplexers into
``head_data`` and ``head_pos``. Resizing and swapping 39 cells to faster flavours closed them; no RTL change was
needed. The layout picture shows the data flow as planned: the comma aligner and decoder beside the serdes pins in
the south-west corner, the demapper at the south edge, the elastic buffer filling the middle, and the entry port
along the north edge.

.. list-table::
   :header-rows: 1

   * - figure
     - before the stitch fix
     - after (commit dba3f07)
   * - setup WNS (ps)
     - +1.70
     - +0.26
   * - hold WNS, ideal clocks (ps)
     - +9.59
     - +2.96
   * - cell area (um2), utilization
     - 5,255, 52.6%
     - 5,266, 53%
   * - scan chains (flops)
     - 9 x 786, 2 x 768, 178
     - the same

The first count of chains followed the package's plan of ten lane chains and one core chain; the core chain held
1,536 flops, over the limit of about 900, so the split became 9 lane, 2 core and 1 ring chain. The floorplan check
passes on this database (utilization, pins on their edges, every scan flop on a chain of one clock, routing
layers), and the early sign-off check of constraints and taps gives SIGNOFF PARTIAL with nothing failed.
