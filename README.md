# Mauve-FHC

Mauve-FHC is the CPRI-to-O-RAN split-7.2 uplink framer of a fronthaul gateway chip, in ASAP7 at a 1.125 GHz core
clock. Eight lane partitions (`fhc_lane`, hardened once and placed eight times) each take a CPRI option-7 link of
eight 20 MHz antenna-carriers, align, decode and synchronize it, and hand four-sample entries to the core clock
through an elastic buffer. The top (`fhc_top`) deskews the lanes in 16 regroup SRAMs, sends symbol-aligned bursts to
the FFT cluster, compresses the returning PRBs to block floating point and packs them into eCPRI messages for the
Ethernet MAC. The specification is `doc/plan.rst` and `doc/interface.rst`; the review findings and the runs that
cover them are in `doc/design_review.rst`.

![fhc_top after routing](runs/fhc_top_routed.png)

*The top after routing (runs record 32): the partition row along the south edge, the ten SRAM groups in the band
behind it with the logic between them, coloured by unit (hold and repair buffers in grey). The partition after routing is
`runs/fhc_lane_routed.png`.*

## Targets and results

Figures of release 1.0's layout: runs record 32 (commit fd98f4e); record 33, `make signoff` from a clean clone at
commit d045665 (release 1.0, below), rebuilt every database byte for byte and repeated each figure to the last
digit. The current RTL, with the seven mends of runs records 34 and 36, no longer matches that layout; its own
layouts are records 36 and 38 (partition) and 37 and 38 (top), section Status: the partition signs off there; the
top does not on record 37's layout (three sign-off misses and a utilization miss, in the Open list), and record
38's top did not finish. Every layout of the project, release 1.0's
and the mended design's, is made by the stages of `make` alone: no ECO script or metal-change patch stands outside
the flow.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 3% uncertainty (top and flat figures are estimates) | 1.125 GHz, slack >= 0 | partition +10.2 ps in sign-off (records 21 to 32); top +14.7 ps in sign-off; flat +10.2 ps over both levels | 32 (fd98f4e) |
| hold, both modes (top and flat figures are estimates) | slack >= 0 | partition +2.1 ps (FF) in both modes; top +4.6 ps (FF) in both modes in sign-off; flat +2.1 ps (FF, functional) and +4.6 ps (FF, shift) | 32 (fd98f4e) |
| lane clock skew, insertion | 80 ps, 350 ps | 35.1 ps and at most 285.8 ps flat in each of the eight instances | 32 (fd98f4e) |
| core skew, insertion over both levels | 100 ps, 595 ps | 90.0 ps and 511.6 ps flat | 32 (fd98f4e) |
| port skew, core clock | 44.4 ps window | 11.3 ps at SS in sign-off, 0 of 581 port registers outside | 32 (fd98f4e) |
| slew | 320 ps (Liberty) | no pin over in sign-off; worst 319.3 ps at SS | 32 (fd98f4e) |
| clock slew at TT | 60 ps | 34.9 ps in sign-off | 32 (fd98f4e) |
| partition utilization | 58% | 56.8% after routing | 20 |
| partition outline | 10,850 um2 | 10,666 um2 (80.78 x 132.03 um) | 20 |
| top outline | 154,100 um2 | 154,015 um2 by sign-off (670.30 x 229.77 um) | 25 |
| top utilization | 52% | 51.9% after routing; on the mended design's layout, 52.04% (a miss); on the flow of 7a54220, 51.77% at the global route (not routed) | 32 (fd98f4e), 37 (706dc65), 38 (7a54220) |
| scan chains | at most about 900 flops | partition 786; top 828, 108 chains | 20, 32 (fd98f4e) |
| SLVT share | at most 35% | partition 5.4%; top 9.3% | 20, 32 (fd98f4e) |
| Gray-bus spread, launch | 150 ps, 800 ps | all eight instances: at most 38.8 ps and 131.8 ps at SS, flat; on the mended design's layout of record 37, 25.2 ps and 128.1 ps (`runs/gray_spread.rst`, now of record 37) | 25, 37 (706dc65) |
| routing layers | partition to M5, top to M7 | partition M5; top M7 | 20, 23 |
| static IR drop (the top's figure is an estimate) | 1.0% in the partition, 1.5% at the top | partition 0.17%; top VDD 1.44%, VSS 1.47% | 20, 32 (fd98f4e) |
| lane throughput | 1.0 sample per lane cycle | 1.000 | 20 |
| return throughput, latency | 1.0 beat per cycle, 16 cycles | 1.000, 13 cycles | bench |

The figures marked as estimates, and every setup, hold and IR-drop figure of the top or over both levels elsewhere
in this README, rest on a typical-only SRAM model. The 20 SRAMs are the placeholder macros `fakeram_256x128` and
`fakeram_256x64`. The flow reads their LEF and Liberty from the ASAP7 platform of OpenROAD-flow-scripts
(`flow/fhc_top/config.mk`), and sign-off takes them by name from its ASAP7 kit (`signoff/fhc_top.toml`). Their one
Liberty view (TT, 0.7 V, 25 C) is read at both corners, with a 10% derate on the SRAM cells' delays in the top's
constraints.

## Status

The design at this commit is release 1.0 with seven mends (runs records 34 and 36, first item of Closed below).
The partition is **signed off** on its layout with all seven: record 36 (commit 0b1ee23's RTL and flow), laid out
again from an empty build folder in record 38 on the flow of commit 7a54220 to the same figures: `signoff run
signoff/fhc_lane.toml --record` prints SIGNOFF PASS with 27 checks (setup +17.4 ps at SS, hold +5.1 ps at FF in
both modes, no pin over the slew limit). The top is **not signed off**. Its last layout that finished is record
37's (commit 706dc65's flow), on which `signoff run signoff/fhc_top.toml --record` fails three checks, each a row
of `signoff/pending` with its cause: hold -0.6 ps at FF on one of 21,717 endpoints (a path that met the routed
stage's 4 ps hold-buffer margin and lost 5 ps to the whole route after it), two repeater inputs over the slew
limit (383.3 and 326.8 ps at SS, halfway on nets of about 390 um), and the VDD drop, 2.05% against 1.5%, in the
gap between the partition row and the section-table SRAMs; the project's own checks there pass 9 of 11 (flat hold
on the same path, -0.6 ps, and the top's utilization, 52.04% against 52%). Commit 7a54220 changes the top's flow at
each cause (runs record 38): M8 straps of both rails over that gap, with the core clock's spine between their via
stacks; an 8 ps hold-buffer margin at the routed stage; repeaters one per 130 um on slew-bound nets; a 20% slew
margin at the global route. The top's layout on that flow (record 38) has passed its global route, with the
spine's taps where record 37 had them (at most 506.1 ps at SS before the balance), no hold miss left in either
mode against the 10 ps margin, and 51.77% utilization (52.01% in record 37); its detailed route (37,427 markers after the
first iteration) did not finish in that run, and its routed stage and sign-off did not run. The top's layout of record 37 is `runs/fhc_top_routed_37.png`.

Release 1.0 (commit 34925ad, section Release 1.0) is signed off on its own layout: at commit fd98f4e, `signoff run signoff/fhc_lane.toml --record` prints SIGNOFF
PASS with 27 checks and `signoff run signoff/fhc_top.toml --record` SIGNOFF PASS with 29 checks, in both modes
(`func`, `shift`) and at every corner, with an empty pending list (runs record 32: the top routed by the flow of
commit f0321e4 from record 27's detailed route; the partition's layout is record 25's, from commit dc9c951 with the
RTL of 9f81d5b). The top (setup, hold and IR drop are estimates): setup +14.7 ps at SS, hold +4.6 ps
at FF in both modes, no pin over the slew limit (worst 319.3 ps of 320 ps), clock slew 34.9 ps, core port skew 11.3 ps, no routing marker, lvs and drc clean, IR
drop 1.44% (VDD) and 1.47% (VSS) against 1.5%, levels and goals pass. The partition: setup +10.2 ps, hold +2.1 ps.
The project's own checks pass on the same layouts (11 of 11: flat timing over both levels in both modes, core skew
90.0 ps, utilization 51.9% and 56.8%). Both levels also pass `--release` (SIGNOFF PASS, 28 and 30 checks, at commit 0a2c75b on
the same layouts), and `make views` has written the hand-off views there. Release 1.0 is made (section Release 1.0):
`make signoff` from a clean clone with an empty build folder passed in 4 h 44 min (runs record 33). Figures name their runs record (in `runs/`) and commit; the
runs table `runs/table.rst` has every run.

RTL freeze was declared at commit 9c2c6f3 and broken for two reasons from reports and a failing test: the
partition's `ent_ready` paths missed the 450 ps port budget by 30.9 ps in sign-off (records 16 and 17), and the
scheduler could start one symbol late after every lane had left and returned (now `fhc_top_tb +test=sweep_rejoin`,
which fails on the old scheduler). That change was reviewed (R3-1 to R3-11 in the review table). A later RTL
change (commit 9f81d5b) makes the elastic buffer's pointers registers of their FIFO's generate block: Yosys had
taken the pointer arrays for memories and dropped the reset of 28 of the 32 read-pointer flops, which the sign-off's
rtl check found in record 18. Every RTL register of the top keeps a flip-flop of its own name
(`tests/register_partners.sh`, run by `make test`), and the top's synthesis keeps the RTL's state encoding (`-nofsm`). The freeze was
broken again for the five mends of record 34 (commit 644015b), each a fault of release 1.0 that a legal sequence at
the ports brings out.

Closed:
- Two more faults of release 1.0, mended at their cause in commit 0b1ee23, each with a test that fails at commit
  38648ab and passes now (runs record 36): a section table that the scheduler time released and a waiting
  descriptor claimed at once is no longer freed again two edges later (each table's epoch is a two-bit count;
  top `table_reclaim`, in the run of `lane_clock_stop`); a write made after a ring reset while the destination
  clock is stopped is launched and lands when the clock returns (the acknowledge reaches the ring side gated by
  the ring reset's copy in the destination domain; partition `ring_reset_then_write`). The partition's layout with
  all seven mends signs off (record 36).
- The top's slow global route of record 36 (3 h 43 min, 2,273 hold endpoints, utilization 52.7% at that
  stage): its M8 straps at the half pitch put via stacks over the core clock's spine, the route took the trunk
  round over the partitions (173 ps on one trunk wire at SS) and the balance padded the whole clock to the late
  taps. With the straps back at the 12 um pitch and off the spine (commits 3ea0430 and 706dc65, runs record 37) the stage took
  68 minutes: taps at 298 to 501 ps before the balance (were 312 to 693), 218 delay buffers (557), 1,487 hold
  endpoints (2,273).
- Five faults of release 1.0, mended at their cause in the RTL of commit 644015b and the shift constraints, each
  with a test that fails on release 1.0 and passes now (runs record 34): a core reset during a stall no longer
  erases the stall (partition `stall_core_reset`, `stall_core_reset_early`); a lane enabled again inside the
  symbol it left stays zeroed to the symbol's end (top `rejoin_within_symbol`); a ring reset with the destination
  clock stopped no longer writes old data into a configuration register (partition `ring_reset_clock_stop`); the
  elastic buffer's read pointer moves by more than one Gray step only while the lane cannot write, so a core reset
  counts no false overflow (`tests/pointer_steps_fails.sh`); the shift constraints give every synchronizer's first
  stage the functional 800 ps bound without a hold check (`tests/shift_sync_hold_fails.sh`). The partition and top
  benches, coverage and mutants pass on the mended RTL (partition mutants 27 of 30, top 28 of 30), and so does the
  completion case `fhc_top_tb +test=skew4us_hyperframe`, with lane throughput 1.000, return throughput 1.000 and
  return latency 13 cycles.
- Sign-off of both levels (record 32, commit fd98f4e): SIGNOFF PASS for `fhc_lane` (27 checks) and `fhc_top` (29
  checks) in both modes. The top's last misses were closed in records 27 to 32: clock slew (the ring clock's leaf
  buffers at their registers: 131.4 ps to 34.4 ps), setup (a clock trim held within each group's setup slack),
  routing (the whole top routed again after the routed stage's repair, in place of a local route: 30 markers and
  two shorts to none), and slew (sizing in rounds, then a repeater halfway on wire-bound nets, and a buffer beside a
  register in place of a size step, so that no clock net is routed anew: 30 pins in record 26 to none).
- RTL of both levels at full size; benches, coverage and mutants pass on both levels (top mutants 28 of 30, control
  19 of 20; partition 27 of 30, control 19 of 20). The twelve runs of the top bench hold all seventeen of its tests,
  a run naming further tests with `+then=`, each from a reset of every domain. The 4 us lane-offset case:
  `fhc_top_tb +test=skew4us_hyperframe` gives aligned bursts over all 64 AxC across a hyperframe boundary; lane throughput 1.000 sample per lane cycle,
  return throughput 1.000 beat per cycle, return latency 13 cycles (limit 16). The benches read the figures of
  each case from `tests/cases/` (record 21).
- The partition from synthesis to GDS at 1.125 GHz and its sign-off (record 20): SIGNOFF PASS, setup +16.8 ps at
  SS, hold +2.1 ps at FF in both modes, rtl proved, IR drop 0.17% (limit 1.0%), utilization 56.8% (limit 58%),
  outline 10,666 um2 (goal 10,850 um2), detailed route from 16,280 markers to none in six iterations.
- The partition's own checks on that route (record 20): floorplan and scan targets, SLVT 5.4%, scan shift 13 of 13,
  four-state reset 5 of 5, Gray-bus spread 9 of 9 at both corners.
- Review findings R3-7 and R3-12 (scheduler): the first sweep's setup runs during the 1,024-cycle wait, and the first
  decision waits for a settled scan (12 flops more). `fhc_top_tb +test=empty_sweep_skew` (lanes spread over 4.797 us
  back to an empty sweep) and `+test=last_scan_join` (R3-12 at 4.150 us) failed before the change and pass with it,
  as does `+test=rejoin_restart` (a lane taken out during the wait, which catches the mutant that holds lane 7's
  return position). A fresh review of the change gave R4-1 to R4-6 (review table).
- The top's sign-off of record 23: slack in both modes at every corner (setup +6.3 ps at SS, hold +2.6 ps at FF),
  drc with no marker, core port skew within its window, no net above M7, grid, rtl, equiv, bench, gatesim,
  mutants, power, levels and goals pass; detailed route from 88,203 markers to none in 22 iterations, after the
  rows in the corner before the section table's pin edge were cut (all of record 22's markers lay there).
- Local routing after the detailed route (record 22): the routed stage routes only the nets of the router's last
  markers and of any hold buffers, with every other net held as fixed wiring; at the top 8 nets in about ten
  minutes, where the router alone routes the whole block again (over two hours at the top). In record 23 the top
  took 9 hold buffers after routing and its one local route of their 18 nets left a short (open, below).
- The project's own checks on record 23's routed levels, but for the top's utilization and flat timing: floorplan
  and scan targets, threshold share (top SLVT 12.7%), scan shift through all chains (partition 13 of 13, top 109 of
  109), four-state reset, Gray-bus spread of all eight instances at both corners (72 of 72, `runs/gray_spread.rst`),
  lane clock skew 38.1 ps and insertion 256.1 ps in every instance, flat.
- The flat check had lost the partitions' parasitics: it read the top's SPEF again after the merged file, which
  replaced it. Record 22's flat hold of -63.8 ps and the lane skew of 26.1 ps came from partitions without wire
  load. It now counts the annotation once all is read and fails when a file is read again (a probe, record 23).
- Flat shift-mode timing no longer counts data pins, none of which is in use while the chains shift; the flat check
  confirms that every scan cell's enable is held at 1 and that no flop without a scan twin reaches a scan input,
  and fails when either breaks (two probes, record 21). On record 20's layouts shift-mode hold went from -154.5 ps
  to -20.7 ps, the top's own shift-mode misses.
- Flat timing over both levels (record 25): met in both modes once the flat check counted the wires of the nets
  that cross the partition boundary (commit 265540e): setup +2.7 ps (SS), hold +2.1 ps (FF) functional and +1.0 ps
  (FF) in shift mode. The first run of the check on that layout, with those nets' far-side wires left out, read
  -34.7 ps of hold; that check is kept as a test (`tests/merge_spef_check.sh`). The margins are small.

Open (a miss of a sign-off run is a row of `signoff/pending`, with its figure):
- The top's sign-off on the mended design. On record 37's layout (commit 706dc65's flow): hold -0.6 ps at FF on
  `u_regroup_write4.stage_pos[10]` to `event_pos[10]` (+4.42 ps before the routed stage's whole route, against
  its 4 ps margin), slew at two repeater inputs (`eco_slew_3618368/A` 383.3 ps, `eco_slew_4818380/A` 326.8 ps at
  SS: one repeater halfway on nets of 393.4 and 384.5 um leaves about 200 um ahead of it), the VDD drop, 2.05% at
  (629.2, 139.1) um in the gap between the partition row and the section-table SRAMs, the top's utilization
  (52.04% against 52%) and flat functional hold over both levels on the same path (-0.6 ps). Commit 7a54220
  changes the top's flow at each cause (runs record 38); the top's layout on it reached its detailed route, which did not
  finish (utilization 51.77% at the global route), and none of these misses is shown closed until a routed
  layout on that flow is signed off and passes the own checks. A `make signoff` from a clean clone on the current flow has not been run; record 38 built
  both levels from an empty build folder, stage by stage.
- Record 34's partition layout needed the top's slew repair and whole route after repair (commit b5c76ef): its
  first layout had 117 pins over the slew limit at SS and a short from the local route. The partition's detailed
  route took 114 minutes (eight threads, beside other work) and its whole route after repair 66 minutes (14
  threads) in that record, against 39 minutes in record 33.
- Slew beyond sign-off's check (a probe on record 32's routed top, `set_max_transition 320` on every pin): 64 output
  ports (`mac_data`, `ffts_data`, `ffts_valid`) read up to 482.3 ps at SS into the ports' 4 fF, and the partition
  input `u_lane7/scan_in[5]` 351.2 ps. Sign-off holds only pins with a Liberty limit, which neither the top's ports
  nor the partition's view carry; the output budgets count the transitions (output setup +19.3 ps at SS). The
  cause, read on record 32's database: the 64 ports lie on the south edge under the partition row's two end
  instances (x 2 to 9 um and 650 to 668 um), and their port buffers (56 BUFx2, 8 BUFx16f, all from `buffer_ports`)
  stand behind the row, 137 to 149 um north of their pins, so each drives the whole wire over the partition; the
  routed stage's slew repair leaves a port's own net as it is. Placing those buffers in the south strip at their
  pins, or giving the output ports a transition limit in the constraints, needs another run of the top. The
  partition input is driven from 330 um away (a BUFx6f at (403.7, 214.8) um to the pin at (654.9, 136.2) um); the
  partition's timing view gives its inputs no transition limit, so no repair acts on it.
- The top's margins are small (record 32): the worst slew pin at 319.3 ps of 320 ps (a repeater's input), IR drop
  1.47% (VSS) against 1.5%, utilization 51.9% against 52%, core skew 90.0 ps flat against 100 ps, hold +4.6 ps in
  sign-off and +2.1 ps flat.
- Hold buffers at the top's global route: record 25 took 1,443 functional and 2,325 shift-mode buffers, 336 of the
  384 shift-mode endpoints below zero being scan flops' data pins, which are not captured while scan enable is high
  but which the kit's scan flop times without condition; record 26, with those pins' hold not timed in shift mode
  (commit 79cde33, with its proof in the constraints), took 1,265 and 338, and the top's utilization came to 51.9%.
- The local route's weakness: the router checks its new wires against the held nets' special wiring with fewer
  rules than sign-off's deck applies between signal nets (record 22: 8 nets gave 5 markers by the router and 7 by
  sign-off; record 27: 104 nets gave none and 32). The top no longer uses it: after a repair the whole top is
  routed again (about 45 minutes); the partition's local routes have passed its sign-off.
- Review findings R4-2 to R4-6 on the scheduler change: the tests pass on the wait rather than on the settled-scan
  guard; a one-cycle window in which a lane enabled again misses the first decision; a lane back in the wait's
  last cycle, and a change in its last 50 or so cycles, which delays the first sweep up to about 50 cycles; the
  onset of stale entries (4.81 to 4.84 us) rests on review runs that the repository does not hold.
- One open point of the interface specification (section Where requests meet): a C-plane descriptor placed after
  its slot expired takes a table without being counted.
- The review's other open findings: the reference model has no 1,024-cycle wait (R3-8); the window around a
  returning lane's capture instant is not given (R3-9); the top's register-name check does not look inside modules
  that keep their hierarchy (R3-6).
- Two top mutants survive: lane_up one lane cycle early, within the specification's six core cycles, and a comma
  compare that would also take K28.7, which a valid stream never carries. Five partition mutants survive
  (27 of 30 over all modules, 18 of 20 in control logic, on commit 0b1ee23's RTL, record 36): the CONTROL
  handshake's ring-side state reset to its launched state, which with the gated acknowledge returns to idle in
  the first ring cycle after the reset with a done pulse that no request waits for (by reasoning, not by a
  proof), a bit of the position count's reset
  value, the symbol decoder's disparity choice, a bit of the frame sync's HFN reset value, and, in the elastic
  buffer's mend, the lane-reset term of the condition for moving the read pointer by more than one step stuck at
  1. With that term stuck, the read pointer follows the write pointer at most one cycle later while the lane is in
  reset and the FIFO is flushed, which no port shows (by reasoning, not by a proof).
- The benches are slower than the 40 s that sign-off asks for: the top's twelve runs take 76 to 92 s together
  (`+test=cplane_early +then=table_expiry` alone about 20 s, since `table_expiry` needs 1.2 ms of scheduler time),
  and the partition's eleven runs 46 s on a loaded machine (30 s before its three new runs); record 36 adds a
  twelfth partition run (`ring_reset_then_write`, under 1 s) and a top test inside an existing run (`table_reclaim`,
  about 2 s), and the top's runs took 72 s in its bench check there.

## Release 1.0

Release 1.0 is commit 34925ad (git tag `release-1.0`): commit d045665's design, constraints, flow and sign-off
configuration, with the records and this README of the commits after it (none of which changes a design, constraint, flow or sign-off file). Runs record 33:

- `make signoff THREADS=12` on a fresh clone of d045665 with an empty build folder: exit 0 in 4 h 44 min (partition
  to GDS 53 min, top to GDS 2 h 33 min, the two sign-off runs 43 min, the own checks 34 min). SIGNOFF PASS for
  `fhc_lane` (28 checks) and `fhc_top` (30 checks), each passing its record check against `runs/signoff.csv`; the
  project's own checks 11 of 11. Every database equals record 32's byte for byte, so the figures of the targets
  table are this run's.
- On that build: `signoff run signoff/fhc_lane.toml --release` and `signoff run signoff/fhc_top.toml --release`
  both print SIGNOFF PASS (28 and 30 checks), nothing open.
- The completion case `fhc_top_tb +test=skew4us_hyperframe` (lanes offset by 4 us, aligned bursts over all 64
  antenna-carriers across a hyperframe boundary) passes on the RTL and, from three random starts and from all
  ones, on the synthesized and the final netlist, in the top's sign-off runs.

The release leaves open, as listed misses with their figures (section Status, Open): slew beyond sign-off's check
on 64 output ports (up to 482.3 ps at SS) and one partition input (351.2 ps), with no Liberty limit on those pins;
small margins (slew 319.3 of 320 ps, VSS drop 1.47 of 1.5%, top utilization 51.9 of 52%, core skew 90.0 of 100 ps
flat, hold +2.1 ps flat); the review findings R4-2 to R4-6, R3-6, R3-8 and R3-9 and two open points of the interface
specification; two top mutants surviving; the top bench's twelve runs taking 77 s together in record 33 against sign-off's 40 s.
It also holds the seven faults that the commits after it mend (section Status, Closed), for which no release is made:
a release needs both levels signed off on the mended design's layout and a clean-build run such as record 33's.

## Use

The tools are used as installed on the machine: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), and Python 3.11 with
pytest. The project needs the machine's `signoff` command, which is its sign-off: only its SIGNOFF PASS signs a
level off.

    make test          # what CI runs: model tests, benches, coverage and mutants, the partition through placement, early checks
    make place-top     # both levels through placement
    make route-lane    # the partition through routing, repair and fill (build/fhc_lane/routed.odb)
    make signoff       # both levels to GDS, the sign-off command on each, and the project's own checks
    make views         # after make signoff: the hand-off views in build/views, listed in build/views/MANIFEST
    make gray-table    # the Gray-bus spread of the eight lane instances into runs/gray_spread.rst

Build results go to `build/`, which may be a link to a folder outside the checkout. Each stage saves a database
and reruns only when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `fhc_pkg.sv` holds the sizes |
| `tb/` | the benches `fhc_lane_tb` and `fhc_top_tb`, their stimulus and checkers |
| `model/` | the Python reference model and its tests |
| `constraints/` | SDC for `func` and `shift` at both levels |
| `flow/` | synthesis configurations and the project's own stages by level, and shared scripts |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `tests/` | the project's own checks: scan shift, four-state simulation, flat timing, Gray-bus spread, threshold share, register names after synthesis (`register_partners.sh`), the elastic buffer's pointer steps (`pointer_steps.sh`), the shift-mode bound at the synchronizers' first stages (`shift_sync_hold.tcl`) |
| `doc/` | plan, interface specification, integration notes and design review |
| `runs/` | the table of runs and a record of each run that decided something |
