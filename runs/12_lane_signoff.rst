The partition routed, and its first whole sign-off
==================================================

The partition ran from its floorplan at commit d7a52da (pins of the kit's narrowest width, routability-driven
placement, record 08), with the routing stages split at commit 591325f. Stage by stage, slow corner, 10 threads
for routing:

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - placement
     - setup +2.07 ps, 54% utilization (cell area 5,418 um2)
   * - clock tree
     - setup +0.23 ps, hold +15.0 ps, 59%; lane clock 129 to 291 ps (162 ps skew, the gated rows latest)
   * - global route
     - no overflow (M2 58.6%, M3 53.8%, M4 48.0%, M5 15.6%), 2 min 53 s; repair from -56.5 ps to 0.00 ps,
       457 hold buffers
   * - detailed route
     - markers by iteration: 19,786 (17 min), 4,243 (24 min), 3,727 (23 min), 312, 57, 9, 6, 6, then 0 after
       the eighth optimization iteration (21 min); no ``Rect Only`` marker at any iteration
   * - repair and fill
     - no marker left, so no net routed again; fill stopped first on ``DPL-0050 No fillers found for RVTN``
       (only LVT fill was listed) and now uses fill and decap cells of all three flavors; 60% utilization
       with hold buffers (cell area 5,994 um2)

The GDS streams with every cell's layout (``All LEF cells have matching GDS/OAS cells``); picture
``fhc_lane_routed.png``. The views from the routed partition give a core insertion of 152.0 ps at the slow corner,
against 149.7 ps in the views after its tree.

``signoff run signoff/fhc_lane.toml --record`` (commit 591325f, 19 minutes with 6 jobs): **SIGNOFF FAIL**, 24
checks passed, 3 failed (slack, electrical, sdc), 7 not applicable. Passed: lock, design, bench, coverage,
mutants, gatesim, size, equiv, rtl, structure, crossings, placement, grid, routing (no marker), lvs (traced to
the cells' pins; the kit has no LVS deck), drc, power (5.02 mW), ir, corners, parasitics, clocks, constrained,
exceptions, goals. The misses, each now a row of ``signoff/pending``::

    fail setup/func/SS: -0.029169 ns, ent_ready to u_entry_port.ent_data[63]$_DFFE_PP_/D; 275 of 17701 endpoints miss
    fail hold/shift/SS: -0.14045 ns, u_registers.u_control.request_toggle$_SDFFE_PN0P_/QN to
         u_registers.u_control.u_request_sync.sync_first$_DFF_P_/D; 86 of 17698 endpoints miss
    fail output_hold/shift/SS: -0.058742 ns, u_registers.u_node.out_valid$_SDFF_PN0_/QN to ring_out_valid
    fail removal/shift/SS: -0.041174 ns, rst_lane_n to u_lane_reset/reset_first$_DFF_PN0_/RESETN
    fail slew/func/SS: 55 pins over; worst u_elastic_buffer.g_fifo[5].g_row[3].row_word[9]$_DFF_P_/SI 0.499 ns
         (at most 0.32)
    fail output_delay/func: scan_out[0] .. scan_out[8]: [0.25, 2.25] ns against the mean clock arrival at SS

Causes, and the fixes for the partition's next run (not run yet):

* Shift mode: one test clock drives every clock pin, so the crossings into synchronizers, the ring outputs and
  the reset inputs become same-clock paths with the lane, core and ring trees' skew between them. The flow
  repairs hold in functional mode only; it needs a hold repair with the shift constraints too.
* Slew: scan-in wires between elastic-buffer registers lengthened in routing; the global-route stage repairs
  timing but not slew and capacitance.
* Setup: ``ent_ready`` enables all 275 entry registers within its 450 ps budget; met at global route, 29 ps
  short after extraction. The global-route repair needs a setup margin.
* The lane-clock scan ports (chains 0 to 8) are constrained against the clock's edge where the other ports use
  the mean arrival (``at_mean_arrival``).

The project's own checks on the routed partition (commit 591325f): scan shift through all 12 chains passes
(8,781 scan flops, 13 of 13); the SLVT share is 5.4% (limit 35%); the Gray-bus spread passes at every
synchronizer, at most 21.6 ps of spread and 376 ps from launch (9 of 9); the floorplan and scan check misses
utilization, 59.5% of the core against 58%, with every other item passing.
