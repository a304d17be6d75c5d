Mauve-FHC interface
===================

Mauve-FHC takes eight CPRI option-7 uplink links and sends their antenna-carrier (AxC) samples, deskewed and cut
into symbol-aligned bursts, to the FFT cluster. The frequency-domain PRBs that come back are compressed to block
floating point and leave as eCPRI messages with O-RAN split-7.2 headers on a 128-bit stream to the Ethernet MAC.
This document specifies what is seen at the ports of the top ``fhc_top`` and of the lane partition ``fhc_lane``,
and the registers reached through the register ring. A testbench can be written from it alone. The design behind
these ports, its sizes, floorplan and clocking are in the plan.

Numbers used throughout:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - quantity
     - value
     - note
   * - lane clock
     - 245.76 MHz
     - 40 line bits per cycle, 9.8304 Gbit/s
   * - core clock
     - 1.125 GHz
     - 888.8 ps
   * - ring clock
     - 100 MHz
     -
   * - basic frame
     - 64 lane cycles
     - 260.4 ns, 8 samples per AxC
   * - hyperframe
     - 256 basic frames
     - 16,384 lane cycles, 66.67 us, 2,048 samples per AxC
   * - radio frame
     - 150 hyperframes
     - 10 ms, HFN 0 to 149, BFN 0 to 4095
   * - slot
     - 15 hyperframes
     - 1 ms, 30,720 samples, 14 symbols
   * - AxC
     - 8 per lane, 64 in all
     - global number g = 8L + k for AxC k of lane L
   * - elastic buffer
     - 6 entries per AxC
     - ``EB_DEPTH`` in ``fhc_pkg``

Clock domains and resets
------------------------

The block has ten functional clock domains, all asynchronous to each other: the core domain (``clk_core``), one lane
domain per lane (``clk_lane0`` to ``clk_lane7``) and the ring domain (``clk_ring``). Each has its own active-low
reset port. A reset is asserted at once and released inside the block after two rising edges of the domain's clock.
The domain's logic is therefore out of reset from the third rising edge of its clock after the reset port rises,
and that edge is called the first edge after the reset, or edge F, in this document. The top's own core logic takes
the synchronized core reset through one more register, placed with each unit, so for the ports of the top's core domain
(MAC, C-plane, FFT return, FFT send) the first edge after a core reset is the fourth rising edge of ``clk_core``. Their
valid and ready outputs are gated from the reset port by synchronizers of their own and are low from the moment the
port falls. A reset must be held low for at least
four cycles of its own clock and, for ``rst_ring_n``, also for at least four cycles of every running lane clock.

No port takes a transfer while the logic behind it is in reset. Inputs sampled before the first edge after the
reset are ignored, valid outputs are low, and ready outputs are low. Section `Resets of one domain`_ gives what each
reset alone does.

Top ports
---------

Every top port belongs to one clock domain. Widths follow ``fhc_pkg`` (``RING_BITS`` = 16, ``SCAN_CHAINS`` = 108).

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - port
     - width
     - dir
     - clock
     - meaning
   * - ``clk_core``
     - 1
     - in
     -
     - core clock
   * - ``rst_core_n``
     - 1
     - in
     - async
     - core reset, both levels
   * - ``clk_lane<L>``
     - 1
     - in
     -
     - recovered clock of lane L (L = 0 to 7), forwarded with its data
   * - ``rst_lane<L>_n``
     - 1
     - in
     - async
     - reset of lane L's lane domain
   * - ``lane<L>_rxd``
     - 40
     - in
     - ``clk_lane<L>``
     - four 8B/10B symbols of lane L, see `CPRI option-7 input`_
   * - ``mac_valid``
     - 1
     - out
     - ``clk_core``
     - MAC beat valid
   * - ``mac_ready``
     - 1
     - in
     - ``clk_core``
     - MAC takes the beat
   * - ``mac_data``
     - 128
     - out
     - ``clk_core``
     - 16 message bytes, byte 0 in [127:120]
   * - ``mac_sop``
     - 1
     - out
     - ``clk_core``
     - first beat of a message
   * - ``mac_eop``
     - 1
     - out
     - ``clk_core``
     - last beat of a message
   * - ``mac_empty``
     - 4
     - out
     - ``clk_core``
     - unused bytes at the low end of the last beat, 0 on other beats
   * - ``cpl_valid``
     - 1
     - in
     - ``clk_core``
     - C-plane descriptor valid
   * - ``cpl_ready``
     - 1
     - out
     - ``clk_core``
     - block takes the descriptor
   * - ``cpl_data``
     - 64
     - in
     - ``clk_core``
     - section descriptor, see `C-plane descriptors`_
   * - ``cpl_last``
     - 1
     - in
     - ``clk_core``
     - last descriptor of a slot
   * - ``fftr_valid``
     - 1
     - in
     - ``clk_core``
     - FFT return beat valid (no ready)
   * - ``fftr_data``
     - 128
     - in
     - ``clk_core``
     - four subcarriers, see `FFT return`_
   * - ``fftr_sop``
     - 1
     - in
     - ``clk_core``
     - first of the 300 beats of one AxC and symbol
   * - ``fftr_eop``
     - 1
     - in
     - ``clk_core``
     - last of the 300 beats
   * - ``fftr_frame``
     - 8
     - in
     - ``clk_core``
     - frameId, sampled with ``fftr_sop``
   * - ``fftr_subframe``
     - 4
     - in
     - ``clk_core``
     - subframeId, sampled with ``fftr_sop``
   * - ``fftr_symbol``
     - 4
     - in
     - ``clk_core``
     - symbolId 0 to 13, sampled with ``fftr_sop``
   * - ``fftr_axc``
     - 6
     - in
     - ``clk_core``
     - g, sampled with ``fftr_sop``
   * - ``ffts_valid``
     - 1
     - out
     - ``clk_core``
     - FFT send beat valid (no ready)
   * - ``ffts_data``
     - 128
     - out
     - ``clk_core``
     - four time-domain samples, see `FFT send`_
   * - ``ffts_sop``
     - 1
     - out
     - ``clk_core``
     - first beat of a burst
   * - ``ffts_eop``
     - 1
     - out
     - ``clk_core``
     - 16th beat of a burst
   * - ``ffts_frame``
     - 8
     - out
     - ``clk_core``
     - frameId, held for the burst
   * - ``ffts_subframe``
     - 4
     - out
     - ``clk_core``
     - subframeId, held for the burst
   * - ``ffts_symbol``
     - 4
     - out
     - ``clk_core``
     - symbolId 0 to 13, held for the burst
   * - ``ffts_burst``
     - 5
     - out
     - ``clk_core``
     - burst 0 to 31 within the symbol, held for the burst
   * - ``ffts_axc``
     - 6
     - out
     - ``clk_core``
     - g, held for the burst
   * - ``clk_ring``
     - 1
     - in
     -
     - ring clock
   * - ``rst_ring_n``
     - 1
     - in
     - async
     - ring reset, both levels
   * - ``ring_rx_valid``
     - 1
     - in
     - ``clk_ring``
     - ring flit valid
   * - ``ring_rx_data``
     - 16
     - in
     - ``clk_ring``
     - ring flit into the top node
   * - ``ring_tx_valid``
     - 1
     - out
     - ``clk_ring``
     - ring flit valid
   * - ``ring_tx_data``
     - 16
     - out
     - ``clk_ring``
     - ring flit out of ``u_lane7``
   * - ``test_mode``
     - 1
     - in
     - static
     - 1 in mode ``shift``
   * - ``scan_en``
     - 1
     - in
     - static
     - 1 in mode ``shift``
   * - ``scan_in``
     - 108
     - in
     - ``test_clk``
     - scan chain inputs, see `Modes`_
   * - ``scan_out``
     - 108
     - out
     - ``test_clk``
     - scan chain outputs

Port timing is given in the plan (section Timing budgets). Every output of the core and ring domains is driven by a
register. No output depends combinationally on an input.

Partition ports
---------------

``fhc_lane`` is placed eight times as ``u_lane0`` to ``u_lane7``. Partition L receives ``clk_lane<L>``,
``rst_lane<L>_n`` and ``lane<L>_rxd`` on ``clk_lane``, ``rst_lane_n`` and ``rx_data``, and the top's ``clk_core``,
``rst_core_n``, ``clk_ring``, ``rst_ring_n``, ``test_mode`` and ``scan_en`` unchanged.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - port
     - width
     - dir
     - clock
     - meaning
   * - ``clk_lane``
     - 1
     - in
     -
     - recovered lane clock
   * - ``rst_lane_n``
     - 1
     - in
     - async
     - lane domain reset
   * - ``rx_data``
     - 40
     - in
     - ``clk_lane``
     - line symbols
   * - ``clk_core``
     - 1
     - in
     -
     - core clock
   * - ``rst_core_n``
     - 1
     - in
     - async
     - core reset
   * - ``ent_valid``
     - 1
     - out
     - ``clk_core``
     - one entry in this cycle
   * - ``ent_ready``
     - 1
     - in
     - ``clk_core``
     - grant: the top has room for one entry
   * - ``ent_axc``
     - 3
     - out
     - ``clk_core``
     - AxC k of the entry
   * - ``ent_pos``
     - 17
     - out
     - ``clk_core``
     - {HFN[7:0], X[7:0], h} of the entry
   * - ``ent_data``
     - 120
     - out
     - ``clk_core``
     - entry {s3, s2, s1, s0}
   * - ``lane_pos``
     - 9
     - out
     - ``clk_core``
     - write position of the lane, see `Lane position and lane_up`_
   * - ``lane_hfn``
     - 8
     - out
     - ``clk_core``
     - HFN of the hyperframe that ``lane_pos`` is in
   * - ``lane_bfn``
     - 12
     - out
     - ``clk_core``
     - BFN of that hyperframe
   * - ``lane_up``
     - 1
     - out
     - ``clk_core``
     - the lane delivers entries
   * - ``clk_ring``
     - 1
     - in
     -
     - ring clock
   * - ``rst_ring_n``
     - 1
     - in
     - async
     - ring reset
   * - ``ring_in_valid``
     - 1
     - in
     - ``clk_ring``
     - flit valid from the previous node
   * - ``ring_in_data``
     - 16
     - in
     - ``clk_ring``
     - flit from the previous node
   * - ``ring_out_valid``
     - 1
     - out
     - ``clk_ring``
     - flit valid to the next node
   * - ``ring_out_data``
     - 16
     - out
     - ``clk_ring``
     - flit to the next node
   * - ``test_mode``
     - 1
     - in
     - static
     - 1 in mode ``shift``
   * - ``scan_en``
     - 1
     - in
     - static
     - 1 in mode ``shift``
   * - ``scan_in``
     - 12
     - in
     - ``test_clk``
     - chains 0 to 8 lane domain, 9 and 10 core, 11 ring
   * - ``scan_out``
     - 12
     - out
     - ``test_clk``
     - as ``scan_in``

CPRI option-7 input
-------------------

Line format
~~~~~~~~~~~

``rx_data`` carries four 10-bit 8B/10B symbols per lane cycle at an arbitrary bit alignment. Bit 0 is first on the
line, and a symbol is sent in the order a b c d e i f g h j, bit a first. A decoded byte has bit A in bit 0. After
comma alignment and decoding the lane has one 32-bit word D per lane cycle with the byte first in time in D[7:0].

A basic frame is 64 lane cycles. Read as a little-endian bit string F of 2,048 bits, in which lane cycle c of the
basic frame occupies F[32c +: 32], it holds:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - bits
     - content
   * - F[127:0]
     - control word CW of basic frame X, byte Y (#Z.X.Y, Y = 0 to 15) in CW[8Y +: 8]
   * - F[2047:128]
     - IQ payload P
   * - P[240k + 30n +: 30]
     - sample n (0 to 7) of AxC k (0 to 7), {Q[14:0], I[14:0]}, 15-bit two's complement each
   * - P[240k + 120h +: 120]
     - entry of AxC k and half h, {s3, s2, s1, s0}, s0 the earliest sample

Control words
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - byte
     - content
   * - #Z.0.0
     - K28.5, the only K character on the line
   * - #Z.64.0
     - HFN (0 to 149)
   * - #Z.128.0
     - BFN[7:0]
   * - #Z.192.0
     - {4'b0, BFN[11:8]}
   * - #Z.130.0
     - far end's layer-1 inband byte: bit 1 RAI, bit 2 SDI, bit 3 LOS, bit 4 LOF
   * - all others
     - D characters of any value

Synchronization
~~~~~~~~~~~~~~~

The lane starts in state HUNT after its reset. The sync states are numbered as in ``LANE_STATUS``.

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - state
     - code
     - behaviour
   * - HUNT
     - 0
     - The aligner searches all 40 bit offsets for K28.5 of either running disparity and follows every new find.
       When a decoded word has K28.5 in its first byte, the offset is locked, that word becomes word 0 of basic
       frame 0 and the state moves to ALIGNED.
   * - ALIGNED
     - 1
     - K28.5 must appear again, without a violation, in word 0 exactly 16,384 lane cycles later. If it does, the
       lane is in hyperframe sync and moves to HF_SYNC, otherwise it returns to HUNT without raising LOF.
   * - HF_SYNC
     - 2
     - HFN and BFN are taken from #Z.64.0, #Z.128.0 and #Z.192.0 of the hyperframe that began with the second
       K28.5. At #Z.192.0 the lane moves to RF_SYNC.
   * - RF_SYNC
     - 3
     - Radio-frame sync. Entries are written from basic frame X = 193 of the first hyperframe on. HFN and BFN then
       count locally, HFN modulo 150, and BFN (modulo 4096) steps when HFN returns to 0.

In HF_SYNC and RF_SYNC sync is lost, and the lane returns to HUNT, after three consecutive hyperframes in which
K28.5 is missing from word 0. A K28.5 received with a violation counts as missing. A single or double miss has no
effect. In every state but HUNT the lane also returns to HUNT on LOS, on the stall set by the core side (see
`Lane position and lane_up`_) and when the lane enable bit is cleared. The stall and a cleared lane enable hold the
lane in HUNT for as long as they last. Every return from HF_SYNC or RF_SYNC to HUNT, whatever its cause, is counted
in ``SYNC_LOSSES``.

Alarms
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - alarm
     - rule
   * - LOS
     - Set in ALIGNED, HF_SYNC or RF_SYNC when the count of violations in the current window exceeds the LOS limit
       (``CONTROL[7:0]``, reset value 16) or the lane side sees the stall. The lane then returns to HUNT.
       The window is the hyperframe counted from the lock, so it restarts at every word 0 of basic frame 0. The
       limit is compared in every cycle, so a new limit applies at once. LOS stays set until the lane next reaches
       RF_SYNC. While it is set the lane hunts and synchronizes as usual.
   * - LOF
     - Set when sync is lost through three missing K28.5, cleared when the lane next reaches RF_SYNC.
   * - RAI, SDI
     - Bits 1 and 2 of #Z.130.0, taken once per hyperframe in HF_SYNC and RF_SYNC and held until the next time they
       are taken, also through HUNT. They are 0 after the lane reset.
   * - far LOS, far LOF
     - Bits 3 and 4 of #Z.130.0, taken and held as RAI and SDI.

A received symbol that is not a valid 8B/10B code group, is a K character other than K28.5, or has the wrong running
disparity counts as one violation, and the byte decoded from it is free. Violations are counted, in the LOS window
and in ``VIOLATIONS``, only in ALIGNED, HF_SYNC and RF_SYNC and in symbols 1 to 3 of the word that locks the offset.
In HUNT nothing is counted. A line of random bits can still raise LOS, because a false K28.5 locks the aligner and
the violations that follow are counted.

Entries and the elastic buffer
------------------------------

The lane writes each entry into the FIFO of its AxC as soon as its last sample has arrived. An entry's position is
``ent_pos`` = {HFN[7:0], X[7:0], h}. The 9-bit part pos = {X, h} (0 to 511) is the position within the hyperframe,
and sample s_i of the entry is sample 4 pos + i (0 to 2047) of the hyperframe.

The lane writes in runs. A run begins at the start of a basic frame, so its first position is {X, 0} and is the
same for all eight AxC. After the lane reaches RF_SYNC the first run begins at X = 193, position 386. After the
core side of the partition leaves reset the lane begins a new run at the next basic frame whose start it sees with
the core side ready, and never at X = 192. A run ends at once when the lane leaves RF_SYNC, when it sees the stall
and when it sees the core side in reset. Entries outside a run are discarded and not counted.

Each AxC FIFO holds ``EB_DEPTH`` (6) entries, and its head register on the core side one more, so an AxC buffers
``EB_DEPTH`` + 1 entries while ``ent_ready`` is low. An entry that finds its FIFO full is dropped and counted in
``OVERFLOWS``, one count per dropped entry. The entry port reads the FIFOs in the core domain. While ``lane_up`` is
low the core side empties the FIFOs. A core reset ends the run, and the entries then in the FIFOs are discarded
without a count.

Entry port
~~~~~~~~~~

Every port of the entry interface is launched by a flop and captured by a flop on both sides of the partition
edge, with only wire and port buffers between. Cycle n below is the core clock cycle that follows rising edge n.

``ent_ready`` is a grant. The top drives it from a flop; a cycle in which it is high gives the partition room for
one entry. The partition captures ``ent_ready`` in one flop and uses nothing else of it: ``ent_ready`` high in
cycle n lets the partition take one entry from its FIFOs at edge n + 2, which it shows as one beat in cycle n + 2:
``ent_valid`` high for that one cycle with ``ent_axc``, ``ent_pos`` and ``ent_data``. So ``ent_valid`` is high in
cycle n + 2 only if ``ent_ready`` was high in cycle n. A grant lapses if no FIFO holds an entry at its head in
cycle n + 1, or if ``lane_up`` is low in cycle n + 1 or n + 2: it is not stored, and the partition sends nothing
for it. A grant in the last cycle before ``lane_up`` rises can therefore bring a beat. There is no
back-pressure on a beat. Every cycle in which ``ent_valid`` is high carries a different entry, and the top takes
it at the next edge, so it must hold room for each entry it has granted and not yet received: at least the
grants of the last three cycles at the partition's pins. A grant in every cycle gives one entry per cycle.

The entries of one AxC come in position order with no position skipped other than those dropped by an overflow.
The entries of different AxC are interleaved in round-robin order over the FIFOs that hold an entry at their
head. ``ent_ready`` may stay low for any number of cycles. Entries then collect in the elastic buffer and overflow
as above.

The FIFO keeps only the parity of each entry's HFN, and the HFN in ``ent_pos`` is rebuilt from ``lane_hfn`` and
the distance between pos and ``lane_pos`` when the entry reaches the head of its FIFO. It is exact for every entry
that reaches the head less than 480 positions (about 62 us) after it was written. Only when ``ent_ready`` is held
low for longer, with a FIFO full, can the HFN of the entries then held in that FIFO be wrong.

``ent_valid`` is low while ``lane_up`` is low, and so while the lane or core side of the partition is in reset:
both come from flops that take the same next state, so a beat is never shown in a cycle in which ``lane_up`` is
low. The top holds ``ent_ready`` low while its core logic is in reset.

Lane position and lane_up
~~~~~~~~~~~~~~~~~~~~~~~~~

``lane_pos`` is the lane's write position in the core domain, taken in every core cycle from a 9-bit Gray count
wrapping at 512 through a two-stage synchronizer. The count steps to {X, h} + 1 one lane cycle after the entry of
AxC 7 at position {X, h} is written, so it steps by exactly one, twice per basic frame, about 12 and 281 core
cycles apart (147 on average) and never more than 64 lane cycles (293 core cycles) apart. While ``lane_up`` is high,
every entry of every AxC with a position from the first one of the current run up to ``lane_pos`` - 1 has been
written into the elastic buffer or dropped and counted as an overflow. When ``lane_up`` rises ``lane_pos`` is the
first position of the run, 386 after RF sync, and no entry of the run has been written yet. Positions are compared
by their difference modulo 512.

``lane_hfn`` and ``lane_bfn`` give the hyperframe that ``lane_pos`` is in. While ``lane_up`` is high they change
only at the edge at which ``lane_pos`` steps from 511 to 0, together with it. While ``lane_up`` is low, ``lane_pos``,
``lane_hfn`` and ``lane_bfn`` have no meaning.

``lane_up`` is high when the lane writes a run, both the lane and the core side are out of reset, and no stall is
set. It rises a few core cycles (at most six) after the lane side begins a run, which it does three lane cycles
after the start of the run's first basic frame. It falls:

* by the third rising edge of ``clk_core`` after ``rst_lane_n`` or ``rst_core_n`` falls, whether or not
  ``clk_lane`` runs,
* within one lane cycle and four core cycles after the run ends, for example when the lane leaves RF_SYNC,
* when ``lane_pos`` has not stepped for 512 core cycles. This sets the stall.

The stall stands for a stopped lane clock. It is shown at once as the core-side LOS in ``CORE_STATUS`` and keeps
``lane_up`` low. When the lane clock runs again the lane side sees the stall through a synchronizer, sets LOS, ends
the run and returns to HUNT, where it stays while the stall is set. The core side clears the stall once it sees
that the run has ended, and the lane can then hunt again. So ``lane_up`` stays low until the lane has lost and
regained RF sync. A lane reset also clears the stall. A core reset leaves it, so a lane whose clock runs again after
or during a core reset also sets LOS and returns to HUNT.

The stall detects every stop of 512 core cycles or more while ``lane_up`` is high, and a shorter stop only when
``lane_pos`` then goes 512 core cycles without a step. After a stop that it misses, after a stop while the lane is not
up, or after a slip of the line by whole symbols, the lane keeps its frame count, and its entries are misplaced
until three missing K28.5 end the sync.

Radio-frame arrival time
~~~~~~~~~~~~~~~~~~~~~~~~

Each partition counts core cycles in a 32-bit counter that is 0 in the first cycle after the core reset, so the
counters of all partitions agree within one cycle. ``ARRIVAL`` takes the count one cycle after ``lane_pos`` steps
from 511 to 0 with ``lane_hfn`` becoming 0 while ``lane_up`` is high, which is the arrival of a radio-frame
boundary. It reads 0 until the first boundary after the core reset.

Regroup and burst schedule
--------------------------

The top writes every entry it takes from lane L into bank 2L + k[2] at word {k[1:0], pos[5:0]}, with a tag
{HFN[4:0], pos[8:6]} beside the 120 entry bits. Each AxC so keeps the latest 256 samples of its timeline.

Lane ports at the top
~~~~~~~~~~~~~~~~~~~~~

The top captures the core-clock outputs of each partition that it uses (``ent_valid``, ``ent_axc``, ``ent_pos``,
``ent_data``, ``lane_hfn``, ``lane_bfn[7:0]`` and ``lane_up``) in boundary registers beside the partition, and
drives ``ent_ready`` from a register there. The copies are one core cycle behind the partition's pins, and the
rules above for ``lane_up``, ``lane_hfn`` and ``lane_bfn`` apply to them. The scheduler registers ``lane_up`` once
more, so it acts on ``lane_up`` two cycles after the pin.
``lane_pos`` and ``lane_bfn[11:8]`` are not used by the top.

The regroup write of lane L holds one entry, the one it writes into its bank. A grant that it issues is on
``ent_ready`` one cycle later, and the beat for it, if there is one, reaches the regroup write four cycles after the
grant was issued. It issues a grant only while it holds no entry and none of its grants of the four cycles before is
still on its way, so every beat finds room. Two grants are therefore at least five cycles apart, and six where the
first brought an entry, so with its banks free the regroup write takes one entry in six cycles, three times the mean
rate of 16 entries per basic frame. While a burst reads the bank that its entry needs, that entry waits (see
`Where requests meet`_), no grant goes out, and further entries collect in the elastic buffer.

Slot and symbol timing
~~~~~~~~~~~~~~~~~~~~~~

Time is counted in samples of the lanes' common timeline, the absolute sample index a = (BFN x 150 + HFN) x 2048 +
4 pos + i. A slot starts at every HFN that is a multiple of 15. Its tags are frameId = BFN mod 256, subframeId =
HFN / 15 (0 to 9) and slotId = 0. Symbol y (0 to 13) has a cyclic prefix of 160 samples for y = 0 and 7 and of 144
samples otherwise, followed by a body of 2,048 samples. The body of symbol y starts at sample
B(y) = 160 + 2192 y + 16 [y >= 7] of the slot. Burst b (0 to 31) of symbol y covers samples B(y) + 64 b to
B(y) + 64 b + 63, which are 16 entries. Cyclic prefix samples are never sent.

Sweeps
~~~~~~

The lanes in the sweep are those with ``lane_up`` high, their ``LANE_MASK`` bit set, that have joined by the rule
below and have not been dropped. The scheduler sends the bursts in time order. It starts the sweep of a burst once
every entry of that burst from every lane in the sweep has been written into its bank. Outside the wait after an
empty sweep, its first ``ffts_valid`` cycle comes at most 100 core cycles after the line word that completes the
burst's last entry reaches the pins of every lane in the sweep. A sweep sends the burst of every AxC of the lanes in
the sweep, and of the lanes finishing a symbol as zeros, in increasing g, 16 beats per AxC, one beat per cycle, with
no gap inside the sweep.

Each beat reads one regroup word. A word whose tag differs from the one expected for its position is a stale entry.
Its beat is sent as zeros with the normal tags and counted in ``STALE_ENTRIES``. Stale entries appear only when an
entry was dropped by an elastic-buffer overflow or the lanes are skewed by more than the regroup banks hold (about
5.3 us, and about 4.8 us when every lane comes back to an empty sweep, see the plan).

A lane joins the sweep at the first symbol y for which both conditions hold:

* the body of symbol y starts at or after the first sample of the lane's current run of writing, which is the
  same for all eight of its AxC,
* the scheduler has not yet started the sweep of burst 0 of symbol y.

While no lane is in the sweep (after a core reset, or after every lane has left), the scheduler takes each lane's
position as it stood when the lane came back, which is the first cycle in which its ``lane_up`` is high, the first
entry of its run has been written into the regroup bank for each of its eight AxC, its ``LANE_MASK`` bit is set and
send enable is 1. That position is the first position of the run if the lane had written fewer than 32 positions
(128 samples) of it, else the first position not yet written for all eight AxC. The scheduler waits 1,024 core
cycles after the first lane comes back. It then starts with the first symbol whose body starts at or after the
earliest of these positions among the lanes back by then, and those lanes join at that symbol. What the lanes write
during the wait does not change the choice. The choice is made during the wait, so the sweep of the first burst can
start as soon as the wait has ended. A lane that comes back later joins by the two conditions above.

A lane that comes back and leaves again during the wait drops out of the choice, which is made again from the lanes
then back. Each change of the lanes back during the wait starts the choice again, so a change in the wait's last 50
or so core cycles can delay the first sweep by up to about 50 cycles after the wait. A lane whose status rises in
the wait's last cycle is not in the choice and joins by the two conditions above, as does a lane whose run starts
after the body of the chosen symbol.

The same rule brings every lane back after a core reset. Until a lane has joined, its AxC are left out of the
sweeps, and no beat of them is sent.

A lane leaves the sweep when ``lane_up`` falls or its ``LANE_MASK`` bit is cleared. It is removed from the deskew at
once, so it never holds the other lanes back. If that happens inside a symbol, its AxC keep their place in the
sweeps for the rest of that symbol and their remaining bursts are sent as zeros with normal tags (not counted as
stale), also when the lane is up and enabled again before the symbol ends. The state of each lane is taken at the
start of each sweep, so a lane's eight AxC are all data or all zeros within one sweep. From the next symbol on they
are left out until the lane joins again by the two conditions above. So the FFT cluster always receives all 32
bursts of a symbol for an AxC, or none. When no lane is left in the sweep, the remaining zero bursts of the symbol are sent one
sweep after another, at most 16 core cycles apart.

Scheduler time
~~~~~~~~~~~~~~

The scheduler time is the slot, symbol and burst of the next sweep. While a lane is in the sweep it follows the
lanes' timeline. It moves to the following burst four core cycles before the first ``ffts_valid`` cycle of each
sweep. When no lane is in the sweep it advances by one slot every 1,125,000 core cycles (1 ms) counted from the cycle
in which the last lane left the sweep, and after a core reset it is unknown until the first lane joins. After the
last lane leaves inside a symbol, it holds the slot, symbol and burst of the next sweep as they stood then, also
while the zero bursts finish the symbol. It is read in ``SCHEDULER_TIME`` and decides which C-plane descriptors are
late and which section tables have expired.

FFT send
--------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - signal
     - content
   * - ``ffts_data[32j +: 32]``
     - {Q_j, I_j} of sample s_j of the entry (j = 0 to 3), each sign-extended from 15 to 16 bits
   * - ``ffts_sop``, ``ffts_eop``
     - first and 16th beat of a burst
   * - ``ffts_frame``, ``ffts_subframe``
     - frameId and subframeId of the slot
   * - ``ffts_symbol``, ``ffts_burst``
     - symbol and burst
   * - ``ffts_axc``
     - g

Beat m (0 to 15) of a burst carries the entry at samples B(y) + 64 b + 4 m to B(y) + 64 b + 4 m + 3. The tags are
held over the 16 beats. ``ffts_valid`` is high on each beat and there is no ready. Outside beats ``ffts_valid`` is
low and the other ``ffts_*`` outputs have no meaning. With all 64 AxC in the sweep a sweep is 1,024 consecutive beats,
and the bus is busy 41% of the time on average.

FFT return
----------

The FFT cluster returns 300 beats per AxC and symbol (100 PRBs of 12 subcarriers), back to back with ``fftr_valid``
high, ``fftr_sop`` on the first and ``fftr_eop`` on the last. ``fftr_frame``, ``fftr_subframe``, ``fftr_symbol`` and
``fftr_axc`` are sampled on the ``fftr_sop`` beat. Beat n (0 to 299) carries subcarriers 4n to 4n + 3, with
``fftr_data[32j +: 32]`` = {Q, I} of subcarrier 4n + j as 16-bit two's complement. PRB p is beats 3p to 3p + 2.
The block takes one beat in every cycle and has no ready. A stream with a gap, a missing ``fftr_sop`` or a length
other than 300 is outside this interface, and the U-plane content that follows from it is not specified. Beats
outside a stream that began with ``fftr_sop`` after the first edge after the core reset are ignored.

Streams come in slot order. Return beats of a slot for which no section table holds descriptors, and of an AxC and
symbol that no section covers, produce no message.

C-plane descriptors
-------------------

One 64-bit descriptor per section is taken at a rising edge of ``clk_core`` with ``cpl_valid`` and ``cpl_ready``
high. The source holds ``cpl_valid`` and ``cpl_data`` until then.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - rule
   * - [63:56]
     - frameId
     - slot identity
   * - [55:52]
     - subframeId
     - slot identity, 0 to 9
   * - [51:48]
     - startSymbolId
     - 0 to 13
   * - [47:44]
     - numSymbol
     - 1 to 14, startSymbolId + numSymbol at most 14
   * - [43:32]
     - sectionId
     - copied into the message
   * - [31:22]
     - startPrb
     - 0 to 99
   * - [21:14]
     - numPrb
     - 1 to 100, startPrb + numPrb at most 100
   * - [13:8]
     - eAxC
     - g
   * - [7:0]
     - reserved
     - 0, ignored

Section tables
~~~~~~~~~~~~~~

Two section tables hold the descriptors of two slots, each marked with its slot identity (frameId, subframeId).
Slots are compared as s = 10 frameId + subframeId modulo 2,560, against the scheduler time T. A slot is later than
another when it is 1 to 1,279 slots ahead. A descriptor of slot S is handled in this order:

#. It is discarded and counted in ``DROPPED_DESCRIPTORS`` if a field breaks its rule, if S is earlier than T or
   later than T + 2, if the table of slot S is closed or in use by the packer, or if its AxC already has four
   sections in slot S.
#. It is written into the table of slot S if there is one.
#. It is written into a free table, which then takes slot S. Which free table a slot takes is free.
#. Otherwise it is held inside the block until a table is free.

While the scheduler time is unknown the window check of step 1 is skipped. The window and field checks are made
once, when the descriptor enters placement, and are not repeated while it waits for a table. A table is in use
from the edge after the one that samples the ``fftr_sop`` beat of a stream of its slot until it is released. Only
a stream that begins with U-plane enable at 1 counts here. The table is free from the fifth edge after the one that
samples the ``fftr_sop`` beat of a stream of a later slot, or from the eighth edge after the one at which T reaches
S + 2, whichever comes first. A released table is free and empty. The descriptors of one AxC and slot take indexes
0 to 3 in arrival order. The sections of one AxC and symbol must not overlap in PRBs, and if they do, the messages
that follow are not specified beyond being well formed.

A descriptor with ``cpl_last`` high is handled as above and then closes the table of its slot, so later
descriptors of that slot are discarded, also when the descriptor itself is discarded while its slot has a table.
Descriptors are taken into a queue of two in front of the table logic, so ``cpl_ready`` stays high while they flow.
When a descriptor waits for a table, the block still takes one more descriptor behind it and then holds
``cpl_ready`` low until the waiting one has been placed. ``cpl_ready`` is low while the core side is in reset and
rises in cycle F, so the first descriptor can be taken at edge F + 1.

U-plane messages
----------------

For every return stream of AxC g and symbol y of slot S, each section of slot S's table with eAxC g and
startSymbolId <= y < startSymbolId + numSymbol gives one message. It carries PRBs startPrb to startPrb + numPrb - 1
of that stream. The message is 18 + 28 numPrb bytes:

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - bytes
     - field
     - value
   * - 0
     - eCPRI revision, C
     - 0x10
   * - 1
     - message type
     - 0x00 (IQ data)
   * - 2, 3
     - payload size
     - message bytes - 4, high byte first
   * - 4, 5
     - ecpriPcid
     - 0x00, {2'b0, g}
   * - 6, 7
     - ecpriSeqid
     - sequence number of g (8 bits), 0x80
   * - 8
     - direction, version, filter
     - 0x10 (uplink, version 1, filter 0)
   * - 9
     - frameId
     - from the return tags
   * - 10
     - subframeId, slotId[5:2]
     - {subframeId, 4'b0}
   * - 11
     - slotId[1:0], symbolId
     - {2'b0, 6-bit symbolId}
   * - 12 to 15
     - section header
     - {sectionId[11:0], rb = 0, symInc = 0, startPrb[9:0], numPrb[7:0]}, most significant bit first
   * - 16, 17
     - udCompHdr, reserved
     - 0x91 (9-bit mantissas, block floating point), 0x00
   * - 18 + 28 q
     - udCompParam of PRB q
     - {4'b0, exponent}
   * - next 27
     - mantissas of PRB q
     - I0, Q0, I1, Q1 to I11, Q11 of its subcarriers, 9 bits each, packed most significant bit first

The sequence number of g starts at 0 after a core reset and steps by one for every message of g that is built,
including messages dropped for lack of staging space, so a receiver sees a drop as a gap.

Block floating point
~~~~~~~~~~~~~~~~~~~~

The exponent of a PRB is the smallest e in 0 to 7 for which every one of its 24 values shifted right arithmetically
by e fits in 9-bit two's complement (-256 to 255). Each mantissa is the value shifted right arithmetically by e,
which truncates toward minus infinity. Any 16-bit value fits at e = 7.

MAC port
~~~~~~~~

A beat is taken at a rising edge of ``clk_core`` with ``mac_valid`` and ``mac_ready`` high. While ``mac_valid`` is
high the beat and its flags are stable until taken. Byte i of a beat is ``mac_data[127 - 8i -: 8]``. A message
occupies ceil((18 + 28 numPrb) / 16) beats, from 3 beats (one PRB) to 177 beats (100 PRBs). Messages are never
interleaved and leave in the order their last PRB was returned. Because the header is 18 bytes and a PRB 28, the
last beat holds 2, 14, 10 or 6 bytes for numPrb modulo 4 equal to 0, 1, 2 or 3, so ``mac_empty`` on a last beat is
14, 2, 6 or 10. The unused bytes have no meaning.

With ``mac_ready`` high, the MAC beat that carries the last byte of a return beat's data is taken at most 16 rising
edges of ``clk_core`` after the edge that sampled the return beat. A message closes at its last PRB, and its last
beat leaves without waiting for more return beats.

MAC staging
~~~~~~~~~~~

Built messages wait in a staging buffer of 512 beats while ``mac_ready`` is low. When a message starts (at its
first PRB) the block reserves its whole length. If the free space, less what is reserved, is smaller, the whole
message is dropped, counted in ``DROPPED_MESSAGES``, and still takes a sequence number. A message is never cut.
The exact cycles are given in `Where requests meet`_.
With the FFT returning one beat per cycle the compressed stream is at most 0.6 beats per cycle, so the staging
absorbs ``mac_ready`` low for about 850 cycles before messages are dropped.

Register ring
-------------

The ring carries 16-bit flits on ``clk_ring``. The host sends a frame into ``ring_rx_*`` and receives the response at
``ring_tx_*``. The frame passes the top node (hop 0) and then ``u_lane0`` (hop 1) to ``u_lane7`` (hop 8). Registers
are 32 bits.

Frames
~~~~~~

A frame is three flits on consecutive cycles with valid high: the header, data[31:16] and data[15:0].

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - header bits
     - meaning
   * - [15:14]
     - type: 01 write request, 10 read request, 11 response, 00 dropped whole
   * - [13:10]
     - hop count
   * - [9]
     - error (responses)
   * - [8]
     - reserved, 0
   * - [7:0]
     - register address

A node passes each flit on one ring cycle later. It passes a request with hop > 0 on with hop - 1, and a response
unchanged. A request with hop 0 is held by the node, which makes the access and then sends a response (type 11, hop
0) with the register's data for a read or the request's data for a write, also when the error bit is set. The error
bit is set for an unmapped address, a write to a read-only register, a register whose domain is in reset (or still
holds the ring reset), and an access not answered by its domain within 32 ring cycles. A read with the error bit set
returns 0, and a write with the error bit set is not performed. A request with a hop count above 8 leaves at
``ring_tx`` with hop - 9 and no response.

The host has one transaction outstanding at a time and leaves at least one idle cycle between frames. A node drops
whole every frame that arrives while it holds a request, from the third flit of its request until the last flit of
its response has left. A gap in valid inside a frame restarts framing. A node takes a flit as a header only after a
cycle with valid low or directly after the third flit of a frame, counting the cycles in which it was in reset, so
a frame cut by a reset is never taken in part. Valid flits that follow a cut frame without a gap are dropped until
valid is low for a cycle.

A ring-domain register, an unmapped address and a write to a read-only register are answered within one ring cycle,
so the response header is taken at ``ring_tx`` 10 ring edges after the edge that takes the request's third flit at
``ring_rx``, 11 for the top node. A register of the core or lane domain is reached through a toggle handshake and
answers after about 4 (core) or 5 (lane) ring cycles. The 32 ring cycles count from the cycle after the request's
third flit. A write that times out because the domain's clock is stopped is answered with the error bit, and it
still takes effect if the clock comes back without a reset of the domain or of the ring. A read that times out
returns 0 with the error bit. Each node reaches a domain through separate handshakes: one for each writable register
and one for all reads of that domain. A further access through the same handshake waits for the first one to
complete inside the domain, so while the clock stays stopped it also ends with the error bit after 32 ring cycles,
and a write that ends this way is never performed. An access through another handshake does not wait. An access in
the first frame after the domain's reset ends is performed normally. Configuration registers hold their value
through a ring reset.

Top node registers (hop 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Counters wrap at their width and are reset by their domain's reset only. Reserved bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 9 22 8 10 51

   * - address
     - name
     - access
     - domain
     - content
   * - 0x00
     - ``IDENTITY``
     - RO
     - ring
     - 0x4648_4301
   * - 0x01
     - ``CONTROL``
     - RW
     - core
     - [0] send enable, reset 1. [1] U-plane enable, reset 1.
   * - 0x02
     - ``LANE_MASK``
     - RW
     - core
     - [7:0] lane L may join the sweep when bit L is 1, reset 0xFF
   * - 0x03
     - ``LANE_STATUS``
     - RO
     - core
     - [7:0] ``lane_up`` of each lane. [15:8] lane in the sweep.
   * - 0x04
     - ``STALE_ENTRIES``
     - RO
     - core
     - [31:0] beats sent as zeros because of a tag mismatch
   * - 0x05
     - ``DROPPED_MESSAGES``
     - RO
     - core
     - [15:0] messages dropped for lack of staging space
   * - 0x06
     - ``DROPPED_DESCRIPTORS``
     - RO
     - core
     - [15:0] C-plane descriptors discarded
   * - 0x07
     - ``SCHEDULER_TIME``
     - RO
     - core
     - [31] known. [23:16] frameId. [15:12] subframeId. [11:8] symbolId. [4:0] burst.
   * - 0x08
     - ``SECTION_TABLES``
     - RO
     - core
     - [13:0] table 0, [29:16] table 1, each {state[1:0], subframeId[3:0], frameId[7:0]}. State 0 free, 1 open,
       2 closed, 3 in use. The identity of a free table has no meaning.

Addresses 0x09 to 0xFF are unmapped. Send enable at 0 acts as a cleared ``LANE_MASK`` for every lane. Clearing a
mask bit removes the lane as a drop does, with zero bursts to the end of the symbol, and setting it lets the lane
join by the join rule. U-plane enable at 0 makes the block ignore return streams that begin afterwards.

Lane node registers (hop L + 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Counters are 16 bits wide in bits [15:0], wrap, and are reset by the lane reset only. Bits not listed read 0 and
ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 9 18 8 10 55

   * - address
     - name
     - access
     - domain
     - content
   * - 0x00
     - ``IDENTITY``
     - RO
     - ring
     - {16'h464C, 8'h01, ``EB_DEPTH``}, 0x464C_0106
   * - 0x01
     - ``CONTROL``
     - RW
     - lane
     - [7:0] LOS limit, reset 16. [8] lane enable, reset 1. Reset value 0x0000_0110.
   * - 0x02
     - ``LANE_STATUS``
     - RO
     - lane
     - [1:0] sync state (0 HUNT, 1 ALIGNED, 2 HF_SYNC, 3 RF_SYNC). [2] LOS. [3] LOF. [4] RAI. [5] SDI. [6] far
       LOS. [7] far LOF. [13:8] the ``rx_data`` bit at which the first symbol of each word begins (0 to 39). [14]
       the lane writes a run. [15] the lane sees the core side ready. [23:16] HFN of the lane's frame count, 0 from
       the lane reset until the lane first takes the HFN at #Z.64.0.
   * - 0x03
     - ``VIOLATIONS``
     - RO
     - lane
     - [15:0] received symbols with a code or disparity violation, one per symbol
   * - 0x04
     - ``SYNC_LOSSES``
     - RO
     - lane
     - [15:0] returns from HF_SYNC or RF_SYNC to HUNT, for any cause
   * - 0x05
     - ``OVERFLOWS``
     - RO
     - lane
     - [15:0] entries dropped at a full FIFO, one per entry
   * - 0x06
     - ``CORE_STATUS``
     - RO
     - core
     - [8:0] ``lane_pos``. [9] ``lane_up``. [10] core-side LOS, the stall. [11] core side ready. [19:12]
       ``lane_hfn``. [31:20] ``lane_bfn``.
   * - 0x07
     - ``ARRIVAL``
     - RO
     - core
     - [31:0] core-cycle count of the latest radio-frame boundary, see `Radio-frame arrival time`_

Addresses 0x08 to 0xFF are unmapped. A write to any address other than 0x01 is answered at once with the error bit
and has no effect. ``CONTROL`` and the registers at 0x02 to 0x05 are read in the lane domain. While the lane clock
is stopped, in reset or not, they answer with the error bit after 32 ring cycles, and while the lane domain is in
reset with its clock running, after the usual handshake time. ``CORE_STATUS`` and ``ARRIVAL`` are read in the core
domain, so they can be read while the lane clock is stopped. Each read returns the bits of one edge of its domain's
clock.

With the lane enable at 0 the lane returns to HUNT and stays there, writes no entries and keeps ``lane_up`` low.
The core side is ready once it has seen the lane's run end after the core reset, and the lane begins a run only
while it sees the core side ready. ``LANE_STATUS`` shows the lane's own LOS, which includes the stall once the lane
clock runs again. The stall itself is in ``CORE_STATUS``.

Resets of one domain
--------------------

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - what it does
     - what it leaves
   * - lane L
     - Resets partition L's lane logic, the write side of its elastic buffer, ``CONTROL`` and the lane-domain
       counters. ``lane<L>_rxd`` is ignored. ``lane_up`` and ``ent_valid`` fall and the core side empties the
       lane's FIFOs.
       The lane's AxC finish the current symbol as zeros and rejoin by the join rule after the lane regains RF sync.
       Ring accesses to lane-domain registers are answered with the error bit.
     - The other lanes, the core and ring domains, the lane's ``ARRIVAL``.
   * - core
     - Resets all core logic of both levels, core configuration, counters, section tables, staging and sequence
       numbers, and in each partition the core side, its cycle counter and ``ARRIVAL``. ``ffts_valid`` and
       ``mac_valid`` fall (a burst or message in progress is cut), ``cpl_ready`` is low and ``fftr_*`` is ignored.
       Each lane side ends its run, holds its write pointers at zero and discards entries until it sees the core
       side ready again, then begins a new run at a basic frame (see `Entries and the elastic buffer`_). Lanes
       rejoin by the join rule.
     - Lane sync, lane configuration and counters, the stall of a lane whose clock is stopped, the ring.
   * - ring
     - Resets the ring nodes and transport. A frame in flight is lost without a response. ``ring_tx_valid`` is low
       from the first rising edge of ``clk_ring`` after ``rst_ring_n`` falls.
     - The data path and every configuration register.

The first edge after a reset is the first at which its port takes a transfer: a flit on ``ring_rx_*`` or
``ring_in_*`` (a header there is taken if valid was low in the cycle before), a return beat with ``fftr_sop``, a
descriptor as soon as ``cpl_ready`` is high (from edge F + 1), or line data on ``rx_data``.
An entry is offered only after ``lane_up`` rises.

Where requests meet
-------------------

Wherever two requests can reach one register, memory word or table in the same cycle, the table below gives which
one wins and in which cycle, or states that the order is free. Cycle n is the core cycle that follows rising edge n
of ``clk_core``, as in `Entry port`_. E is the edge at which the ``fftr_*`` inputs are sampled, and a descriptor that
is taken at edge A with the C-plane queue empty enters placement in cycle A + 1 and is written at edge A + 2. The
last column names the testbench run that shows the case, as the ``+test=`` name of the top or partition testbench.

.. list-table::
   :header-rows: 1
   :widths: 20 13 49 18

   * - requests
     - where
     - outcome
     - shown by
   * - C-plane descriptor of slot S, and the ``fftr_sop`` beat of the first stream of S, sampled at edge E
     - table of slot S
     - Placement pauses in cycle E and the table is in use from edge E + 1. A descriptor placed by cycle E - 1
       (taken by edge E - 2) is in the table and this stream reads it. One that reaches placement in cycle E or
       later is discarded in cycle E + 1 or in its own placement cycle, whichever is later, and counted in
       ``DROPPED_DESCRIPTORS``. The table in use is never written.
     - none
   * - C-plane descriptor waiting for a table, and the ``fftr_sop`` beat of a stream of a later slot, sampled at
       edge E
     - release of the older table
     - The older table is released in cycle E + 4 and is free from edge E + 5. The waiting descriptor claims it in
       cycle E + 5 and is written at edge E + 6. The one descriptor taken behind it then leaves the queue, and
       ``cpl_ready`` is high from cycle E + 6.
     - top ``cplane_early``
   * - C-plane descriptor waiting for a table, and T reaching S + 2 for the older table's slot S at edge E
     - release of the older table
     - The older table is free from edge E + 8, and the waiting descriptor claims it and takes it for its own slot.
       The table then holds that slot until a stream of a later slot begins or T reaches that slot + 2.
     - top ``table_reclaim`` (in the run of ``lane_clock_stop``)
   * - C-plane descriptor with no free table
     - queue
     - Held until a table is released. One more descriptor is taken, then ``cpl_ready`` is low.
     - top ``cplane_early``
   * - C-plane descriptor of slot S in placement, and the release of S's open table by the scheduler time
     - table of slot S
     - Placement waits for the release, and in the next cycle the descriptor claims a free table for slot S, which
       the time releases again five cycles later. The descriptor is lost without a count (open point 1).
     - none
   * - ``fftr_sop`` beat of slot S, and the release of S's table in the same cycle
     - table of slot S
     - The release wins and the table is free from the next edge. The stream still reads the sections that the
       table held in that cycle, and its messages are built from them. No descriptor is written into the table
       until that read has ended.
     - none
   * - Return beat, and a full MAC staging buffer
     - staging buffer
     - Return beats have no ready and every beat is taken. A message is judged once, at its first PRB. With the
       last return beat of that PRB sampled at edge E, the message is kept if its length in beats is at most 512
       less the beats of earlier kept messages that the MAC has not taken by edge E + 3. A beat taken at edge E + 4
       or later counts only for later messages. A dropped message is counted in ``DROPPED_MESSAGES`` at edge E + 7
       and keeps its sequence number, and the rest of its beats are discarded. A kept message is never cut,
       whatever ``mac_ready`` does afterwards.
     - top ``backpressure``
   * - Packed beat written into the staging SRAM, and a beat read from it for the MAC
     - one staging SRAM
     - The write goes first. The read of that SRAM waits for a cycle in which no packed beat arrives for it, so
       ``mac_valid`` can be low for a few cycles while beats wait in the staging. No beat is lost or reordered.
     - top ``backpressure``
   * - Entry held by lane L's regroup write, and a sweep reading bank 2L + k[2]
     - regroup bank, single port
     - The read goes first in every cycle in which the sweep reads the bank, which is three cycles before the
       ``ffts_valid`` beat it gives. The write waits and is done in the first cycle the bank is not read, at most
       64 cycles later (four AxC of 16 beats), and no grant goes out meanwhile. Both address one word only when the
       lane is 256 samples, or a multiple of it, ahead of the burst. The read then returns the word as it stood
       before the write, so the meeting itself never makes a stale entry. A lane whose bursts are sent as zeros is
       not read, so its writes never wait.
     - top ``skew4us_hyperframe``
   * - Entries of two lanes, or of two AxC of one lane, for one bank
     - regroup bank
     - They never meet. Lane L writes only banks 2L and 2L + 1, and its regroup write holds one entry at a time.
     - none
   * - Entry written into a full elastic-buffer FIFO, and the core side taking that FIFO's head
     - elastic buffer
     - The lane side sees the freed row only through the two-stage synchronizer of the read pointer. An entry
       written before the third rising edge of ``clk_lane`` after the core edge that took the head (the fourth if
       the synchronizer resolves late) is dropped and counted in ``OVERFLOWS``.
     - partition ``backpressure``
   * - Ring write of ``CONTROL``, and the lane's own reset
     - lane L's ``CONTROL``
     - The write lands at the one lane edge at which the lane domain sees its request. If the lane domain is in
       reset at that edge, from the fall of ``rst_lane<L>_n`` until the second lane edge after it rises, the write
       is refused and answered with the error bit, and ``CONTROL`` holds 0x0000_0110. If that edge comes first,
       the write is answered without error and the reset then returns ``CONTROL`` to 0x0000_0110. A write in the
       first frame after the reset lands. The top's ``CONTROL`` and ``LANE_MASK`` behave the same against
       ``rst_core_n``. A read during the reset returns 0 with the error bit.
     - partition ``ring``, top ``lane_reset_midtraffic``
   * - Ring write of ``CONTROL``, and the lane going down
     - lane L's ``CONTROL``
     - The write lands whatever the sync state and ``lane_up``. A write that clears the lane enable sends the lane
       to HUNT at the next lane edge, and ``lane_up`` falls as in `Lane position and lane_up`_.
     - partition ``sync_alarms``
   * - Ring write of ``CONTROL`` while the lane clock is stopped
     - lane L's ``CONTROL``
     - Answered with the error bit after 32 ring cycles. The write lands at the third lane edge after the clock
       comes back, unless a lane reset or a ring reset comes first. A later write that also ends in its timeout
       while the clock is stopped is never performed, so the first write's value stands. A read of ``CONTROL`` uses the read
       handshake and does not wait for the open write, and a read captured at the edge at which the write lands
       returns the old value.
     - partition ``lane_clock_stop``, top ``lane_clock_stop``
   * - Configuration write, and a ring reset, with the destination clock running
     - the configuration register
     - The write takes effect or not (order free). The register holds either its old or its new value, and no write
       occurs after the ring reset.
     - top ``ring_reset_odd_writes``, partition ``ring_reset``
   * - Configuration write that timed out with the destination clock stopped, and a ring reset before the clock
       comes back
     - the configuration register
     - The write is never performed. The register keeps the value it held when its clock stopped, and no write
       occurs when the clock comes back.
     - partition ``ring_reset_clock_stop``, ``ring_reset_then_write``
   * - Ring reset with the destination clock stopped, then a configuration write before the clock comes back
     - the configuration register
     - The write is launched at once, since the ring reset clears both sides of the handshake whether or not the
       destination clock runs, and is answered with the error bit after 32 ring cycles. It lands at the third edge
       after the clock comes back, unless a reset of the domain or a further ring reset comes first.
     - partition ``ring_reset_then_write``
   * - Ring frame, and a ring reset
     - ring nodes
     - The frame is lost without a response.
     - top ``ring_reset_odd_writes``
   * - Ring read of a counter or status register, and its update
     - the register
     - The read returns the register as it stood before the edge of its domain at which the read is captured, so
       an update at that edge is not included. Every field of one register comes from that one edge.
     - none
   * - Write of U-plane enable, and the start of a return stream
     - compressor
     - A stream follows the value that U-plane enable holds in cycle E, where E samples its ``fftr_sop``. A change
       never cuts or resumes a stream that has begun.
     - none
   * - ``lane_up`` falling or a lane's enable (``LANE_MASK`` bit, send enable) changing, and a sweep
     - scheduler
     - A lane's part in a whole sweep is fixed by its ``lane_up`` at the partition pin and its enable nine core
       cycles before the sweep's first ``ffts_valid`` cycle, ten for burst 0 of a symbol. A change after that acts
       from the next sweep. A lane that leaves inside a symbol gets zero bursts with normal tags to the end of the
       symbol, also when it is up and enabled again before then. ``lane_up`` falling and a cleared mask bit in the
       same symbol remove the lane once (order free).
     - top ``lane_reset_midtraffic``, top ``sweep_rejoin``, top ``rejoin_within_symbol``
   * - Lane join
     - scheduler
     - Only at a symbol boundary, by the two-condition rule.
     - top ``sweep_rejoin``, top ``rejoin_within_symbol``
   * - Third missing K28.5, and LOS or a cleared lane enable at the same hyperframe boundary
     - lane frame sync
     - With the violation count above the LOS limit or with the stall, LOS is set and LOF is not. With the lane
       enable cleared, neither is set. ``SYNC_LOSSES`` counts one in every case.
     - none
   * - Lane clock stopped with the lane up
     - lane side
     - ``lane_up`` falls after 512 core cycles without a step and the stall is set, the other lanes go on. The
       lane sets LOS when its clock returns. Lane-domain registers answer with the error bit after 32 ring cycles,
       and ``CORE_STATUS`` and ``ARRIVAL`` read normally. A core reset during the stop leaves the stall.
     - top ``lane_clock_stop``, partition ``stall_core_reset``, ``stall_core_reset_early``

Open points
~~~~~~~~~~~

The following outcomes are fixed by the RTL but are not safe, and a testbench should not rely on them.

#. A descriptor is checked against the window only when it enters placement. A descriptor that waits for a table,
   or meets the release of its own table, can be placed after its slot has become earlier than T. Its table is
   then released again about five cycles later if T is S + 2 or later. If T is S + 1, it holds a table until a
   stream of a later slot begins or T reaches S + 2. The descriptor is not counted in ``DROPPED_DESCRIPTORS``.

Modes
-----

In mode ``func`` ``test_mode`` and ``scan_en`` are 0 and the functional clocks run. In mode ``shift``
``test_mode`` and ``scan_en`` are 1 and one test clock of 10 ns is applied to every clock port. Every reset then
follows its port without synchronization, every clock gate is open, and the scan chains shift from ``scan_in`` to
``scan_out``. Partition L's chains are top chains 12 L to 12 L + 11 in the partition's order (9 lane-domain chains,
2 core chains, 1 ring chain). Top chains 96 to 106 are core chains and 107 is the ring chain. No chain mixes domains or holds more
than about 900 flops. Functional outputs have no meaning in ``shift`` and functional inputs are ignored.

``test_mode`` and ``scan_en`` change only while every reset port is low. After a return from ``shift`` to
``func`` every domain must be reset before the block is used, because the flops hold scan data. The synchronizer
stages are not on the chains and start from any value.
