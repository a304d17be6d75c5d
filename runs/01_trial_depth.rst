Trial synthesis of the elastic-buffer depth
===========================================

The partition was synthesized by ``flow/scripts/trial_depth.sh`` at five values of ``EB_DEPTH`` with the same
settings as the flow (slow-corner libraries, three threshold flavors, ABC mapping for 888 ps). Cells are Yosys's
count of mapped cells, buffers and inverters included; flops count every ``DFF*`` cell.

.. list-table::
   :header-rows: 1

   * - ``EB_DEPTH``
     - cells
     - flops
     - area (um2)
   * - 6
     - 30,589
     - 8,874
     - 4,628
   * - 7
     - 33,852
     - 9,914
     - 5,146
   * - 8
     - 37,641
     - 10,938
     - 5,569
   * - 10
     - 42,576
     - 13,082
     - 6,657
   * - 12
     - 52,267
     - 15,178
     - 7,652

One step of depth costs about 1,040 flops (eight FIFOs of 130 bits) and 2,500 to 4,900 cells with their write
gating and read multiplexers. Every depth lies above the planned 22,000 cells, because the plan counted about 12,000
cells besides the flops while the synthesized partition has about 21,700 at depth 6: ASAP7 flops have only an inverted output,
and the mapping for 888 ps adds about 2,700 buffers. The sizing rule takes the depth nearest 22,000 cells, so
``EB_DEPTH`` is 6, the smallest accepted depth. It keeps the 4-entry minimum of the specification with two entries
to spare.

The outline and the chain count were then redone from the netlist at depth 6 (runs record 02). The cells stay under
the size limit of 66,000 (1.5 times the specification's 44,000).
