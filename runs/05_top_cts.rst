Clock tree of the top, first attempts
=====================================

The top's core tree has to reach the top's own 7,500 registers across a band 700 um wide, the clock pins of the
eight partitions, and the 20 SRAMs, from one pin at the centre of the north edge. The flow's stage
(``flow/fhc_top/cts.tcl``) takes the SRAMs off the clock net before the tree is built and hangs each on the leaf
net of the core register nearest to it afterwards.

The first run left the partitions on the net, and the tree builder put them on a tree of their own and balanced it
against the registers' tree::

    [INFO CTS-0033] Balancing latency for clock clk_core
    [INFO CTS-0036]  inserted 196 delay buffers
     311.39         network latency u_lane2/clk_core
            4042.94 network latency u_lane0/clk_core

The registers' clocks arrived up to 3.7 ns late, and setup repair faced a WNS of -2,931 ps; the run was stopped.
Four variants were then tried on the placed top of run 5 of record 03, each judged by the spread of clock arrival
over the top's registers at the slow corner with placement parasitics:

.. list-table::
   :header-rows: 1

   * - variant
     - earliest (ps)
     - latest (ps)
     - spread (ps)
   * - partitions as sinks, tree builder's insertion delays off
     - 172
     - 1,306 (a partition pin)
     - 1,133
   * - partitions taken off like the SRAMs
     - 171
     - 451
     - 280
   * - the same with level balancing
     - 171
     - 451
     - 280
   * - the same with buffers every 80 um and branching buffers every 40 um
     - 207
     - 492
     - 285

The latest register, ``u_compressor.lookup_axc[1]``, sits beside the FFT return pins at the band's south edge, and
its leaf buffer drives it over 68 ps of wire (78 ps in the buffer), while a register of the same unit 20 um away
sees 171 ps in all. The spread comes from such outlying sinks at the ends of long leaf wires, not from the trunk.
Not yet tried: clock-net repair after the tree in these variants (the flow's stage has it), tighter cluster
diameters near the port rows, and taps for the partitions' clock pins taken from the trunk at the latency that
makes up for each partition's own 90 to 200 ps.

Two more runs of the flow's own stage, on the placed top of run 8 of record 03, with the partitions' clock pins
also taken off before the tree and hung afterwards, like the SRAMs, on the leaf net of the nearest core register:

* With the partition views made from the placed partition, the partitions' ``clk_core`` pins came 1,103 to 1,158 ps
  late. Those views carry the whole unbuffered clock net of the partition as the pin's load. Views are now written
  from the partition after its clock tree (``clk_core`` pin 2.26 fF, clock tree path 88.5 ps at the slow corner),
  with the clocks propagated.
* With those views the top's registers span 173 to 560 ps and the SRAM clock pins reach 564 ps, a spread of 390 ps;
  hold repair then stopped at the buffer limit on 5,288 endpoints (``RSZ-0060``).

The top's core tree is the main open item of the physical design: it needs a trunk designed for the band and the
partition and SRAM pins driven from taps at the latency each needs, not the stock tree with leaf hook-ups.
