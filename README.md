# Mauve-FHC

Mauve-FHC is the CPRI-to-O-RAN split-7.2 uplink framer of a fronthaul gateway chip, in ASAP7 at a 1.125 GHz core
clock. Eight lane partitions (`fhc_lane`, hardened once and placed eight times) each take a CPRI option-7 link of
eight 20 MHz antenna-carriers, align, decode and synchronize it, and hand four-sample entries to the core clock
through an elastic buffer. The top (`fhc_top`) deskews the lanes in 16 regroup SRAMs, sends symbol-aligned bursts to
the FFT cluster, compresses the returning PRBs to block floating point and packs them into eCPRI messages for the
Ethernet MAC. The specification is `doc/plan.rst` and `doc/interface.rst`; the review findings and the runs that
cover them are in `doc/design_review.rst`.

![fhc_top after routing](runs/fhc_top_routed.png)

*The top after routing (runs record 22): the partition row along the south edge, the ten SRAM groups in the band
behind it with the logic between them, coloured by unit (hold and repair buffers in grey). The partition after routing is
`runs/fhc_lane_routed.png`.*

## Status

The design is **not signed off** as a whole. The partition `fhc_lane` passes its sign-off: `signoff run
signoff/fhc_lane.toml --record` prints SIGNOFF PASS with 27 checks passed (runs record 20, routed from commit dc9c951
with the RTL of 9f81d5b; again in record 21 on its routed stage with threshold swaps on data paths only, setup
+10.2 ps, hold +2.1 ps). The top `fhc_top`, with its clocks on M4 to M7, went through its routed stage, GDS and
sign-off in runs record 22 (flow of commit 1b99601): SIGNOFF FAIL with 24 checks passed. Its timing meets every
target in both modes and at every corner (setup +7.3 ps at SS, hold +1.6 ps at FF), and its clocks, IR drop, rtl,
equiv, levels and goals pass. What fails lies at one spot in front of the section table SRAMs' pin edge, where
repair and hold buffers fill the rows: 7 routing markers with 2 shorts (routing, lvs, drc), and 136 pins over the
slew limit at SS (electrical). Figures name their runs record (in `runs/`) and commit; the runs table
`runs/table.rst` has every run.

RTL freeze was declared at commit 9c2c6f3 and broken for two reasons from reports and a failing test: the
partition's `ent_ready` paths missed the 450 ps port budget by 30.9 ps in sign-off (records 16 and 17), and the
scheduler could start one symbol late after every lane had left and returned (now `fhc_top_tb +test=sweep_rejoin`,
which fails on the old scheduler). That change was reviewed (R3-1 to R3-11 in the review table). A later RTL
change (commit 9f81d5b) makes the elastic buffer's pointers registers of their FIFO's generate block: Yosys had
taken the pointer arrays for memories and dropped the reset of 28 of the 32 read-pointer flops, which the sign-off's
rtl check found in record 18. Every RTL register of the top keeps a flip-flop of its own name
(`tests/register_partners.sh`, run by `make test`), and the top's synthesis keeps the RTL's state encoding (`-nofsm`).

Closed:
- RTL of both levels at full size; benches, coverage and mutants pass on both levels (top mutants 28 of 30, control
  20 of 20; partition 26 of 30, control 19 of 20). The 4 us lane-offset case: `fhc_top_tb +test=skew4us_hyperframe`
  gives aligned bursts over all 64 AxC across a hyperframe boundary; lane throughput 1.000 sample per lane cycle,
  return throughput 1.000 beat per cycle, return latency 13 cycles (limit 16). The benches read the figures of
  each case from `tests/cases/` (record 21).
- The partition from synthesis to GDS at 1.125 GHz and its sign-off (record 20): SIGNOFF PASS, setup +16.8 ps at
  SS, hold +2.1 ps at FF in both modes, rtl proved, IR drop 0.17% (limit 1.0%), utilization 56.8% (limit 58%),
  outline 10,666 um2 (goal 10,850 um2), detailed route from 16,280 markers to none in six iterations.
- The partition's own checks on that route (record 20): floorplan and scan targets, SLVT 5.4%, scan shift 13 of 13,
  four-state reset 5 of 5, Gray-bus spread 9 of 9 at both corners.
- The top's sign-off of record 22 (clocks on M4 to M7): slack in both modes at every corner (setup +7.3 ps at SS,
  hold +1.6 ps at FF, output setup +23.0 ps), clocks (core port skew 21.5 ps against its 44.4 ps window, clock slew
  49.9 ps at TT), IR drop 1.39% (limit 1.5%), no net above M7, grid, rtl, equiv, gatesim, mutants, levels and goals
  pass; detailed route from 110,049 markers to 6 in 24 iterations.
- Local routing after the detailed route (record 22): the routed stage routes only the nets of the router's last
  markers and of any hold buffers, with every other net held as fixed wiring; at the top 8 nets in about ten
  minutes, where the router alone routes the whole block again (over two hours at the top). The top took no hold
  buffer after routing: no endpoint missed hold in either mode.
- The project's own checks on record 22's routed levels, but for the top's utilization and flat timing: floorplan
  and scan targets, threshold share (top SLVT 8.0%), scan shift through all chains (partition 13 of 13, top 109 of 109), four-state reset,
  Gray-bus spread of all eight instances at both corners (72 of 72, `runs/gray_spread.rst`), lane clock skew 26.1
  ps and insertion 207.0 ps in every instance, flat.
- Flat shift-mode timing no longer counts data pins, none of which is in use while the chains shift; the flat check
  confirms that every scan cell's enable is held at 1 and that no flop without a scan twin reaches a scan input,
  and fails when either breaks (two probes, record 21). On record 20's layouts shift-mode hold went from -154.5 ps
  to -20.7 ps, the top's own shift-mode misses.

Open (each miss of a sign-off run is a row of `signoff/pending`, with its figure):
- The top's spot (record 22): at x = 621 to 625 um, y = 140 to 143 um, beside the left edge of the section table's
  SRAMs, whose input pins take hold buffers, the placement's repair buffers and those hold buffers fill the rows to
  89 to 99%. The detailed router left 6 markers there after 24 iterations and a local route of their nets 5;
  sign-off reads 7 markers (M3 spacing to the rails' via stacks, M3 corner spacing, an M2 short between two buffer
  pins) and 2 shorts, so routing, lvs and drc fail. Spreading the spot's cells by a site each side and routing their
  402 nets again (branch `spot-spread`, not merged) left no marker by the router's count and no short, but sign-off
  found 158 rule markers and 20 setup endpoints missing by up to 362 ps on detoured nets. The rows in front of an
  SRAM's pin edge need room for its hold buffers, which is a change of the placement and so of every stage after it.
- The local route's weakness: the router checks its new wires against the held nets' special wiring with fewer
  rules than sign-off's deck applies between signal nets. At the top's spot 8 nets gave 5 markers by the router and
  7 by sign-off; in the spread trial 402 nets gave none and 158.
- Slew at SS on the routed top: 136 pins over 320 ps (13 at TT and FF), worst the hold buffer `hold17509/A` at
  488 ps and the input port buffer `input146/A` at 453 ps; the global route's slew repair works on estimated wires.
- Flat timing over both levels (record 22): setup +7.3 ps (met), hold -63.8 ps (SS) and -61.7 ps (FF) in the
  functional mode and -50.5 ps and -24.4 ps in shift mode, though each level meets hold in its own sign-off; core
  skew 105.6 ps against 100 ps (insertion 531.6 ps meets 595 ps), with the SRAMs clocked 60 ps ahead among the core
  sinks.
- Top utilization 52.2% after routing (record 22) against 52%: functional and shift-mode hold took 1,583 and 1,539
  buffers at global route, against 853 in record 20, as the balanced core insertion (556 ps mean) gives on-chip
  variation more clock path that launch and capture do not share.
- Review findings R3-7 and R3-12 are fixed in the scheduler: the first sweep's setup runs during the 1,024-cycle
  wait, and the first decision waits for a settled scan (12 flops more). `fhc_top_tb +test=empty_sweep_skew`
  (lanes spread over 4.797 us back to an empty sweep) and `+test=last_scan_join` (R3-12 at a spread of 4.150 us)
  failed before the change and pass with it, as does `+test=rejoin_restart` (a lane taken out during the wait).
- Two open points of the interface specification, found in reading the RTL (section Where requests meet): a C-plane
  descriptor placed after its slot expired takes a table without being counted, and a domain whose clock stops
  through a ring reset can later act on a request that was never sent.
- The review's other open findings: the reference model has no 1,024-cycle wait (R3-8); the window around a
  returning lane's capture instant is not given (R3-9); the top's register-name check does not look inside modules
  that keep their hierarchy (R3-6). The decoder counts K28.x other than K28.5 as violations, where the interface
  counts only invalid code groups.
- Two top mutants survive: lane_up one lane cycle early, within the specification's six core cycles, and a comma
  compare that would also take K28.7, which a valid stream never carries.
- Hand-off: `make views` writes the views with a manifest, not yet run on a signed-off top; release 1.0 is not made.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 3% uncertainty | 1.125 GHz, slack >= 0 | partition +16.8 ps in sign-off (record 20, +10.2 ps in 21); top +7.3 ps in sign-off; flat +7.3 ps | 20, 22 |
| hold, both modes | slack >= 0 | partition +2.1 ps (FF) in both modes; top +1.6 ps (FF) in both modes; flat -63.8 ps (miss) | 20, 22 |
| lane clock skew, insertion | 80 ps, 350 ps | 26.1 ps and 207.0 ps flat in each of the eight instances | 22 |
| core skew, insertion over both levels | 100 ps, 595 ps | 105.6 ps (miss) and 531.6 ps flat | 22 |
| port skew, core clock | 44.4 ps window | 21.5 ps at SS in sign-off, 0 of 581 port registers outside | 22 |
| partition utilization | 58% | 56.8% after routing | 20 |
| partition outline | 10,850 um2 | 10,666 um2 (80.78 x 132.03 um) | 20 |
| top outline | 154,100 um2 | 153,653 um2 by sign-off (670.30 x 228.96 um) | 20 |
| top utilization | 52% | 52.2% after routing (miss) | 22 |
| scan chains | at most about 900 flops | partition 786; top 827, 108 chains | 20 |
| SLVT share | at most 35% | partition 5.4%; top 8.0% | 20, 22 |
| Gray-bus spread, launch | 150 ps, 800 ps | all eight instances: at most 38.8 ps and 131.8 ps at SS, flat (`runs/gray_spread.rst`) | 22 |
| routing layers | partition to M5, top to M7 | partition M5; top M7 | 20, 22 |
| static IR drop | 1.0% in the partition, 1.5% at the top | partition 0.17%; top 1.39% | 20, 22 |
| lane throughput | 1.0 sample per lane cycle | 1.000 | 20 |
| return throughput, latency | 1.0 beat per cycle, 16 cycles | 1.000, 13 cycles | bench |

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
| `tests/` | the project's own checks: scan shift, four-state simulation, flat timing, Gray-bus spread, threshold share, register names after synthesis (`register_partners.sh`) |
| `doc/` | plan, interface specification, integration notes and design review |
| `runs/` | the table of runs and a record of each run that decided something |
