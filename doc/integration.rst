Mauve-FHC integration notes
===========================

Mauve-FHC is delivered as one block, the top ``fhc_top``, which holds eight instances ``u_lane0`` to ``u_lane7`` of
the hardened lane partition ``fhc_lane`` and 20 SRAMs. The top is 670.30 x 229.77 um (runs record 25) and the
partition 80.78 x 132.03 um (runs record 20). The partitions stand in a row along the south edge of the top, which
faces the SerDes and MAC subsystem, and the SRAMs stand in a band behind them. The north edge carries the core clock,
the register ring, the core and ring resets and the test pins. The top routes signals on M1 to M7 and takes its
supply on M9. The partition routes on M1 to M5 and has its supply pins on M5.

The behaviour at every port is specified in the interface document, and the budgets are derived in the plan (section
Timing budgets). A measured figure names the runs record that measured it. Figures taken from estimated parasitics,
from the partition's abstract or from the typical-only SRAM model are marked as estimates. A figure that no run has
measured yet reads open, and it is measured by the final run.

Pins
----

Every signal pin is 0.384 um deep and lies inside the die, centred on a routing track of its layer. M7 pins are 0.032
um wide and M5 pins 0.024 um, the narrowest wire the kit allows on each layer. Bus bits follow each other in index
order with bit 0 at the west end. Where a row of partition pins on M5 meets a pair of supply straps it steps over the
pair, and the lane pins of the top follow them, so a few steps in those rows are longer than the step given.

Top, south edge
~~~~~~~~~~~~~~~

The south edge carries the wide interfaces in the neighbour's order, west to east: the MAC port at the west corner,
lanes 0 to 7, then the C-plane, FFT return and FFT send ports at the east corner. The pins of each lane lie within
the span of its partition, each straight south of the partition pin that it feeds, and their wires run north on M5
through the strip of port buffers between the die edge and the partition.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 12 28

   * - pins, west to east
     - count
     - layer
     - step (um)
     - place
   * - ``mac_valid``, ``mac_ready``, ``mac_sop``, ``mac_eop``
     - 4
     - M7
     - 0.128
     - first pin about 1 um from the west corner
   * - ``mac_empty``
     - 4
     - M7
     - 0.128
     -
   * - ``mac_data``
     - 128
     - M7
     - 0.128
     -
   * - ``lane<L>_rxd``, for L = 0 to 7
     - 40 each
     - M5
     - 0.288
     - below partition L's ``rx_data``
   * - ``clk_lane<L>``, ``rst_lane<L>_n``
     - 2 each
     - M5
     - 0.288
     - below partition L's ``clk_lane``, ``rst_lane_n``
   * - ``cpl_valid``, ``cpl_ready``, ``cpl_last``
     - 3
     - M7
     - 0.128
     - start of the east group
   * - ``cpl_data``
     - 64
     - M7
     - 0.128
     -
   * - ``fftr_valid``, ``fftr_sop``, ``fftr_eop``
     - 3
     - M7
     - 0.128
     -
   * - ``fftr_frame``, ``fftr_subframe``, ``fftr_symbol``, ``fftr_axc``
     - 8, 4, 4, 6
     - M7
     - 0.128
     -
   * - ``fftr_data``
     - 128
     - M7
     - 0.128
     -
   * - ``ffts_valid``, ``ffts_sop``, ``ffts_eop``
     - 3
     - M7
     - 0.128
     -
   * - ``ffts_frame``, ``ffts_subframe``, ``ffts_symbol``, ``ffts_burst``, ``ffts_axc``
     - 8, 4, 4, 5, 6
     - M7
     - 0.128
     -
   * - ``ffts_data``
     - 128
     - M7
     - 0.128
     - last pin about 1 um from the east corner

The 136 MAC pins take about 17.4 um and the 378 C-plane and FFT pins about 48.4 um. Between their pins and the SRAM
band the MAC and FFT buses cross partitions 0 and 7 on M6 and M7.

Top, north edge
~~~~~~~~~~~~~~~

``clk_core`` stands at the centre of the north edge. The ring group ends 2 um west of it and the test group starts 2
um east of it.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 12 28

   * - pins, west to east
     - count
     - layer
     - step (um)
     - place
   * - ``clk_ring``, ``rst_ring_n``, ``ring_rx_valid``
     - 3
     - M7
     - 0.256
     - ring group
   * - ``ring_rx_data``
     - 16
     - M7
     - 0.256
     -
   * - ``ring_tx_valid``
     - 1
     - M7
     - 0.256
     -
   * - ``ring_tx_data``
     - 16
     - M7
     - 0.256
     - 2 um west of the centre
   * - ``clk_core``, ``rst_core_n``
     - 2
     - M7
     - 0.256
     - ``clk_core`` at the centre
   * - ``test_mode``, ``scan_en``
     - 2
     - M7
     - 0.256
     - 2 um east of the centre
   * - ``scan_in``
     - 108
     - M7
     - 0.256
     -
   * - ``scan_out``
     - 108
     - M7
     - 0.256
     -

The west and east edges have no signal pins.

Partition
~~~~~~~~~

The south edge of the partition faces the lane pins of the top, and its north edge faces the boundary registers in
the SRAM band. Every partition pin is on M5 and keeps clear of the M5 supply straps.

.. list-table::
   :header-rows: 1
   :widths: 14 40 10 10 10 16

   * - edge
     - pins, west to east
     - count
     - layer
     - step (um)
     - first pin
   * - south
     - ``rx_data``, ``clk_lane``, ``rst_lane_n``
     - 40, 1, 1
     - M5
     - 0.288
     - 14.0 um from the west edge
   * - north
     - ``clk_ring``, ``rst_ring_n``, ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``
     - 1, 1, 1, 16, 1, 16
     - M5
     - 0.288
     - 2.0 um from the west edge
   * - north
     - ``ent_valid``, ``ent_ready``, ``ent_axc``, ``ent_pos``, ``ent_data``
     - 1, 1, 3, 17, 120
     - M5
     - 0.288
     -
   * - north
     - ``clk_core``, ``rst_core_n``
     - 1, 1
     - M5
     - 0.288
     -
   * - north
     - ``lane_pos``, ``lane_hfn``, ``lane_bfn``, ``lane_up``
     - 9, 8, 12, 1
     - M5
     - 0.288
     -
   * - north
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 1, 12, 12
     - M5
     - 0.288
     -

The north step is derived from the width of the partition and the 236 pins of that edge. It is 0.288 um at the width
of 80.78 um. The lane pins sit in the west third of the south edge, so that the MAC pins of the top fit west of those
of lane 0, and its C-plane and FFT pins east of those of lane 7.

Clocks
------

All functional clocks are asynchronous to each other, and the chip need not relate their phases. Each lane clock is
the recovered clock of its lane's CDR, forwarded with its data.

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 18 20

   * - clock
     - period (ps)
     - setup uncertainty (ps)
     - hold uncertainty (ps)
     - mode
   * - ``clk_core``, 1.125 GHz
     - 888.8
     - 26.7
     - 10
     - ``func``
   * - ``clk_lane0`` to ``clk_lane7``, 245.76 MHz
     - 4,069
     - 122.1
     - 10
     - ``func``
   * - ``clk_ring``, 100 MHz
     - 10,000
     - 300
     - 10
     - ``func``
   * - ``test_clk``, 100 MHz, on every clock pin
     - 10,000
     - 300
     - 10
     - ``shift``

Setup is checked at SS, 0.63 V, 100 C and hold also at FF, with 5% OCV.

Insertion and skew at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core tree starts at the ``clk_core`` pin and reaches every core sink of both levels. It drives each partition's
``clk_core`` pin early by that partition's published insertion, so that the top's registers and the partitions'
registers see the clock at one time. The targets are those of the specification.

.. list-table::
   :header-rows: 1
   :widths: 16 22 32 30

   * - pin
     - target
     - insertion
     - skew
   * - ``clk_core``
     - insertion at most 595 ps, skew 100 ps over every core sink of both levels
     - 511.6 ps at SS (332.9 ps at FF) from the ``clk_core`` pin, routed, flat over both levels (runs record 32)
     - 90.0 ps at SS (65.4 ps at FF) over 21,835 core sinks, flat (runs record 32); the 581 core port registers
       within 11.3 ps at SS in sign-off (window 44.4 ps)
   * - ``clk_lane0`` to ``clk_lane7``
     - insertion at most 350 ps from the partition pin, skew 80 ps
     - 285.5 to 285.8 ps at SS (172.9 to 173.0 ps at FF) from the partition pin, flat, in each instance (runs
       record 32)
     - 35.1 ps at SS (30.2 ps at FF), flat, in each instance (runs record 32)
   * - ``clk_ring``
     - none
     - the 66 ring port registers of the top at 369.6 ps on average at SS, by sign-off (runs record 32)
     - the ring port registers within 71.0 ps at SS, by sign-off (runs record 32); over all ring sinks not
       measured

The flat figures come from the project's flat timing check over both levels' routed netlists and parasitics
(``tests/flat_timing.tcl`` through ``flow/scripts/own_checks.sh``) on the layouts that passed sign-off (runs record
32, commit fd98f4e). The figures of earlier records (16, 19 and 23) belong to earlier trees and are not used here.

Insertion and skew at the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition publishes the mean insertion from each clock pin to its registers at each corner, with the number of
registers it is taken over. The figures below come from the partition's views of runs record 20. The views after
the tree use placement parasitics and are estimates. The routed views read the routed
partition's extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 12 12 12 12 14

   * - pin
     - registers
     - after tree, SS (ps)
     - after tree, FF (ps)
     - routed, SS (ps)
     - routed, TT (ps)
     - routed, FF (ps)
     - skew
   * - ``clk_core``
     - 1,585
     - 154.2
     - 97.8
     - 139.7
     - 108.8
     - 91.7
     - open
   * - ``clk_lane``
     - 7,107
     - 245.9
     - 148.0
     - 238.5
     - 178.3
     - 144.7
     - 35.1 ps at SS, flat, in each instance (runs record 32)
   * - ``clk_ring``
     - 183
     - 77.5
     - 48.0
     - 75.0
     - 56.9
     - 46.9
     - open

The published insertion leaves out the input driver that the partition's own constraints put on ``clk_core``. Runs
record 19 traced 24 ps of the difference between the flow's estimate and sign-off to that cell, so the top must count
the delay of whatever drives the pin. The top's tree of runs record 20 was balanced to the views after the tree, whose
core insertion is 14.5 ps above the routed partition's at SS.

Resets
------

Every reset port is active low and asynchronous. What each reset alone does at the ports is specified in the
interface document (section Resets of one domain), and the table below sums it up. Each clock domain of each level
has its own two-stage reset synchronizer, which asserts at once and releases after two rising edges of its clock. The
logic of the domain runs from the third rising edge after the port rises. The partition's reset pins take the top's
ports unchanged, partition L's ``rst_lane_n`` from ``rst_lane<L>_n``.

.. list-table::
   :header-rows: 1
   :widths: 16 30 34 20

   * - top port
     - synchronized by
     - what it resets alone
     - what runs on
   * - ``rst_core_n``
     - the top's core synchronizer and one register per top unit behind it, two synchronizers of its own that gate
       the valid and ready outputs of the MAC port and of the FFT and C-plane ports, and each partition's core
       synchronizer
     - Every core flop of both levels, among them the core configuration, counters, section tables, MAC staging,
       sequence numbers, and in each partition the core side, its cycle counter and ``ARRIVAL``. ``mac_valid`` and
       ``ffts_valid`` fall at once and cut a message or burst in progress, ``cpl_ready`` is low and ``fftr_*`` is
       ignored. Each lane ends its run, holds its write pointers at zero and discards entries until it sees the core
       side ready.
     - lane sync, lane configuration and counters, the stall of a lane whose clock is stopped, the ring
   * - ``rst_ring_n``
     - the ring synchronizer of each level, and synchronizers fed from it in the top's core domain and in each
       partition's lane and core domains
     - The ring nodes and transport. A frame in flight is lost without a response and ``ring_tx_valid`` is low.
     - the data path and every configuration register
   * - ``rst_lane<L>_n``
     - partition L's lane synchronizer
     - Partition L's lane logic, the write side of its elastic buffer, ``CONTROL`` and the lane-domain counters.
       ``lane<L>_rxd`` is ignored, ``lane_up`` and ``ent_valid`` fall and the core side empties the lane's FIFOs.
       The lane's AxC finish the current symbol as zeros. Ring accesses to its lane-domain registers return the
       error bit.
     - the other lanes, the core and ring domains, the lane's ``ARRIVAL``

Inside the partition the three pins are synchronized as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - partition pin
     - synchronizer, clock
     - effect
   * - ``rst_lane_n``
     - ``u_lane_reset``, ``clk_lane``
     - Resets the lane domain. Its synchronized copy also reaches the core side through a two-stage synchronizer, so
       ``lane_up`` falls by the third rising edge of ``clk_core`` after the pin falls, whether or not ``clk_lane``
       runs.
   * - ``rst_core_n``
     - ``u_core_reset``, ``clk_core``
     - Resets the core side. ``lane_up`` falls by the third rising edge of ``clk_core`` after the pin falls.
   * - ``rst_ring_n``
     - ``u_ring_reset``, ``clk_ring``, then ``u_ring_lane_reset``, ``clk_lane``, and ``u_ring_core_reset``,
       ``clk_core``
     - Resets the ring node and the ring side of the register handshakes. The receiving sides in the lane and
       core domains are released two edges of their own clock after the ring domain, when the ring side's
       request toggles are already clear, so a ring reset alone is never taken as a new request.

Leaving reset
~~~~~~~~~~~~~

The specification sets no order for the reset ports. It defines what each reset alone does, and logic that joins two
domains waits for both, since ``lane_up`` needs the lane side and the core side out of reset. The top testbench
releases the ring, then the core, then the lanes at its start, and each reset alone in mid-traffic. After the ports
rise, the domains leave reset and traffic resumes in this order.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - step
     - what starts
     - when
   * - 1
     - the lane, core and ring domains of each partition and the top's ring domain
     - the third rising edge of the domain's clock after its port rises
   * - 2
     - the top's core units, and with them the MAC, C-plane and FFT ports
     - the fourth rising edge of ``clk_core``, one cycle after the partitions' core sides. The two port
       synchronizers may release a cycle apart from the main one while the logic behind them is still idle.
   * - 3
     - the ring reset's copies in the core and lane domains
     - two rising edges of their own clock after the ring domain
   * - 4
     - a lane's run of writing
     - at the next basic frame that the lane side sees with the core side ready
   * - 5
     - ``lane_up``
     - at most six core cycles after the lane side begins the run
   * - 6
     - the lane's bursts
     - the scheduler acts on ``lane_up`` two cycles after the partition pin and joins the lane at a symbol
       boundary (interface document, section Sweeps)

An access on the ring in the first frame after a domain leaves reset is performed normally. The chip must meet the
following:

* Each reset is held low for at least four cycles of its own clock, and ``rst_ring_n`` also for at least four cycles
  of every running lane clock.
* ``test_mode`` and ``scan_en`` change only while every reset port is low, and every domain is reset after a return
  from ``shift`` to ``func``.

Port budgets
------------

Each budget is the time outside the block in one clock cycle. For an input it runs from the reference clock edge to
the signal's change at the pin. For an output it runs from the pin to the neighbour's capturing register, setup
included. The reference edge of the core and ring ports is the mean clock arrival at the block's own registers at
that port, not the clock pin, so the neighbour must be clocked at that mean arrival. For the core ports that is 442.7
ps after ``clk_core`` at SS, 339.6 ps at TT and 282.3 ps at FF on the routed top by sign-off, with all 581 core port
registers within 11.3 ps of it (runs record 32). The lane inputs are
timed against the forwarded clock at the pin, because the SerDes sends the clock with its data.

Values are in ps, as in the constraints. Where the earliest and the latest are equal, the block's hold checks assume
that the chip side takes the whole budget, and a shorter path on the chip side must be checked by chip integration.

.. list-table::
   :header-rows: 1
   :widths: 34 30 12 12

   * - top ports
     - reference
     - earliest
     - latest
   * - ``lane<L>_rxd`` (in)
     - ``clk_lane<L>`` at its pin
     - 1,800
     - 1,800
   * - ``mac_ready`` (in)
     - mean ``clk_core`` arrival
     - 445
     - 445
   * - ``mac_valid``, ``mac_data``, ``mac_sop``, ``mac_eop``, ``mac_empty`` (out)
     - mean ``clk_core`` arrival
     - 445
     - 445
   * - ``cpl_valid``, ``cpl_data``, ``cpl_last`` (in)
     - mean ``clk_core`` arrival
     - 400
     - 400
   * - ``cpl_ready`` (out)
     - mean ``clk_core`` arrival
     - 400
     - 400
   * - ``fftr_*`` (in)
     - mean ``clk_core`` arrival
     - 355
     - 355
   * - ``ffts_*`` (out)
     - mean ``clk_core`` arrival
     - 355
     - 355
   * - ``ring_rx_valid``, ``ring_rx_data`` (in), ``ring_tx_valid``, ``ring_tx_data`` (out)
     - mean ``clk_ring`` arrival
     - 4,000
     - 4,000
   * - ``scan_in``, ``scan_out`` of lane chains, in ``func``
     - ``clk_lane<L>`` at its pin
     - 0
     - 2,000
   * - ``scan_in``, ``scan_out`` of core chains, in ``func``
     - mean ``clk_core`` arrival
     - 0
     - 100
   * - ``scan_in``, ``scan_out`` of ring chains, in ``func``
     - mean ``clk_ring`` arrival
     - 0
     - 5,000
   * - every input and output, in ``shift``
     - mean ``test_clk`` arrival
     - 0
     - 4,000

The chip must therefore deliver the 40 bits of each lane to change 1.8 ns after the rising edge of its clock at the
pins, and keep its paths to and from the MAC, C-plane and FFT neighbours within 445, 400 and 355 ps of the port
registers' clock. In ``func`` the scan ports are static, and their budgets leave 100 ps at the core chains and half a
period at the slower clocks for the chip's test multiplexers. ``test_mode`` and ``scan_en`` are static in both modes.
Every input is timed as driven by a ``BUFx4_ASAP7_75t_R`` and every output with a load of 4 fF, at both levels. Every
output of the core and ring domains comes from a register, and no output depends combinationally on an input.

The budgets of the partition are derived from those of the top. The SerDes bus keeps the top's 1.8 ns as its earliest
change and adds 0.2 ns of wire to the partition edge. The core ports leave about half the period to the top's
boundary register beside the partition.

.. list-table::
   :header-rows: 1
   :widths: 34 30 12 12

   * - partition pins
     - reference
     - earliest
     - latest
   * - ``rx_data`` (in)
     - ``clk_lane`` at its pin
     - 1,800
     - 2,000
   * - ``ent_ready`` (in)
     - mean ``clk_core`` arrival
     - 0
     - 450
   * - ``ent_valid``, ``ent_axc``, ``ent_pos``, ``ent_data``, ``lane_pos``, ``lane_hfn``, ``lane_bfn``,
       ``lane_up`` (out)
     - mean ``clk_core`` arrival
     - 0
     - 450
   * - ``ring_in_*`` (in), ``ring_out_*`` (out)
     - mean ``clk_ring`` arrival
     - 0
     - 4,000
   * - ``scan_in[0]`` to ``[8]``, ``scan_out[0]`` to ``[8]``, in ``func``
     - mean ``clk_lane`` arrival
     - 0
     - 2,000
   * - ``scan_in[9]``, ``[10]``, ``scan_out[9]``, ``[10]``, in ``func``
     - mean ``clk_core`` arrival
     - 0
     - 100
   * - ``scan_in[11]``, ``scan_out[11]``, in ``func``
     - mean ``clk_ring`` arrival
     - 0
     - 5,000
   * - every input and output, in ``shift``
     - mean ``test_clk`` arrival
     - 0
     - 4,000

In ``func``, at both levels, the path from each reset port to its synchronizers is bounded at 800 ps with clock
latency ignored, and every clock-domain crossing inside the block is bounded at 800 ps from launch to capture. Hold
is not timed on either. In ``shift`` every path into the first stage of a synchronizer keeps the 800 ps bound
without a hold check, and the reset ports are timed against the test clock like the other inputs.

Scan and shift mode
-------------------

In ``shift`` the chip drives ``test_mode`` and ``scan_en`` high and one 10 ns test clock on every clock pin
(``clk_core``, ``clk_lane0`` to ``clk_lane7`` and ``clk_ring``). Every synchronized reset then follows its port,
every clock gate is open, and the chains shift from ``scan_in`` to ``scan_out``. The shift constraints define a
single clock on all ten pins, so they assume that the test clock reaches the pins together. Skew between the pins
outside the block reduces the shift-mode hold slack of the chains and ports.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - top chains
     - domain
     - clock in ``func``
   * - 12 L to 12 L + 8
     - lane L's lane domain
     - ``clk_lane<L>``
   * - 12 L + 9, 12 L + 10
     - lane L's core side
     - ``clk_core``
   * - 12 L + 11
     - lane L's ring node and registers
     - ``clk_ring``
   * - 96 to 106
     - the top's core domain
     - ``clk_core``
   * - 107
     - the top's ring domain
     - ``clk_ring``

Partition L's chains are top chains 12 L to 12 L + 11 in the partition's own order, and the top passes them from its
pins to the partition's pins. No chain mixes domains or holds more than about 900 flops. The 12 chains of the
partition hold 8,782 scan flops, the longest 786, the top's own 11 core chains hold 822 to 829 flops each and its
ring chain 145 (runs record 34). Synchronizer and reset synchronizer stages are off the
chains and start from any value. The chains are stitched after global placement, with flops that share a clock net
next to each other and in serpentine order by location. Each flop passes its bit on inverted, so a chain of odd
length delivers its input inverted.

The scan shift simulation of the project shifts a 16-bit preamble and 256 pseudo-random bits through every chain at
once, compares the output of each chain with its input delayed by the chain length, and counts flops left off the
chains. It passed 13 of 13 on the routed partition (runs record 18), and through all 108 chains of the whole block,
the eight partitions' 96 and the top's 12 (79,505 scan flops, every one on a chain), on the layouts of runs record
32.

Supply
------

The block has one supply, with the rails ``VDD`` and ``VSS``. The partition has M1 and M2 rails and pairs of M5
straps, each strap 0.12 um wide and 0.072 um from its partner, every 5.4 um from 0.3 um into the core. The straps run
the height of the core and are the partition's supply pins. It has no M4 straps, because they would block the via
stacks from the rails to M5. The top joins the partitions' M5 pins straight up to its M8 straps, has its own rails
and M5 straps in the band, M5 straps over the SRAMs' M4 pins, and a mesh of 1.6 um M8 and M9 straps on a 12 um
pitch for each rail. The M9 straps of the two rails are 1.6 um apart, run north to south over the core and are the
top's supply pins, 56 for each rail. The M8 straps of the two rails are 0.4 um apart, placed so that a VSS and a VDD
strap lie over the 5 um gap between the partition row and the SRAMs (y = 136.7 to 138.3 um and 138.7 to 140.3 um),
and the core clock's spine (its trunk buffers in the rows at y = 138.2 to 138.8 um) runs between their via stacks. Each stack from M5 to M8 has at most seven rows of cuts, which keeps its M6 pads within the kit's 640 nm.

Bumps
~~~~~

The supply enters at M9 bumps on a 50 um pitch for each rail. The bump map is written from the top's power grid by
the flow's bump script and is read by sign-off for the drop analysis, so it must not be edited by hand. Each bump is
taken to the middle of the nearest M9 strap of its net, which moves it up to 6 um off the 50 um grid. The ``VSS``
columns lie half a pitch east of the ``VDD`` columns.

.. list-table::
   :header-rows: 1
   :widths: 12 10 38 22 18

   * - rail
     - bumps
     - columns, x (um)
     - rows, y (um)
     - layer
   * - ``VDD``
     - 70
     - 7.28, 67.28, 115.28, 163.28, 211.28, 259.28, 307.28, 367.28, 415.28, 463.28, 511.28, 559.28, 607.28,
       667.28
     - 25, 75, 125, 175, 225
     - M9
   * - ``VSS``
     - 65
     - 40.08, 88.08, 136.08, 184.08, 232.08, 292.08, 340.08, 388.08, 436.08, 484.08, 532.08, 592.08, 640.08
     - 25, 75, 125, 175, 225
     - M9

The bumps of the chip must land on these points, or the drop figures below do not apply.

Static IR drop and power
~~~~~~~~~~~~~~~~~~~~~~~~

The specification allows 2.5% static IR drop per rail. The drops of the two levels add, so the limit is shared out:
1.5% at the top and 1.0% inside a partition. The drop analysis counts 2 mW for each 256 x 128 SRAM and 1 mW for each
256 x 64, which is 38 mW for the 20 SRAMs. Figures that rest on these stated powers are estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 14 44 20

   * - level
     - limit
     - measured
     - run
   * - ``fhc_lane``
     - 1.0%
     - 0.17%
     - runs record 20
   * - ``fhc_top``
     - 1.5%
     - ``VDD`` 1.44% (at ``u_lane4``), ``VSS`` 1.47% (at ``u_mac_staging.mac_data[18]``), with the partitions and
       SRAMs at their stated power, so an estimate
     - runs record 32

The power of the workload by sign-off, at TT: 5.05 mW for the partition (runs record 32, its layout of record 25)
and 116.2 mW for the top with its eight partitions, the SRAMs at their stated power, so an estimate (runs record
32).

Partition abstracts
-------------------

``make views-lane`` writes the partition's hand-off views from the routed partition: the abstract ``fhc_lane.lef``,
one Liberty view per corner (``fhc_lane_slow.lib`` for SS, ``fhc_lane_typical.lib`` for TT, ``fhc_lane_fast.lib`` for
FF) and one insertion file per corner. The flow of the top also uses two earlier sets of the same views. The views of
the placed partition have ideal clocks and serve the top's floorplan and placement. The views after the partition's
tree carry its clock insertion and serve the top's tree and routing. Sign-off of the top and the project's own checks
read the routed partition's views: the late views at SS and TT and, at FF, where hold is judged, the early view.

The abstract comes from ``write_abstract_lef -bloat_occupied_layers``, which puts an obstruction on every layer that
holds metal, over the partition's own pins as well. The flow then widens each obstruction to the whole partition and,
on each layer with pins, cuts out every signal pin grown by one routing pitch and every supply pin's own shapes. The
abstract therefore blocks M1 to M5 everywhere except at the pins, and the abstracts of every stage have the same
obstructions. M6 and above are free for the top's wires over the partitions.

Each Liberty view is written by ``write_timing_model`` in a session of its own, which reads that corner's libraries
alone and the partition's functional constraints. The views are written without a driving cell on the inputs, because
the timing model would otherwise count the driver into every arc. The top supplies the real drivers. After the
partition's tree the clocks are propagated before the parasitics are read, and the routed views read the routed
partition's extracted parasitics.

The functional constraints leave the resets' hold untimed, since the resets are asynchronous inputs in functional
mode. The views keep the resets' removal arcs all the same (a hold arc on ``rst_lane_n``, ``rst_core_n`` and
``rst_ring_n`` against their clocks): in shift mode the resets are data of the test clock, and without those arcs
the top's shift-mode repair did not see the removal at the partition's reset synchronizers (flat timing read
-11.2 ps at FF at ``u_core_reset`` from ``rst_core_n``, runs record 23). At the top's functional constraints the
resets' hold stays untimed from the reset ports.

The timing model gives each clocked output one arc per clock edge, taken from the latest of the paths that reach
it. The flow therefore also writes an early view of each corner (``early/fhc_lane_<corner>.lib``), with each
output's arcs moved by its earliest arrival less its latest, measured without derates and without load; the top's
stages read it on the min side of each corner. Integration tools that read one view per corner should read the
late view for setup and the early view for hold.

The early view still reads an output later than flat timing over both levels does. On runs record 35's layout,
the path from ``u_lane3/u_entry_port.ent_data[101]`` to the top's ``u_boundary3/entry_data[101]`` read +8.6 ps
of hold at FF with the late view, +1.3 ps with the early view and -1.8 ps flat. Of the 3.1 ps left, 1.6 ps is
the top's last clock buffer before the partition, which is 1.6 ps slower into the view's pin capacitance than
into the partition's real clock input, and 2.1 ps lies in the partition's own path from its clock pin to the
output, longer in the view than flat; the cause of that part was not read. The top's routed stage gives hold buffers 4 ps of margin. Integration should time the
paths from the partition's outputs flat, or keep a hold margin of at least that size on them.

Each insertion file gives, per clock pin, the mean clock arrival over the partition's registers at that corner and
the number of registers. The top's tree drives each partition's ``clk_core`` pin early by that figure, and the driver
of the pin adds its own delay on top (see `Insertion and skew at the partition`_).

To place the partition, its origin goes on the top's 0.432 um grid in x and 2.16 um in y, orientation R0, so that the
partition's M4 and M5 tracks and pins line up with those of the top. The GDS of the top is streamed with the routed
partition's GDS in place of the abstract. The SRAMs are black boxes in it, without a layout.

Open items
----------

Both levels pass sign-off in both modes (runs record 32, commit fd98f4e) and its release bars (commit 0a2c75b).
Release 1.0 is made at commit 34925ad: ``make signoff`` from a clean clone of commit d045665 with an empty build
folder rebuilt record 32's layouts byte for byte and passed sign-off at both levels, its release bars and the
project's own checks (runs record 33). The open items of the release are listed in the README, sections Release
1.0 and Status.
