The top's first whole sign-off, on the trial route
==================================================

What was run: the top's trial route of record 13 (global route of commit 591325f, SRAMs moved onto the tracks by
hand, the flow's detailed route), then the flow's repair-and-fill script on it (no marker, so no net routed
again; fill, extraction), the flow's GDS stream with the routed partition's GDS, and
``signoff run signoff/fhc_top.toml -j 12 --record`` at commit 6107550 with the partition's views from its routed
database (record 12). These figures rest on a database that the stages did not make by themselves; the stages'
own run with the snapped floorplan comes next. Picture: ``fhc_top_routed.png``.

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, crossings,
placement, grid, routing (no marker, no open, no short), lvs (traced to the cells' and blocks' pins), power,
corners, parasitics, constrained, exceptions, sdc. Failed, each a row of ``signoff/pending``::

    fail setup/func/SS: -0.022873 ns, u_mac_staging.input_start$_DFF_P_/QN to
         u_mac_staging.u_staging_odd.u_ram/addr_in[0]; 129 of 18865 endpoints miss
    fail output_setup/func/SS: -0.084125 ns, u_fft_send.ffts_data[37]$_SDFFCE_PP0P_/QN to ffts_data[37]
    fail hold/func/FF: -0.018551 ns, u_packer.delay_data[99]$_DFFE_PP_/QN to u_packer.pack_data[99]$_DFFE_PP_/D
    fail hold/shift/SS: -0.14527 ns, u_top_regs.u_control.request_toggle$_SDFFE_PN0P_/QN to
         u_top_regs.u_control.u_request_sync.sync_first$_DFF_P_/D; 119 of 18837 endpoints miss
    fail slew/func/SS: 1381 pins over; worst u_fft_port_reset/_5_/A2 4.565 ns (at most 0.32)
    fail capacitance/func/SS: 1 pins over; worst _69359_/Y 27.71 fF (at most 23.04)
    fail port_skew/func/SS/clk_core: 0.11764 ns (at most 0.04444), u_fft_send.ffts_data[111]$_SDFFCE_PP0P_/CLK
         at 0.5519, mean 0.4343; 143 of 577 port registers over
    fail slew/func/TT: 337.61 ps (at most 60), g_reset_stage[10].u_stage/rst_out_n$_DFF_P_/CLK; 85 of 7838 pins over
    fail drop/VSS: 1.5999 % (at most 1.5), 11.2 mV at output567 (9.207, 130.68)
    fail lef/fhc_lane: 11 differences from the LEF that the layout was made with
    fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": cpl_data[0] ...
    fail outputs: 8 of 311 outputs differ from the RTL: ffts_data[14], ffts_data[30], ffts_data[46] ...
    fail registers: 780 of 7902 registers' next states differ from the RTL
    fail rule/M6.W.2: 1199 of 'Max. vertical width of M6 : 640nm' at (406.38, 160.08) in fhc_top ...
    fail levels: fhc_lane: build/signoff/fhc_lane/report.json says FAIL

The verdict, after 40 minutes: ``SIGNOFF FAIL fhc_top (not signed off): 20 passed; failed: rtl, structure,
macros, ir, drc, slack, clocks, electrical, levels``. Goals pass (return latency 13 cycles, 1.000 sample per lane
cycle, 1.000 return beat per cycle); power 114.6 mW with the SRAMs' stated power; the deck ran on 327 of the die's
1,633 windows.

What each points to:

* ``test_mode`` is held at 0 in the flow's constraints, so ``buffer_ports`` skips it and repair never sees its
  net: one port drives 18 reset synchronizers across the band (4.6 ns of slew). The flow needs to buffer it with
  the case analysis lifted for electrical repair. The other slew misses are not yet sorted by net.
* The FFT send output registers sit on late leaves of the core tree (552 ps against the 434 ps mean); their
  outputs miss both the port-skew bound and setup.
* Shift-mode hold, as in the partition (record 12): the flow repairs the functional mode only.
* ``cpl_data[7:0]`` are reserved and ignored by the interface specification; they are now allowed as unread
  (commit 1c585a8), after this run.
* The partition abstract that the top was laid out with (from the placed partition) reaches less far than the
  routed partition's; abstracts are now widened to the whole block (commit a9db7f9), after this run.
* ``drc``: the supply via stacks from the top's M5 straps up to its 1.6 um M8 straps leave M6 pads 1.6 um tall,
  past the kit's 640 nm maximum; the grid needs narrower M8 straps or an M6 and M7 layer of its own.
* ``rtl``: the final netlist equals the synthesized one (equiv passes), yet the check's random cycles see 8 FFT
  send outputs, 779 registers and 36 SRAM inputs differ from the RTL (its points file lists them). Read for the
  outputs only: ``ffts_data`` bits 14 and 15 of each 16-bit sample are both loaded from the sample's sign bit
  (``fhc_fft_send``, the sign extension of the 15-bit sample), so synthesis keeps one register for the two. From a
  random start the RTL's two registers differ until the first load, which is what the check sees. The other
  points (packer beat data, compressor positions, MAC staging empties, section-table write data, two bank
  addresses) were not read; the likely common cause is the same merging of registers that always load the same
  value. The fix is in the RTL (one register per loaded value) or in the check's view of merged registers; not
  done.

The project's own checks on the same databases (``flow/scripts/own_checks.sh``): the floorplan and scan check of
the top passes (utilization 46.0% against 52%, 7,822 scan flops on their chains, longest 853, widest channel
1.94 um); the SLVT share is 5.4% at both levels; scan shift passes through all 106 chains of the whole chip
(78,070 scan flops, 107 of 107); the Gray-bus spread passes at all eight partitions' synchronizers with the
top's parasitics (72 of 72); the four-state reset simulation of the top's RTL passes.

Flat timing across both levels (``tests/flat_timing.tcl``: both routed netlists and parasitics, each of the eight
partition copies annotated): functional setup -159.8 ps and hold -170.9 ps at the slow corner (-46.5 ps and
-159.2 ps at the fast), shift-mode hold -248.5 ps; the core clock over 20,396 sinks of both levels spreads 343 ps
(limit 100 ps) with 596.4 ps of insertion (limit 595 ps); each lane clock passes, 24.2 ps of skew and 207.1 ps of
insertion. That lane figure disagrees with the partition's own tree report (162 ps, record 12); the two measures
are not reconciled. The project's checks ended 9 passed, 2 failed (this one, and the partition's utilization).
