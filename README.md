# Mauve-FHC

Mauve-FHC is the CPRI-to-O-RAN split-7.2 uplink framer of a fronthaul gateway chip, in ASAP7 at a 1.125 GHz core
clock. Eight lane partitions (`fhc_lane`, hardened once and placed eight times) each take a CPRI option-7 link of
eight 20 MHz antenna-carriers, align, decode and synchronize it, and hand four-sample entries to the core clock
through an elastic buffer. The top (`fhc_top`) deskews the lanes in 16 regroup SRAMs, sends symbol-aligned bursts to
the FFT cluster, compresses the returning PRBs to block floating point and packs them into eCPRI messages for the
Ethernet MAC. The specification is `doc/plan.rst` and `doc/interface.rst`; the review findings and the runs that
cover them are in `doc/design_review.rst`.

![fhc_lane after routing](runs/fhc_lane_routed.png)

*The lane partition after routing (runs record 12): 84.9 x 123.9 um, M1 to M5, 34,848 cells.*

## Status

The design is **not signed off**. The partition has a GDS and a whole `signoff run` in both modes; the top is
routed globally and its detailed route is open. RTL freeze is not declared. Figures below name their runs record
(in `runs/`) and commit; the runs table `runs/table.rst` has every run.

Closed:
- RTL of both levels at full size; benches, coverage and mutants pass on both levels (`signoff run --only
  design,bench,coverage,mutants`; partition in its whole run at commit 591325f, top at commit d9f03e6 after the
  bank-select change). The 4 us lane-offset case: `fhc_top_tb +test=skew4us_hyperframe` gives aligned bursts over
  all 64 AxC across a hyperframe boundary; lane throughput 1.000 sample per lane cycle, return throughput 1.000
  beat per cycle, return latency 13 cycles (limit 16).
- The partition from synthesis to GDS at 1.125 GHz (commit d7a52da for its stages, record 12): placement +2.07 ps,
  clock tree +0.23 ps setup and +15 ps hold, global route without overflow, detailed route with no marker after
  eight iterations, fill, GDS, and views per corner in a session each.
- The partition's whole sign-off (`signoff run signoff/fhc_lane.toml --record`, commit 591325f): 24 checks pass,
  among them routing, drc, lvs (traced; the kit has no LVS deck), grid, ir, power (5.02 mW), equiv, rtl, gatesim,
  crossings, clocks, constrained and exceptions. It fails slack, electrical and sdc; each miss is a row of
  `signoff/pending` (below).
- The project's own checks on the routed partition (record 12): scan shift through all 12 chains (8,781 scan
  flops); SLVT share 5.4%; Gray-bus spread at most 21.6 ps and 376 ps from launch at every synchronizer.
- The top through global route at commit 591325f (records 09 to 11): the core tree with a buffer of its own for
  each partition and SRAM at a measured tap point (setup +0.07 ps and hold +15 ps after repair on the placement
  before the bank-select change), the bank select as a chain of one stage per bank pair, global route without
  overflow with M6 keeping 95% of its tracks.

Open (see `signoff/pending` and the runs records):
- The top's detailed route stopped on SRAM pins 2 nm off the M4 tracks (record 13). The floorplan now snaps the
  SRAMs to the tracks; the top's stages have not run again with it. No GDS, sign-off run or own checks of the top
  yet, and so no flat timing, flat clock skew or top utilization measured after routing.
- The partition's misses in its sign-off (record 12): setup -29.2 ps on `ent_ready` after extraction; shift-mode
  hold (-140 ps), output hold (-59 ps) and removal (-41 ps), which the flow does not repair since it times the
  functional mode only; slew on 55 scan-in pins (worst 499 ps against 320 ps); the lane-clock scan ports'
  output delays written against the clock's edge instead of its mean arrival. The fixes are listed in record
  12 and not run yet.
- The partition's utilization after routing, 59.5% against 58%; the lane clock skew, 162 ps against 80 ps
  (gated elastic-buffer rows); core skew over both levels not measured, the top's registers alone spread 112 ps.
- The top's global-route stage: setup -141 ps on the FFT send outputs (21 endpoints); its hold repair takes an
  hour.
- After every lane leaves the sweep and returns, the scheduler can start one symbol later than the join rule
  allows, when the trailing lane writes past the symbol's start during the 1,024-cycle gather; the top bench
  avoids that window (found by the bench, not fixed).
- Expiry of section tables over several slots without return beats is specified but not run by the bench.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 3% uncertainty | 1.125 GHz, slack >= 0 | partition -29.2 ps in sign-off (one input's fan-out); top -141 ps at global route | 12, 11 |
| hold, both modes | slack >= 0 | partition: func met, shift -140 ps in sign-off | 12 |
| lane clock skew, insertion | 80 ps, 350 ps | 162 ps (miss), 291 ps after the partition's tree | 12 |
| core skew, insertion over both levels | 100 ps, 595 ps | not measured flat; top registers 342 to 450 ps after its tree, partition core insertion 152 ps | 09, 12 |
| partition utilization | 58% | 59.5% after routing (miss) | 12 |
| top utilization | 52% | 44.9% after placement (run of record 03) | 03 |
| partition cells | 44,000 | 30,648 at synthesis, 34,848 after routing | 12 |
| scan chains | at most about 900 flops | partition 786, top 853 | 12, 03 |
| SLVT share | at most 35% | partition 5.4% | 12 |
| Gray-bus spread, launch | 150 ps, 800 ps | partition 21.6 ps, 376 ps | 12 |
| static IR drop | 1.0% in the partition | passes in sign-off | 12 |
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
| `tests/` | the project's own checks: scan shift, four-state simulation, flat timing, Gray-bus spread, threshold share |
| `doc/` | specification, interface and review |
| `runs/` | the table of runs and a record of each run that decided something |
