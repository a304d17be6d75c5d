Clock tree of the top: taps for the partitions and SRAMs
========================================================

Record 05 ended with the stock tree's partitions and SRAMs hung on leaf nets, 390 ps of spread and hold repair out
of buffers. The flow's stage (``flow/fhc_top/cts.tcl``) now builds the core tree for the top's 7,684 core
registers only, then gives each of the 28 macro sinks (8 partition ``clk_core`` pins, 20 SRAM clock pins) a
buffer of its own at a chosen point of that tree. Arrivals below are at the slow corner with placement parasitics,
on the top placed at commit e24385b unless a run says otherwise; "miss" is the arrival less the sink's target.

The register tree alone spreads from 322 to 434 ps (1st to 99th percentile 346 to 405 ps, mean 368 ps). Runs, in
order:

.. list-table::
   :header-rows: 1

   * - run
     - taps
     - result
     - what it showed
   * - 1
     - each sink on the tap point that best meets its target by an estimate (buffer 28 ps, wire 0.25 ps/um),
       buffer beside the tap point; targets: register mean for SRAMs, mean less 90 ps for partitions
     - partitions -9 to +107 ps, SRAMs +16 to +58 ps; three correction rounds did not converge (worst 109 to
       135 ps)
     - the estimate is biased late and discrete taps jump when the target moves
   * - 2
     - buffer beside the sink instead, tap point up to 150 um away
     - registers' mean rose from 370 to 442 ps
     - long wires on the tree's own nets slow every register behind them: buffers stay beside their tap points
   * - 3
     - the partition view's core insertion corrected from 90 to 150 ps (clock wires had no load in the view,
       record 08); SRAM on the leaf above its nearest register; full stage with repair (commit e24385b)
     - setup -61.7 ps after repair, hold met with 7,696 hold buffers; ``u_lane7`` 166 ps and ``u_lane0`` 106 ps
       late
     - the band's end partitions find no early tap within reach; their write units miss setup
   * - 4
     - each sink tried on six candidates, measured, and kept on the best; partitions still late get a chain
       of buffers every 90 um from an early tap, with the chain's delay per buffer corrected from its measured
       miss
     - partitions within +5 to +37 ps but ``u_lane7`` +70 ps; SRAMs mostly within 20 ps; after repair setup
       -5.3 ps, hold met with 6,087 hold buffers
     - the worst path is an SRAM read (``g_bank[14]`` clocked 115 ps after the bank-select register that
       captures its word)
   * - 5
     - targets from the sinks' neighbours: a partition at the mean of the 64 nearest top registers less its
       insertion, an SRAM 60 ps before its nearest register
     - setup +0.07 ps and hold +15 ps after repair, with 4,932 hold buffers
     - taken into the flow (commit d7a52da)

The top's register spread, 112 ps from first to last before the partitions and SRAMs join, already exceeds the
specification's 100 ps core skew over both levels, which stays listed in ``signoff/pending``.
