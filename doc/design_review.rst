Mauve-FHC design review
=======================

The plan was reviewed against the requirements before design work began, by working concrete cases through it
and keeping only the faults that a failing case shows. Eleven findings (DR-1 to DR-11) came from the first review
and four (R2-1 to R2-4) from a second one. Each is fixed in the plan or the interface document. Eleven more (R3-1 to
R3-11) came from a review of the registered partition edge and the scheduler's join change, made on the documents,
the RTL and unit simulations of the grant loop outside the repository; those still open say so. R3-12 came
from running the bench case written for R3-7. Six (R4-1 to R4-6) came from a review of the scheduler change that
fixes R3-7 and R3-12, made on the documents, the RTL and bench runs of cases outside the repository.
Bench runs are named by their plusargs. ``fhc_top_tb`` and ``fhc_lane_tb`` are the top and partition testbenches.

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - The full frame position (HFN, basic frame, half) as one Gray count wraps at 76,800 entries and changes 7
       bits at once. A synchronizer can catch a mixed code, the deskew minimum jumps ahead by up to 123 samples,
       and a sweep reads entries the slowest lane has not written.
     - Only {basic frame, half} crosses, as a 9-bit Gray count wrapping at 512. HFN and BFN cross as held data
       qualified by it, and positions are compared modulo 512.
     - ``fhc_top_tb +test=skew4us_hyperframe``, the Gray-bus spread table
   * - DR-2
     - high
     - ASAP7 has no scan flop with an asynchronous reset. Reset flops map to a cell without a scan input and stay
       off the chains or lose their reset.
     - One unscanned reset synchronizer per domain, synchronous reset everywhere else, outputs that must go safe
       with a stopped clock gated by the synchronizer output.
     - scan shift simulation with the count of flops off the chains, ``fhc_lane_tb +test=lane_reset``
   * - DR-3
     - high
     - After an odd number of configuration writes to a lane, a ring reset alone clears the request toggle and the
       lane takes it as a new request and writes 0 into a register.
     - The receiving side of each handshake is also reset by the ring reset synchronized into its domain, and it
       follows the request in every cycle. Configuration registers are not reset by the ring.
     - ``fhc_top_tb +test=ring_reset_odd_writes``, ``fhc_lane_tb +test=ring_reset``
   * - DR-4
     - medium
     - A lane that regains sync inside burst 29 of symbol 0 sends bursts 29 to 31, and burst 29 holds 32 samples
       never written. After a core reset all 64 AxC restart in mid-symbol.
     - A lane joins, and every lane restarts after a core reset, only at a symbol it has written whole.
     - ``fhc_top_tb +test=lane_reset_midtraffic``, ``+test=core_reset_midtraffic``
   * - DR-5
     - medium
     - With ``mac_ready`` low for about 850 cycles at full return rate the 512-beat staging fills. A dropped beat
       breaks the payload size in the header or merges two messages.
     - A message's whole length is reserved before its header is written. A message that does not fit is dropped
       whole and counted.
     - ``fhc_top_tb +test=backpressure``
   * - DR-6
     - high
     - A 7-symbol slot swaps section tables every 0.5 ms, but a numerology-0 slot is 1 ms and 14 symbols. A section
       of 14 symbols covers only symbols 0 to 6, and symbolId counts 0 to 6 twice.
     - A slot of 14 symbols with a 160-sample prefix before symbols 0 and 7. Tags and the table period follow it.
     - ``fhc_top_tb +test=slot14_sections``
   * - DR-7
     - high
     - The 128-bit staging words leave no room for ``mac_sop``, ``mac_eop`` and ``mac_empty``. After backpressure
       the end of a 177-beat message is lost and two messages run together.
     - The read side rebuilds the flags from each message's payload size. With an 18-byte header and 28-byte
       PRBs a last beat holds 2, 6, 10 or 14 bytes, so ``mac_empty`` takes only 14, 10, 6 and 2.
     - ``fhc_top_tb +test=backpressure`` with all four values of ``mac_empty``
   * - DR-8
     - medium
     - Two sections in one message make the end of PRB 3 wait about 280 cycles for PRB 96. A pause in
       ``fftr_valid`` inside a section adds a cycle for each idle cycle. Both break the 16-cycle latency.
     - One section per message, closed at its last PRB. The 300 return beats of an AxC and symbol come back to
       back. The stage budget counts the 3-cycle wait for the next PRB's exponent.
     - ``fhc_top_tb +test=latency_layouts``, ``FIGURE return_latency_cycles`` of ``+test=workload``
   * - DR-9
     - high
     - By the plan's own estimate the nearest-to-22,000-cells rule picks ``EB_DEPTH`` 9, which fills the fixed
       partition outline to 60.5% and puts 956 flops on a lane chain against a limit of 900.
     - The outline, the die and the chain count follow the measured area and flops at the chosen depth. The plan's
       figures are first estimates.
     - first synthesis table at each candidate depth in ``runs/``, placement run with utilization measured
   * - DR-10
     - medium
     - With each bank pair centred behind its partition the staging pair does not fit left of pair 0 (33.4 um
       needed, 26.3 um free), and the right-end column of 9.6 um cannot hold the compressor, packer and tables.
     - Ten SRAM groups on an even pitch with eleven logic columns sized by their logic, each bank pair within about
       70 um of its partition's centre, a band deep enough for halos.
     - floorplan run in ``runs/`` and the floorplan check
   * - DR-11
     - medium
     - No event was defined for the section-table swap. Swapping on the scheduler's slot count lets descriptors
       for slot n + 2 overwrite slot n's table while its last symbol is still being packed.
     - The packer changes tables at the first return beat of a new slot, and a table in use is never written.
     - ``fhc_top_tb +test=cplane_early``
   * - R2-1
     - high
     - A lane clock stops without a lane reset. The lane's sync and position freeze with the lane still marked
       up, the scheduler waits for it forever, all 64 AxC stop and no alarm is raised.
     - The core side watches each lane's position. After 512 core cycles without a step ``lane_up`` falls, LOS is
       raised from the core side, and the lane must lose and regain sync before it is up again.
     - ``fhc_top_tb +test=lane_clock_stop``
   * - R2-2
     - high
     - Section tables without slot identity stay on the wrong slot. After a core reset the tables run one slot
       ahead, and after five slots without return beats they run five slots late.
     - Each descriptor carries frameId and subframeId and each table stores them. A table is used only for return
       beats of its slot. Expired tables and late descriptors are discarded by scheduler time, which runs on
       without lanes.
     - ``fhc_top_tb +test=cplane_early``, ``+test=core_reset_midtraffic`` and ``+test=table_expiry``. The last
       releases the tables of two slots without a return beat, one when a lane gives the scheduler its time and one
       when that time steps on by itself 1.1 ms after the lane stopped.
   * - R2-3
     - medium
     - The returning-lane rule read as position lets a late lane start at burst 1, and read as time lets an early
       lane send words it never wrote.
     - A lane joins at a symbol only when its body starts at or after the first sample the lane has written for all
       eight AxC and the symbol's first burst has not started.
     - ``fhc_top_tb +test=lane_reset_midtraffic``, ``+test=core_reset_midtraffic``
   * - R2-4
     - medium
     - A lane reset after burst 10 of a symbol leaves the FFT with 11 of 32 bursts for eight AxC, which it joins to
       the next symbol.
     - A lane that drops inside a symbol keeps its place in the sweeps, and its remaining bursts of that symbol are
       sent as zeros with normal tags.
     - ``fhc_top_tb +test=lane_reset_midtraffic``, ``+test=core_reset_midtraffic``
   * - R3-1
     - medium
     - The interface said that ``ent_ready`` is high in at most one of any six cycles. A grant that lapses brings no
       beat, so the next goes out five cycles later (4,004 grants in 20,000 idle cycles, never closer than five).
     - The text gives five cycles after a lapsed grant and six after one that brought an entry.
     - text only; no committed check of the grant spacing
   * - R3-2
     - low
     - The interface said a grant that comes while the lane is down lapses. A grant in the last cycle before
       ``lane_up`` rises still brings a beat, because the port looks at ``lane_up`` one and two cycles later.
     - The rule states the cycles: a grant in cycle n lapses if ``lane_up`` is low in cycle n + 1 or n + 2.
     - ``fhc_lane_tb`` entry-port checks (a beat only two cycles after a grant, never while ``lane_up`` is low)
   * - R3-3
     - low
     - The plan's drain argument took the 16 entries of a basic frame as arriving together. They complete about
       every 17 core cycles over 256 of the frame's 293 cycles.
     - The plan counts the backlog after a 128-cycle bank wait (about 7.5 entries, drained in about 69 cycles).
     - ``fhc_top_tb +test=workload`` (no overflow, lane samples per cycle 1)
   * - R3-4
     - medium
     - The protocol change was committed without the benches, so the partition bench failed 11 of 13 at that commit,
       and reverting the scheduler's join change still passed the top bench.
     - The partition bench checks the grant rule; the top bench gets a directed case that fails on the old join.
     - ``fhc_lane_tb``, ``fhc_top_tb +test=sweep_rejoin``
   * - R3-5
     - low
     - The plan's scan table and the partition's port table still gave nine top core chains and the partition's
       chains as 10, 1, 1, while ``fhc_pkg`` has eleven and 9, 2, 1.
     - Port table and chain text corrected; the scan table takes its counts from the next placed netlist.
     - the project's scan shift simulation
   * - R3-6
     - medium
     - The partition edge was not register to register throughout: a reset gate stood ahead of the ``ent_ready``
       capture flop, and synthesis merged ``lane_up`` into ``up``, which drives 33 loads inside the partition. The
       top's boundary ``entry_valid``, ``status_up`` and ``ent_ready`` flops have a reset gate ahead of D. The top's
       register-name check does not look inside modules that keep their hierarchy.
     - The capture flop has no reset, and ``lane_up`` is the ``up`` flop by design. The top's three reset gates
       stay (one gate, inside the boundary register's own budget). The register-name check is open.
     - partition global route and sign-off timing of the ``ent_*`` and ``lane_*`` ports; open for the check
   * - R3-7
     - medium
     - Holding each lane's candidate from the cycle it comes back lets the first symbol start up to 38 positions
       behind a lane that had written 25 to 31 positions, against 31 before. Worked by hand, stale entries then
       begin at about 4.8 us of skew, below the 5.3 us the plan gave. The required 4 us case keeps about six
       positions of margin.
     - The scheduler sets up the first symbol during the 1,024-cycle wait and can start its sweep when the wait
       ends. The plan and the interface give 4.8 us for lanes that come back to an empty sweep.
     - ``fhc_top_tb +test=empty_sweep_skew`` (lanes spread over 4.797 us, lane 0 back 31 positions into its run).
       With the scheduler's setup during the 1,024-cycle wait the sweep joins at symbol 10 with all 64 AxC and
       leaves no stale entry. The earlier scheduler left 2 (burst 0 of symbol 10, AxC 56). The test counts for
       sign-off in the run ``+test=slot14_sections +then=empty_sweep_skew``.
   * - R3-8
     - low
     - The reference model starts at the first symbol at or after each lane's run start, with no 1,024-cycle wait
       and no 32-position rule.
     - open
     - not run
   * - R3-9
     - low
     - The instant at which the scheduler takes a returning lane is internal (it waits for the lane's first entries
       to be written into the banks), and the text gives no tolerance around it.
     - open: the text states the rule, not the window in which either symbol is right
     - not run
   * - R3-10
     - low
     - The interface pointed to rules "below" that stand above, and said the scheduler sees ``lane_up`` one cycle
       after the pin; it registers it once more.
     - Text corrected (two cycles).
     - text only
   * - R3-11
     - low
     - The change had no runs record, and the top had not been placed or timed with its boundary registers.
     - Runs record 18.
     - runs record 18
   * - R3-12
     - medium
     - Found with the R3-7 case at spreads of 1,020, 1,060 and 1,160 lane cycles: a lane that counts as covered
       only in the scheduler's last scan step is left out of the first sweep and of ``LANE_STATUS``, although the
       join rule puts it in. When that lane is the last one scanned, the decision fires with every lane scanned
       while the registered candidates still lack it. Whether it shows depends on the phase of the free-running
       scan counter.
     - The first decision waits for a settled scan: every lane scanned in this and the previous step, and no
       change of the candidates (with R3-7, 12 flops more).
     - ``fhc_top_tb +test=last_scan_join`` (the R3-7 case with lanes spread over 4.150 us). Lane 0 is in the first
       sweep after the return at symbol 10 and in ``LANE_STATUS``, with no stale entry. The earlier scheduler left
       it out of both. The test counts for sign-off in the run ``+test=backpressure +then=last_scan_join``.
   * - R4-1
     - medium
     - The tests that show R3-7 and R3-12 stood outside the twelve runs of the plusargs list, so neither sign-off
       nor CI ran them, and the bench passed on the scheduler before the change as well.
     - A run names further tests with ``+then=``, each from a full reset and judged on its own.
     - ``fhc_top_tb +test=backpressure +then=last_scan_join``, ``+test=slot14_sections +then=empty_sweep_skew``,
       ``+test=latency_layouts +then=rejoin_restart``, ``+test=cplane_early +then=table_expiry``
   * - R4-2
     - low
     - In ``last_scan_join`` the candidates have been stable for about 950 cycles when the wait ends, so the test
       passes on the wait and not on the settled-scan guard. No test brings lanes back one at a time during the
       wait with different positions, or takes out the lane that sets the choice.
     - open: cases in which the earliest lane leaves during the wait, and in which a lane with an earlier
       position comes back in its middle
     - not run
   * - R4-3
     - low
     - ``candidates_change`` is registered, so in the cycle where a lane that is already scanned is enabled again
       (``LANE_MASK`` or send enable) a first decision can still fire without it. The lane then joins one symbol
       later. The window is one core cycle.
     - open (RTL): compare the next candidates with the registered ones in the settled-scan guard
     - not run; a case needs the mask write in one exact core cycle
   * - R4-4
     - low
     - A lane whose status rises in the wait's last cycle is left out of the choice. A change of the lanes back in
       the wait's last 50 or so cycles starts the setup again, and the first decision then comes up to about 50
       cycles after the wait, near the 58 cycles that R3-7 was about.
     - open: the interface states the case; no bench case for a lane coming back late in the wait at about 4.81 us
     - not run
   * - R4-5
     - low
     - The interface said nothing of a lane that comes back and leaves during the wait, or of a lane whose run
       starts after the chosen symbol's body.
     - Text added (interface, Sweeps).
     - ``fhc_top_tb +test=latency_layouts +then=rejoin_restart`` for the first; text only for the second
   * - R4-6
     - low
     - The plan's onset of stale entries between 4.80 and 4.84 us rests on review runs at 1,183 and 1,189 lane
       cycles of lag (no stale entry, one stale beat), which the repository does not hold; ``empty_sweep_skew``
       at 4.797 us keeps less than one entry of margin.
     - open
     - ``fhc_top_tb +test=empty_sweep_skew`` at 4.797 us only

The remaining budgets were recomputed and hold: the regroup read path (about 670 of 862 ps), the MAC, FFT and
C-plane port paths, the lane input budget, the crossing bounds, the lane tree insertion (about 290 ps), core
insertion and skew, the 1.5% and 1.0% IR split, and the right-corner pin count (about 431 pins in 28 um of M7). The
40-second limit on each bench could not be shown to fail.

The partition testbench also runs ``+test=sync_alarms``, ``+test=core_reset`` and ``+test=workload``, and the top
testbench ``+test=workload``, which prints the throughput and latency figures.
