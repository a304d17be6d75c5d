# Mauve-FHC

Mauve-FHC is the CPRI-to-O-RAN split-7.2 uplink framer of a fronthaul gateway chip, in ASAP7 at a 1.125 GHz core
clock. Eight lane partitions (`fhc_lane`, hardened once and placed eight times) each take a CPRI option-7 link of
eight 20 MHz antenna-carriers, align, decode and synchronize it, and hand four-sample entries to the core clock
through an elastic buffer. The top (`fhc_top`) deskews the lanes in 16 regroup SRAMs, sends symbol-aligned bursts to
the FFT cluster, compresses the returning PRBs to block floating point and packs them into eCPRI messages for the
Ethernet MAC. The specification is `doc/plan.rst` and `doc/interface.rst`; the review findings and the runs that
cover them are in `doc/design_review.rst`.

![fhc_top after placement](runs/fhc_top_place.png)

*The top after placement (runs record 03): the partition row on the south edge, the SRAM band behind it, the top's
registers coloured by unit.*

## Status

The design is **not signed off**. No level has a GDS or a whole `signoff run` yet.

Closed:
- RTL of both levels at full size. Both benches pass on the RTL with coverage and the mutant check
  (`signoff run --only lock,design,bench,coverage,mutants`): lines and branches covered 99.4% and 98.4% in the
  partition and 97.6% and 96.1% at the top; mutants caught 28 of 30 and 17 of 20 in the partition, 27 of 30 and
  19 of 20 at the top.
- The 4 us lane-offset case: `fhc_top_tb +test=skew4us_hyperframe` gives aligned bursts over all 64 AxC across a
  hyperframe boundary; lane throughput 1.000 sample per lane cycle, return throughput 1.000 beat per cycle, return
  latency 13 cycles (limit 16).
- Synthesis, floorplan, power grid, scan swap and stitching, and placement of both levels at full size and
  1.125 GHz, held to the floorplan and scan targets by `flow/scripts/check_floorplan.tcl`; placed setup slack at
  the slow corner +0.74 ps in the partition and -9.3 ps at the top (ideal clocks, within 5% of the period); the
  early sign-off checks of both levels' constraints.
- The partition's clock tree (setup +0.56 ps, hold +15 ps) and global route without overflow.
- The project's own checks that need no routing (record 07): scan shift through all 12 chains of the placed
  partition, every scan flop on a chain; the four-state reset simulation of both levels, no control output
  unknown; the Gray-bus spread of the placed partition, at most 41 ps of spread and 126 ps from launch.

Open (see `signoff/pending` and the runs records):
- The top's clock tree: the stock tree builder gives 280 to 390 ps of spread across the 700 um band, and hold
  repair then runs out of buffers (record 05).
- The partition's detailed route: its first iteration leaves 26,144 markers (record 06); so no GDS or views from
  the routed partition yet. At global route the partition's `lane_up` output misses its 450 ps budget by 56.9 ps. The top's clock tree, route and GDS. The whole sign-off of both levels in both modes;
  gate-level simulation, equivalence, crossings, power and IR drop have not been run. RTL freeze is not declared.
- The lane clock tree misses its skew target: 158 ps against 80 ps (record 04).
- After every lane leaves the sweep and returns, the scheduler can start one symbol later than the join rule
  allows, when the trailing lane writes past the symbol's start during the 1,024-cycle gather; the top bench avoids
  that window (found by the bench, not fixed).
- Expiry of section tables over several slots without return beats is specified but not run by the bench.

## Targets and results

Figures come from the runs named, at the commit that the runs table gives. Timing before the clock tree uses
ideal clocks and parasitics estimated from placement, so it is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 3% uncertainty | 1.125 GHz, slack >= 0 | partition +0.56 ps after its clock tree; top -9.3 ps after placement | 04, 03 |
| lane clock skew, insertion | 80 ps, 350 ps | 158 ps (miss), 284 ps | 04 |
| core skew, insertion over both levels | 100 ps, 595 ps | not measured; partition alone 113 ps | 04 |
| partition utilization | 58% | 58% after clock tree | 04 |
| top utilization | 52% | 44.9% after placement | 03 |
| partition cells | 44,000 (size check 66,000) | 30,589 at synthesis | 01 |
| scan chains | at most about 900 flops | partition 786, top 853 | 02, 03 |
| lane throughput | 1.0 sample per lane cycle | 1.000 | bench |
| return throughput, latency | 1.0 beat per cycle, 16 cycles | 1.000, 13 cycles | bench |

## Use

The tools are used as installed on the machine: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), and Python 3.11 with
pytest. The `signoff` command is the project's sign-off.

    make test          # what CI runs: model tests, benches, coverage and mutants, the partition through placement, early checks
    make place-top     # both levels through placement
    make route-lane    # the partition through routing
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
