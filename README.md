# Mauve-FHC

Mauve-FHC is the CPRI-to-O-RAN split-7.2 uplink framer of a fronthaul gateway chip, in ASAP7 at a 1.125 GHz core
clock. Eight lane partitions (`fhc_lane`, hardened once and placed eight times) each take a CPRI option-7 link of
eight 20 MHz antenna-carriers, align, decode and synchronize it, and hand four-sample entries to the core clock
through an elastic buffer. The top (`fhc_top`) deskews the lanes in 16 regroup SRAMs, sends symbol-aligned bursts to
the FFT cluster, compresses the returning PRBs to block floating point and packs them into eCPRI messages for the
Ethernet MAC. The specification is `doc/plan.rst` and `doc/interface.rst`; the review findings and the runs that
cover them are in `doc/design_review.rst`.

![fhc_top after routing](runs/fhc_top_routed.png)

*The top after routing (runs record 15): the partition row along the south edge, the ten SRAM groups in the band
behind it with the logic between them, coloured by unit. The partition after routing is
`runs/fhc_lane_routed.png`.*

## Status

The design is **not signed off**. The partition edge is registered on both sides since commit 40f6033 (a grant
protocol on `ent_ready`, boundary registers at the top), and the top's core clock is distributed by a trunk with taps
along the band (commit 44cdebd). On that design the partition ran from synthesis to GDS and through its whole
sign-off (runs record 18, commit 03dc738): SIGNOFF FAIL with 25 checks passed, setup met, and hold, output hold and
rtl open. The top ran through placement, its tree and global route on the same commits (runs record 19); the top's last
sign-off is that of record 16 (commit fd63a9c), on the design before these changes. Figures name their runs record
(in `runs/`) and commit; the runs table `runs/table.rst` has every run.

RTL freeze was declared at commit 9c2c6f3 and broken for two reasons from reports and a failing test: the
partition's `ent_ready` paths missed the 450 ps port budget by 30.9 ps in sign-off and could not be repaired
(records 16 and 17), and the scheduler could start one symbol late after every lane had left and returned (now
`fhc_top_tb +test=sweep_rejoin`, which fails on the old scheduler). The change was reviewed (R3-1 to R3-11 in the
review table). Every RTL register of the top keeps a flip-flop of its own name (`tests/register_partners.sh`, run by
`make test`), and the top's synthesis keeps the RTL's state encoding (`-nofsm`).

Closed:
- RTL of both levels at full size; benches, coverage and mutants pass on both levels (top mutants 28 of 30, control
  20 of 20). The 4 us lane-offset case: `fhc_top_tb +test=skew4us_hyperframe` gives aligned bursts over all 64 AxC
  across a hyperframe boundary; lane throughput 1.000 sample per lane cycle, return throughput 1.000 beat per
  cycle, return latency 13 cycles (limit 16). Section-table expiry over slots without return beats runs in
  `+test=cplane_early`.
- The partition from synthesis to GDS at 1.125 GHz (record 18): placement +44.8 ps, tree +35.7 ps setup and
  +5.1 ps hold, global route without overflow (+10.0 ps after repair, hold repaired in both modes), detailed route
  from 14,880 markers to none in six iterations, utilization 55.9% (58% allowed), outline 10,644 um2 within its
  10,850 um2 goal.
- The partition's sign-off on that route (`signoff run signoff/fhc_lane.toml --record`, record 18): setup +14.7 ps
  and every check but slack and rtl passes, among them clocks, electrical, sdc, drc, lvs (traced; the kit has no
  LVS deck), routing, grid, ir, power, equiv, gatesim, crossings, bench, coverage, mutants and the outline goal.
- The partition's own checks on that route (record 18): floorplan and scan targets, SLVT 10.0%, scan shift 13 of
  13, four-state reset, Gray-bus spread 9 of 9 (at most 9.6 ps, 373.4 ps from launch).
- The top's tree by the estimates (commit 44cdebd, this session's run): core registers 444.6 to 471.0 ps, the 560
  port registers 447.1 to 461.4 ps (all within the 44.4 ps window), partition registers 453.8 to 462.3 ps with their
  own insertion; the last sign-off measured 264.3 ps of flat core skew and 121.6 ps of port skew on the old tree.
- Flat timing and Gray-bus spread over both levels now read every level's parasitics (record 18): before, the
  partitions were timed without wires.

Open (each miss of a sign-off run is a row of `signoff/pending`, with its figure):
- Partition hold in shift mode -17.1 ps (SS) and functional -0.5 ps on `scan_in[0]` into a row register's scan
  input, and shift-mode output hold -5.7 ps (FF) on the ring outputs (record 18). These are port paths counted
  from the mean clock arrival; the post-route repair can only slow cells by flavor, and a buffer ECO needs a router
  pass that does not route the whole level again.
- Partition `rtl`: 6,493 of 8,775 registers differ and 5,561 are unmatched, all in the elastic buffer (record 18;
  record 16 passed with the same register names in the netlist, so the cause is not found). Gate simulation of
  the routed netlist passes.
- The top on the new design (record 19): placement +5.95 ps; after its tree the core registers span 444.6 to
  471.0 ps and the port registers 447.1 to 461.4 ps by the estimates; at global route setup -11.3 ps and hold
  -5.7 ps (functional) are left after repair, on the MAC staging registers and on scan inputs where a hold buffer
  would break setup; shift-mode hold starts at -100.4 ps on 874 endpoints, the core tree's 455 ps of insertion
  against the other domains' trees under one test clock; its repair ends at -9.8 ps, and it moved 205 lane-port
  hold buffers out of the south strip, which the flow now keeps in it (the top's stages have to run again). Detailed routing,
  sign-off and the project's own checks (flat timing, core skew) are not measured yet. The record 16 misses stand until then: setup, hold, port skew, clock slew at TT, IR on VSS (1.94%
  against 1.5%), levels.
- The review's open findings: the 4.8 us skew limit for lanes that return to an empty sweep is worked by hand and
  not run (R3-7); the reference model has no 1,024-cycle wait (R3-8); the window around a returning lane's capture
  instant is not given (R3-9); the top's register-name check does not look inside modules that keep their
  hierarchy (R3-6). The decoder counts K28.x other than K28.5 as violations, where the interface counts only
  invalid code groups.
- Two top mutants survive: lane_up one lane cycle early, within the specification's six core cycles, and a comma
  compare that would also take K28.7, which a valid stream never carries.
- The lane clock over both levels: skew 162 ps in the partition's tree report (record 12) against 80 ps; no flat
  figure yet.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 3% uncertainty | 1.125 GHz, slack >= 0 | partition +14.7 ps in sign-off; top -15.1 ps in sign-off on the old design | 18, 16 |
| hold, both modes | slack >= 0 | partition: func -0.5 ps, shift -17.1 ps, shift output hold -5.7 ps; top: func -5.2 ps, shift -74.7 ps on the old design | 18, 16 |
| lane clock skew, insertion | 80 ps, 350 ps | 162 ps and 291 ps in the partition's tree report; no flat figure | 12 |
| core skew, insertion over both levels | 100 ps, 595 ps | 264.3 ps and 549.5 ps flat on the old tree, measured without the partitions' wires | 16 |
| port skew, core clock | 44.4 ps window | 14.3 ps spread by the estimates after the new tree; 121.6 ps in sign-off on the old tree | 18, 16 |
| partition utilization | 58% | 55.9% after routing | 18 |
| partition outline | 10,850 um2 | 10,644 um2 | 18 |
| top outline | 154,100 um2 | 153,472 um2 (670.30 x 228.96 um) | 18 |
| top utilization | 52% | 46.1% after routing on the old design | 16 |
| scan chains | at most about 900 flops | partition 786; top 11 core chains of about 827 | 18 |
| SLVT share | at most 35% | partition 10.0%; top 7.2% on the old design | 18, 16 |
| Gray-bus spread, launch | 150 ps, 800 ps | partition 9.6 ps, 373.4 ps | 18 |
| static IR drop | 1.0% in the partition, 1.5% at the top | partition passes; top VSS 1.94% on the old design (miss) | 18, 16 |
| lane throughput | 1.0 sample per lane cycle | 1.000 | bench |
| return throughput, latency | 1.0 beat per cycle, 16 cycles | 1.000, 13 cycles | bench |

## Use

The tools are used as installed on the machine: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), and Python 3.11 with
pytest. The `signoff` command is the project's sign-off.

    make test          # what CI runs: model tests, benches, coverage and mutants, the partition through placement, early checks
    make place-top     # both levels through placement
    make route-lane    # the partition through routing, repair and fill (build/fhc_lane/routed.odb)
    make signoff       # both levels to GDS, the sign-off command on each, and the project's own checks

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
| `doc/` | specification, interface and review |
| `runs/` | the table of runs and a record of each run that decided something |
