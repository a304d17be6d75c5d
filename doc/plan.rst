Mauve-FHC plan
==============

Mauve-FHC is the uplink framer of a fronthaul gateway. Eight legacy radios each send a CPRI option-7 link of eight
20 MHz antenna-carriers. Each link enters its own lane partition ``fhc_lane``, which aligns on the comma, decodes
8B/10B, finds hyperframe and radio-frame sync, raises the layer-1 alarms and demaps the IQ payload into 120-bit
four-sample entries. The entries cross to the core clock through an elastic buffer in flops. The top ``fhc_top``
writes each entry into the regroup SRAMs at an address set by its frame position, which removes the skew between
the lanes, and reads symbol-aligned 64-sample bursts without the cyclic prefix to the FFT cluster. PRBs that come
back from the FFT are compressed to 9-bit block floating point and packed with eCPRI and O-RAN headers into a 128-bit
stream for the Ethernet MAC. The block is built in ASAP7 with a 1.125 GHz core clock.

What is seen at the ports and registers is specified in the interface document. This plan gives the structure, the
sizes and margins and how they are derived, the clocking, resets and modes, the timing and power budgets, and the
floorplan.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 18 14 16

   * - level
     - module
     - instances
     - cells, estimate
     - signal layers
     - supply pins
   * - top
     - ``fhc_top``
     - 1
     - 18,000 own planned; 45,676 at synthesis (runs record 18)
     - M1 to M7
     - M9
   * - lane partition
     - ``fhc_lane``
     - 8, ``u_lane0`` to ``u_lane7``, all R0
     - 22,000 each planned; 30,416 at synthesis and 31,769 after routing (runs record 18)
     - M1 to M5
     - M5

The partition is hardened once and placed eight times. The plan's first estimate of 194,000 placed instances came
from 22,000 cells a partition and 18,000 at the top. Measured in runs record 18, the eight partitions hold 254,152
standard cells after routing (8 x 31,769, without fill and taps) and the top 48,154 after placement, so the block
holds about 302,000 placed cells and 20 SRAMs before the top's tree. Of the top's 9,253 flops at synthesis the
regroup writes hold 2,224, the boundary registers 1,272, the packer 1,471, the section tables 1,191, the MAC staging
905, the compressor 858 and the scheduler 733; its combinational cells carry no unit name after the flat synthesis.
Nothing was padded or cut to meet the estimate.

Rates
-----

A CPRI option-7 link runs at 9.8304 Gbit/s. The SerDes delivers 40 line bits per cycle of the recovered clock, so
the lane clock is 9.8304 Gbit/s / 40 = 245.76 MHz (4,069 ps). After 8B/10B decoding each cycle gives one 32-bit
word. A basic frame lasts 1 / 3.84 MHz = 260.4 ns, which is 64 lane cycles or 2,048 bits. Its first 128 bits are the
control word, and the remaining 1,920 bits carry 8 AxC of 8 samples of 30 bits (15-bit I and Q).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - quantity
     - per lane
     - all lanes
   * - samples per lane cycle
     - 8 x 8 / 64 = 1.0
     - 8.0
   * - entries per basic frame (2 per AxC)
     - 16
     - 128
   * - core cycles per basic frame (260.4 ns / 0.8888 ns)
     - 293.0
     - 293.0
   * - regroup writes per core cycle
     - 0.055
     - 0.437
   * - regroup reads per core cycle (cyclic prefix not read)
     - 0.051
     - 0.408
   * - FFT send bus busy (458,752 beats per 1,125,000 cycles a slot)
     -
     - 41%
   * - FFT return beats per core cycle, peak
     -
     - 1.0
   * - MAC beats per core cycle, at most (1.0 return beat in)
     -
     - 0.6

The MAC stream therefore keeps up with a continuous return without backpressure. A return of 300 beats (100 PRBs)
gives at most four messages of together 2,800 PRB bytes and four 18-byte headers, which is at most 180 beats.

Lane partition
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - unit
     - clock
     - function
   * - comma aligner
     - lane
     - finds K28.5 in the 40-bit stream at any of 40 bit offsets and locks the offset
   * - decoder
     - lane
     - four 8B/10B decoders with running disparity, counts code and disparity violations
   * - frame sync
     - lane
     - HUNT, ALIGNED, HF_SYNC, RF_SYNC, HFN and BFN, control-word extraction, LOS, LOF, RAI, SDI, counters
   * - demapper
     - lane
     - cuts each AxC into entries of four samples, tags them with {HFN, X, h}
   * - elastic buffer, write side
     - lane
     - 8 AxC FIFOs of ``EB_DEPTH`` (6) entries of 130 bits in flops, one clock gate per entry row, Gray write
       pointers
   * - position count
     - lane
     - start and end of a run of writing, 9-bit Gray count of the written position, HFN and BFN held for its
       hyperframe
   * - elastic buffer, read side
     - core
     - Gray read pointers, a head register per AxC that rebuilds the HFN, round robin over the heads into
       ``ent_*``
   * - lane monitor
     - core
     - ``lane_up``, the 512-cycle stall watchdog, the core-side ready flag
   * - delay measurement
     - core
     - 32-bit core-cycle counter, radio-frame arrival time
   * - ring node and registers
     - ring
     - lane node of the register ring, handshakes to the lane and core domains

Elastic buffer depth
~~~~~~~~~~~~~~~~~~~~

The two entries of one AxC in a basic frame complete 3.75 lane cycles apart (120 payload bits at 32 bits a cycle) and
the next pair follows 60 lane cycles later. The read side must hold an entry back while the top's regroup write waits
for a bank. A sweep reads bank 2L for 64 cycles and bank 2L + 1 for the next 64, so the top can stop granting for up
to 128 core cycles and the few cycles of its grant loop, about 30 lane cycles, in which at most one pair of entries
per AxC arrives. A FIFO therefore needs two entries for that pair, one for a pair that arrives while the previous pair
waits, and one for the pointer crossing of about three core cycles, so four entries in all. Every depth from 6 to 12
that the requirements accept leaves a margin of at least two entries.

An entry is stored with its 9-bit position and the parity of its HFN, 130 bits in all, so each step of depth costs
8 x 130 = 1,040 flops and their read multiplexers, and the depth dominates the partition's size. The depth is the one
from 6 to 12 that brings ``fhc_lane`` nearest 22,000 cells in the first synthesis. Every candidate lies above that
estimate, so the rule picks the smallest, and ``EB_DEPTH`` is 6.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - ``EB_DEPTH``
     - cells, first synthesis
     - cells per depth step (derived)
   * - 6
     - 30,589
     -
   * - 7
     - 33,852
     - 3,263
   * - 8
     - 37,641
     - 3,789
   * - 10
     - 42,576
     - 2,468
   * - 12
     - 52,267
     - 4,846

The steps from 8 to 10 and from 10 to 12 are the mean over two depth steps. The outline, the die and the number of
lane-domain scan chains follow the area and flop count at this depth.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - unit
     - clock
     - function
   * - lane boundary
     - core
     - ``u_boundaryL`` beside partition L, registers of its entry and status outputs and of its ``ent_ready``
   * - regroup write
     - core
     - one per lane, grants entries one at a time and writes them to banks 2L and 2L + 1, waits while a burst
       reads the bank
   * - regroup banks
     - core
     - 16 ``fhc_sram_256x128``, lane L owns banks 2L (AxC 0 to 3) and 2L + 1 (AxC 4 to 7)
   * - deskew and scheduler
     - core
     - lane positions, join and drop of lanes, slot and burst time, sweeps
   * - bank select and FFT send
     - core
     - 16-bank select into a register in the read cycle, tag check, fixed pipeline to ``ffts_*``
   * - compressor
     - core
     - gathers the three beats of a PRB, finds the exponent, shifts 24 values to 9-bit mantissas
   * - section tables
     - core
     - two ``fhc_sram_256x64``, each holding the sections of one slot with its identity
   * - packer
     - core
     - eCPRI and O-RAN headers, packs headers and 28-byte PRBs into 128-bit beats
   * - MAC staging
     - core
     - 512 beats in two ``fhc_sram_256x128`` (even and odd addresses), register bypass when empty
   * - ring node and registers
     - ring
     - top node of the register ring, handshakes to the core domain

Regroup buffer
~~~~~~~~~~~~~~

Each AxC owns 64 words of its bank, which hold 256 samples. A burst of 64 samples is read once every lane in the
sweep has written past it. At that moment the fastest lane is at most 4 us = 123 samples further on, and during the
sweep of 1,024 core cycles it writes another 28 samples. The word of the burst's first sample is overwritten when
the fastest lane writes sample 256 after it, so the occupancy is 64 + 123 + 28 = 215 of 256 samples. The margin of
41 samples (1.3 us) covers the scheduler's start delay and further skew, so skew up to about 5.3 us is absorbed.
Where every lane comes back to an empty sweep, the first burst can be read later than that. A lane that comes back
with fewer than 32 positions of its run written is taken at the run's first position, and it writes seven more
positions during the wait of 1,024 core cycles. A run after RF sync begins at position 386, at least 18 positions
before the nearest body start, so the trailing lane can be 20 positions (80 samples) past the burst's start when the
sweep begins, instead of 16. The scheduler chooses the first symbol during the wait and starts the sweep as soon as
the wait ends. The occupancy is then 80 + 28 samples plus the skew, which absorbs skew up to about 4.8 us (148
samples). Review runs of the top testbench found the first stale entry between 4.81 and 4.84 us of skew; the
bench holds the case at 4.797 us. A change of the lanes back in the wait's last 50 or so cycles delays the first
sweep by up to about 50 cycles (design review, R4-4).
Beyond that the tag check finds the overwritten words and sends them as zeros. Counted as in the requirements, two
bursts (one being read, the next being written) and the 4 us skew take 128 + 123 = 251 of the 256 samples, with the
sweep inside the second burst.

The tag {HFN[4:0], pos[8:6]} tells apart the four hyperframe quarters that share a word address and repeats only
after 32 hyperframes (2.1 ms), far beyond any overrun the banks can see.

Burst schedule
~~~~~~~~~~~~~~

A slot of numerology 0 lasts 1 ms, which is 30,720 samples at 30.72 Msps or 15 hyperframes. Its 14 symbols have a
cyclic prefix of 160 samples before symbols 0 and 7 and 144 before the others, and a body of 2,048 samples each, so
2 x 2,208 + 12 x 2,192 = 30,720. The body of symbol y starts at sample 160 + 2,192 y, plus 16 from symbol 7 on. Every
body start is a multiple of 4, so each burst is 16 whole entries. Most body starts are not multiples of 64 (those of
symbols 2, 6, 9 and 13 are), so a burst can span a hyperframe boundary and is addressed entry by entry.

Bursts start every 64 samples (2.083 us, 2,343.75 core cycles) within a body, 32 per symbol. A sweep sends 16
beats of each of 64 AxC, which is 1,024 core cycles (0.91 us, 28 samples of time). A sweep takes 44% of a burst
period, and a new sweep never has to wait for the previous one. Between symbols the prefix adds 144 or 160 samples
without reads.

Bank access
~~~~~~~~~~~

Each bank is a single-port SRAM. Reads of a sweep have priority, because the FFT cluster expects a fixed read
latency. A bank is read for 64 consecutive cycles per sweep and written at 8 entries per 293 core cycles, so a
waiting write finds the bank free again at most 64 cycles later. The elastic buffer absorbs the wait as shown above.

Regroup write
~~~~~~~~~~~~~

The partition sends an entry only for a grant on ``ent_ready`` and cannot hold a beat back, so the top must have room
for every entry it has granted. Each partition port is registered on both sides of the edge, which makes the grant
loop five registers long:

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - edge
     - register
     - place
   * - 1
     - grant, ``u_regroup_writeL.ent_ready``
     - beside bank pair L
   * - 2
     - ``u_boundaryL.ent_ready``, on the partition's pin
     - beside partition L
   * - 3
     - the partition's grant capture
     - partition's north edge
   * - 4
     - ``ent_valid`` and the entry, on the partition's pins
     - partition's north edge
   * - 5
     - ``u_boundaryL.entry_*``
     - beside partition L
   * - 6
     - the regroup write's stage
     - beside bank pair L

A beat reaches the regroup write four cycles after its grant and is stored in the stage register, which writes the
bank, at the sixth edge. The stage is the only place for it: the regroup write grants while the stage stays empty and
none of its grants of the four cycles before is still on its way, which it counts from a history of its own grants. A
grant that finds the lane's FIFOs empty lapses in the partition, and its place in the count ends when its beat would
have arrived.

So the lane gets at most one entry in six cycles (a grant that lapses is followed by the next after five), 0.167
entries per cycle, three times its mean rate of 0.055 entries per cycle. The 16 entries of a basic frame (two per
AxC) complete one about every 17 core cycles over about 256 of its 293 cycles. A bank wait of 128 cycles leaves a
backlog of about 7.5 entries, which drains at 1/6 - 1/17.3 entries a cycle in about 69 cycles, well inside the
elastic buffer's depth. A queue of two entries behind the stage would give one entry every other cycle for 2,240
more flops over the eight lanes, which the lane's rate has no use for.

Return path
~~~~~~~~~~~

The requirements allow at most 16 core cycles from an FFT return beat to the MAC beat that carries the last byte
of its data, with ``mac_ready`` high. The longest wait belongs to beat 0 of a PRB p that is not the last of its
section, when its last bytes share a MAC beat with the first bytes of PRB p + 1. That beat needs the exponent of
PRB p + 1, which is known only after PRB p + 1's third beat. The stages, counted in rising edges from the edge that
samples beat 0 of PRB p:

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - edges
     - stage
     - cycles
   * - 0 to 2
     - beats 0 to 2 of PRB p sampled into the input register
     - 2
   * - 3 to 5
     - beats 0 to 2 of PRB p + 1 sampled (wait for its exponent)
     - 3
   * - 6
     - exponent of PRB p + 1 (largest of 24 magnitudes)
     - 1
   * - 7
     - 24 arithmetic shifts to 9 bits, 28-byte PRB record
     - 1
   * - 8
     - delay register, so that the section set of a new symbol is ready for its PRB 0
     - 1
   * - 9
     - section decision: message start, header, PRB or close
     - 1
   * - 10
     - byte window and the first beat out of the packer
     - 1
   * - 11
     - staging input register, which is also the wire stage across the band
     - 1
   * - 12
     - queue entry 0 behind the output stage
     - 1
   * - 13
     - ``mac_*`` output register, beat on the pins
     - 1
   * - 14
     - MAC takes the beat
     - 1

The worst legal layout is four sections in one AxC and symbol, each followed directly by the next, where a message
header must leave between two PRBs. It takes 14 of the 16 cycles, as the return path's unit test measures; the
top bench's section layouts reach 13. The last PRB of a section does not wait for a next exponent, so a closing
message takes 3 cycles less. One section per message and 300 return beats back to back are what
make the bound hold. Two sections in one message would make a beat wait for the next section's first PRB, and a
pause in ``fftr_valid`` would add a cycle for each idle cycle.

MAC staging
~~~~~~~~~~~

At a return of one beat per cycle the compressed stream is at most 0.6 beats per cycle, so 512 beats of staging
absorb ``mac_ready`` low for 512 / 0.6 = 853 cycles at full load. The longest message is 177 beats. A message's
whole length is reserved when it starts, so a message that does not fit is dropped whole and counted, and no message
is cut. The 128-bit staging words have no spare bits, so the read side rebuilds ``mac_sop``, ``mac_eop`` and
``mac_empty`` from the payload size in each message's eCPRI header. With an 18-byte header and 28-byte PRBs the
last beat holds 2, 14, 10 or 6 bytes.

Section tables
~~~~~~~~~~~~~~

Each 256 x 64 table holds one slot: 64 AxC with up to 4 sections each at address {g, index}, plus the slot identity
in flops. The C-plane writes into a table that the packer is not reading, so the two never meet on one SRAM port.
Tables are assigned by slot identity and released by the first return beat of a later slot or by scheduler time,
so a lost slot of descriptors or of return beats costs that slot only.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 18 14 22 46

   * - clock
     - frequency
     - source
     - targets
   * - ``clk_core``
     - 1.125 GHz
     - chip PLL
     - skew 100 ps and insertion at most 595 ps from the top pin over every core sink of both levels
   * - ``clk_lane0`` to ``clk_lane7``
     - 245.76 MHz
     - lane CDR, forwarded with the data
     - skew 80 ps, insertion at most 350 ps from the partition pin
   * - ``clk_ring``
     - 100 MHz
     - chip
     - timing only
   * - ``test_clk``
     - 100 MHz
     - chip clock controller, on every clock pin in ``shift``
     - timing only

All functional clocks are asynchronous to each other. Setup uncertainty is 3% of each period and hold uncertainty
10 ps.

The core tree starts at ``clk_core`` in the middle of the north edge. SRAM clock pins hang on the register tree. The
top's tree delivers each partition's ``clk_core`` pin early by that partition's own insertion, about 150 ps, so that
the top tree (about 350 ps) and the partition tree together stay within 595 ps and every core sink of both levels
lies within 100 ps. Each ``clk_lane<L>`` goes from its south-edge pin straight into partition L, which builds its own
tree. Trunks use non-default rules. Clock gates are ASAP7 ICG cells behind ``fhc_clock_gate`` with SE on
``scan_en``. One gate per elastic-buffer entry row lets a row's flops clock only when the row is written.

Crossings
~~~~~~~~~

Every crossing goes through ``fhc_sync`` (two stages, no reset, not scanned) or is held data qualified by a
synchronized count or toggle.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - signal
     - from, to
     - scheme
   * - elastic-buffer write pointer, per AxC
     - lane, core
     - Gray count modulo 2 x ``EB_DEPTH``, two stages
   * - elastic-buffer read pointer, per AxC
     - core, lane
     - Gray count modulo 2 x ``EB_DEPTH``, two stages
   * - entry storage
     - lane, core
     - held data, read only after the write pointer shows it
   * - lane position
     - lane, core
     - 9-bit Gray count wrapping at 512, two stages
   * - HFN and BFN of the position's hyperframe
     - lane, core
     - held data, qualified by the position count
   * - run of writing
     - lane, core
     - level, two stages
   * - stall
     - core, lane
     - level, two stages
   * - core side ready
     - core, lane
     - level, two stages
   * - lane reset
     - lane, core
     - gates ``lane_up`` and ``ent_valid`` so they go low with a stopped lane clock
   * - configuration writes
     - ring, lane or core
     - toggle handshake with held data (``fhc_cfg_handshake``)
   * - status and counter reads
     - lane or core, ring
     - toggle handshake with held data (``fhc_status_capture``)
   * - ring reset
     - ring, lane or core
     - ``fhc_reset_sync`` in the receiving domain fed by the ring's synchronized reset

Every Gray pointer and position bus crossing to the core has at most 150 ps of bit-to-bit arrival spread and at
most 800 ps from launch to the first synchronizer stage, after clock tree and routing, in every instance. The 800 ps
bound is below one core period, so a new count is sampled within two core cycles of its launch. The 150 ps spread
is far below the lane period between two steps of a count. Launch flops are placed beside their synchronizers at the
partition's north edge. The held data are stable for at least two edges of the receiving clock before use. Each
crossing has a bounded ``set_max_delay`` of 800 ps and no hold check, with that reason written in the constraints.

Resets
------

Each domain at each level has one ``fhc_reset_sync`` of asynchronous-clear cells, which asserts at once and releases
after two edges of its clock. It is not scanned. The ring reset also reaches every domain that holds the receiving
side of a handshake through a further ``fhc_reset_sync`` clocked by that domain and fed from the ring's synchronized
reset: the core domain at the top, and the lane and core domains in each partition. At the top the core reset is
distributed in two further ways. The valid and ready outputs of the MAC port and of the FFT and C-plane ports are
gated by two more core reset synchronizers, one at each corner, because the main reset's distribution tree across the
700 um band is longer than their port budgets allow. And each of the 16 top units takes the synchronized core reset
through a register of its own, placed with the unit, so that the distribution has a cycle of its own; every unit
leaves reset on the same edge, one cycle after the synchronizer releases. The boundary registers of lane L take the
reset of that lane's regroup write. The synchronizers, these stages and the boundary registers are kept as modules of
their own, so that synthesis does not merge those with equal inputs. A boundary's ``ent_ready`` register, for example,
has the same input and reset as the first register of its regroup write's grant history. Every other flop takes the
synchronized reset synchronously and maps to an ``SDFH`` scan flop, because ASAP7 has no scan flop with an
asynchronous reset. Datapath registers with no functional need for a reset have none. Signals that must go safe while
their clock may be stopped are gated by a synchronizer output directly. In ``shift`` (``test_mode`` = 1) each
synchronized reset follows its port.

What each reset alone does at the ports is specified in the interface document (Resets of one domain). In short:

* A lane reset resets that lane's lane logic and configuration. The core side drops the lane from the deskew at
  once, finishes its current symbol with zero bursts and brings it back at a whole symbol. The other lanes run on.
* A core reset resets every core flop of both levels. The lanes keep their sync, hold their elastic buffers empty
  until the core is out of reset and restart at a basic frame. Bursts restart per lane at the first whole symbol.
  A lane whose clock is stopped keeps its stall through a core reset and sets LOS when its clock runs again.
* A ring reset resets the ring nodes and transport. Configuration registers live in the domain they control and
  keep their values. The receiving side of each handshake follows the request, and the ring reset clears both the
  request and, through the receiving domain's copy of the reset, the acknowledge. That copy asserts at once and
  also gates the acknowledge on its way back to the ring, so both sides read 0 after a ring reset even while the
  receiving clock is stopped. So no reset of either side is taken as a new request, and a write after the ring
  reset is launched and lands when the clock runs again.

Modes
-----

``func`` runs the functional clocks with ``test_mode`` and ``scan_en`` at 0. ``shift`` drives ``test_clk`` (10 ns) on
every clock port with ``test_mode`` and ``scan_en`` at 1. In ``shift`` the functional paths between domains are not
exercised. The paths into each synchronizer's first stage keep the bound of ``func``, 800 ps and no hold check,
because they are still asynchronous crossings of the functional design and the first stages are on no chain. The
change between the modes is made with every reset asserted, and every domain is reset after a return to ``func``.

Scan
----

Every flop except synchronizer and reset-synchronizer stages is a scan flop. Chains never mix domains, never end on a
synchronizer's first stage and hold at most about 900 flops, so their number follows the flop count of each domain.
The partition flop counts below are derived from the RTL elaborated at ``EB_DEPTH`` 6 (Yosys, before synthesis), so
synthesis can still remove some. The final chain count of each domain comes from the placed netlist.

.. list-table::
   :header-rows: 1
   :widths: 20 14 16 50

   * - level, domain
     - chains in ``fhc_pkg``
     - scan flops, placed netlist
     - longest chain
   * - partition, lane
     - 9
     - 7,067
     - 786
   * - partition, core
     - 2
     - 1,537
     - 769
   * - partition, ring
     - 1
     - 178
     - 178
   * - top, core
     - 11
     - 9,112
     - 829
   * - top, ring
     - 1
     - 145
     - 145

The counts are those of the placed netlists. A partition also holds its synchronizer
stages and reset-synchronizer flops, which stay off the chains. The top passes each partition's 12 chains to its own
``scan_in`` and ``scan_out`` pins and adds its own 12, 108 chains in all. Scan ports are declared in the RTL with
outputs tied low, and the flow swaps flops for ``SDFH`` cells and stitches the chains after global placement. Flops
that share a clock net (one gated row of the elastic buffer, or the ungated flops of a domain) follow each other on
a chain, in serpentine order by location, so that neighbours on a chain see little clock skew in shift. A scan shift
simulation runs through every chain and counts flops left off.

Timing budgets
--------------

The slow corner is SS, 0.63 V, 100 C with 5% OCV. Hold is also checked at FF. Figures below are budgets and
estimates until the routed design measures them. The SRAM model is typical-only, so its delay carries a 10% derate.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - path
     - parts
     - budget
   * - regroup read
     - SRAM clock to Q 218 ps + 10% derate, up to 320 um to the select register at the band's centre, 16:1 select,
       setup, 100 ps core skew
     - about 670 of 862 ps
   * - MAC out
     - last register behind the row, 115 um across a partition on M7 without repeaters, 445 ps outside
     - 417 ps available, about 185 ps used before skew
   * - FFT send and return
     - right-end registers, 115 um across partition 7, 355 ps outside
     - 507 ps available
   * - C-plane
     - right-end registers, 400 ps outside
     - 462 ps available
   * - lane input
     - 1.8 ns outside at the pin, about 50 ps to the first flop
     - over 2 ns left of 3.95 ns
   * - partition core ports
     - a register on each side of the edge, the top's boundary registers beside the partition, wire and port
       buffers between
     - 450 ps outside the partition
   * - lane status to scheduler
     - boundary register to the scheduler's register at the band's centre, up to about 350 um
     - a cycle of its own
   * - ring
     - 4 ns outside
     - 5.7 ns available
   * - crossing
     - Gray or position launch to first synchronizer
     - at most 800 ps
   * - core insertion
     - top tree about 350 ps plus partition tree about 150 ps, padded to balance
     - at most 595 ps

The MAC, FFT and C-plane budgets hold against the mean clock arrival at the port registers. The lane inputs are timed
against the clock at the pin, because the SerDes forwards the clock with the data. The partition's own port budgets
are derived from these and stand in its configuration. Every core-clock port of a partition runs from a register to a
register across the edge, the partition's on one side and the top's boundary register on the other. The top's part of
each such path is the boundary register's clock to output or setup, the wire to the pin and the core skew. The status
outputs ``lane_hfn``, ``lane_bfn`` and ``lane_up`` go on from the boundary register to the scheduler at the band's
centre in a cycle of their own, because the path from the partition's register straight to the scheduler missed setup
by 15 ps (runs record 16). The scheduler therefore sees them one cycle after the partition's pins, as the interface
specification states.

Power
-----

The partitions have M1 and M2 rails, M5 straps on a 5.4 um pitch and supply pins on M5. M4 straps
would run over the rails and block their via stacks to M5, so there are none. The top has its own rails and straps
in the band, M5 straps over the SRAMs' M4 pins, and an M8 and M9 mesh with via stacks to the partition and SRAM grids.
Supply enters at M9 bumps on a 50 um pitch per rail. The static IR drop limit of 2.5% per rail is split between the
levels, because their drops add: 1.5% for the top and 1.0% inside a partition. IR analysis uses 2 mW for each
256 x 128 and 1 mW for each 256 x 64 SRAM. SLVT cells are at most 35% of the cells at each level.

Floorplan
---------

The outline follows the synthesized area at ``EB_DEPTH`` 6. The partition has 5,271 um2 of cells with scan flops
in place of plain ones. Placement repair, the clock tree and hold repair add 12% (14% in runs record 15, whose
3,063 scan-input hold buffers came from a 15 ps margin), and at 58% utilization that gives a core of 10,179 um2.
The partition is 1.65 times as tall as wide and its width lies on the top's 0.432 um grid, which gives
80.78 x 132.03 um (10,666 um2) with a 1.08 um margin for pins, within the goal of 10,850 um2. The top holds
26,685 um2 of SRAM and about 5,500 um2 of its own cells at synthesis. Its die is eight partitions wide with 2 um
channels and 5 um edges, and as tall as the partition row, a 3 um gap and an SRAM band 89.6 um deep (an SRAM of
84 um, 2 um below it, the core margin and 2.5 um above), which gives 670.30 x 229.77 um (154,015 um2, 2.92 : 1)
within the goal of 154,100 um2. The band was 89 um deep (229.23 um, 153,653 um2) until the top's cells after its
global route of runs record 24 came to 52.22% of the core outside the partitions: the two rows added give that
core 361 um2 more. Top utilization counts top cells and SRAMs over the core less the partition footprints.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - derived from the synthesized area
   * - die
     - 670.30 x 229.77 um (2.92 : 1), the south long edge faces the SerDes and MAC subsystem
   * - partitions
     - ``u_lane0`` to ``u_lane7`` left to right in a row on the south edge, each 80.78 x 132.03 um, 5 um from the
       die edge, channels of 2 um (at most 12 um)
   * - SRAM band
     - 3 um behind the row, 89.6 um deep (SRAM 84 um, 2 um below it, the core margin and 2.5 um above)
   * - rows
     - only in the band; the partition row, its channels and the south strip have none

The 20 SRAMs stand in one row in the band, portrait, as ten groups on an even pitch from left to right: the staging
pair, bank pairs 0 to 7, and the two section tables stacked. In each pair the left SRAM is R0 with its pins to the
left and the right one MY with its pins to the right, so every pin edge faces a logic column. A bank pair then lies
within about 70 um of its partition's centre. The eleven logic columns between and beside the groups are sized by
the logic each holds, the end columns widest.

Regroup write logic sits beside each bank pair. The boundary registers of each lane sit in the band straight north of
the partition's core-clock pins, between the pins and the regroup write. The 16-bank select register and the scheduler
sit at the band's centre. The FFT send pipeline, compressor, packer and section-table logic fill the right end, and
staging and MAC output logic the left end. The packed stream crosses the band to the left in two registers.

The south edge carries every wide interface in the neighbour's order: the MAC port at the left corner, then each
lane's bus, clock and reset within its own partition's span, then C-plane, FFT return and FFT send to the right
corner. A partition has its lane pins 14 um from its left edge at a 0.288 um step, so the 136 MAC pins fit left
of lane 0's and the 378 C-plane and FFT pins right of lane 7's, on M7 at a 0.128 um step (48 um). The MAC and FFT
buses cross partitions 0 and 7 on M6 and M7 without repeaters, about 130 um; their port buffers stand in the first
row behind the partition row, straight north of their pins. The north edge carries ``clk_core`` at its centre, the ring, ``rst_core_n``, ``rst_ring_n``,
test and scan pins.

Inside a partition the lane logic sits at the south edge near ``rx_data``, the elastic-buffer storage in the middle,
and the core-side read logic, crossings and ``ent_*`` port at the north edge, with the pointer launch flops beside
their synchronizers.

Verification
------------

A Python reference model generates CPRI option-7 streams with chosen lane offsets and alarms and predicts the FFT
send bursts and MAC messages. Two self-checking testbenches are written from the interface document, separately
from the RTL. ``fhc_lane_tb`` checks one partition (alignment, decoding, sync, alarms, demapping,
elastic buffer, lone resets). ``fhc_top_tb`` checks the whole block (deskew with lanes offset by 4 us, burst schedule
and cyclic prefix, compression, packing, backpressure, C-plane tables, ring, lone resets and a sustained workload
that prints the throughput and latency figures). The review findings and the run that covers each are listed in the
design review document.
