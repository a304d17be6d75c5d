# Mauve-FHC

Mauve-FHC is the CPRI-to-O-RAN split-7.2 uplink framer of a fronthaul gateway chip, in ASAP7 at a 1.125 GHz core
clock. Eight lane partitions (`fhc_lane`, hardened once and placed eight times) each take a CPRI option-7 link of
eight 20 MHz antenna-carriers, align, decode and synchronize it, and hand four-sample entries to the core clock
through an elastic buffer. The top (`fhc_top`) deskews the lanes in 16 regroup SRAMs, sends symbol-aligned bursts to
the FFT cluster, and compresses the returning PRBs to block floating point and packs them into eCPRI messages for
the Ethernet MAC. The specification is `doc/plan.rst` and `doc/interface.rst`; the review findings and their tests
are in `doc/design_review.rst`.

![fhc_top after placement](runs/fhc_top_place.png)

*The top after placement (runs record 03): the partition row on the south edge, the SRAM band behind it, top
cells coloured by unit.*

## Status

The design is **not signed off**. Both levels are synthesized, floorplanned, given their power grids, scan
swapped and stitched, and placed at full size and 1.125 GHz. The partition's clock tree is built and its routing
has started. No level has a GDS or a whole `signoff run` yet.

Closed:
- RTL of both levels at full size, with both benches passing (`signoff run --only design,bench`), the reference
  model's tests, and the early sign-off check of the partition's constraints and taps.
- Floorplan, power grid, scan and placement of both levels, held to the floorplan and scan targets by
  `flow/scripts/check_floorplan.tcl`.

Open:
- Clock tree of the top, routing, GDS, partition views from the routed partition, and the whole sign-off at both
  levels in both modes (see `signoff/pending`).
- The lane clock tree misses its skew target: 159 ps against 80 ps (runs record 04).
- Coverage, gate-level simulation, equivalence, crossings, power and IR drop have not been run.

## Targets and results

Figures come from the runs named, at commit `dba3f07` unless the run names another. Timing before the clock tree
uses ideal clocks and estimated parasitics, so it is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.125 GHz, setup slack at SS with 5% OCV and 3% uncertainty | partition +0.10 ps after its clock tree | 04 |
| lane clock skew, insertion | 80 ps, 350 ps | 159 ps, 286 ps (miss) | 04 |
| core skew, insertion (both levels) | 100 ps, 595 ps | partition alone 113 ps, 202 ps; flat not measured | 04 |
| partition utilization | 58% | 58% after clock tree | 04 |
| top utilization | 52% | see runs table | 03 |
| cells, partition | 44,000 (size check 66,000) | 30,314 synthesized | 01 |
| scan chains | at most about 900 flops | partition 786, top 819 | 02, 03 |
| lane throughput | 1.0 sample per lane cycle | 1.000 (bench) | bench |
| return throughput, latency | 1.0 beat per cycle, 16 cycles | 1.000, 12 cycles (bench) | bench |

## Use

The tools on the machine are used as installed: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), Python 3.11 with pytest, and the
`signoff` command, which is the project's sign-off.

    make test          # what CI runs: model tests, benches and mutants, the partition through placement, early checks
    make place-top     # both levels through placement
    make route-lane    # the partition through routing

Build results go to `build/`, which may be a link to a folder outside the checkout. Each stage saves a database
and reruns only when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `fhc_pkg.sv` holds the sizes |
| `tb/` | the benches `fhc_lane_tb` and `fhc_top_tb` and their stimulus and checkers |
| `model/` | the Python reference model and its tests |
| `constraints/` | SDC for `func` and `shift` at both levels |
| `flow/` | synthesis configurations and the project's own stages, by level, and shared scripts |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `tests/` | the project's own checks (scan shift, four-state simulation, flat timing, Gray-bus spread, threshold share) |
| `doc/` | specification, interface and review |
| `runs/` | the table of runs and a record of each run that decided something |
