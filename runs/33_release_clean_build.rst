Release 1.0: make signoff from a clean clone with an empty build folder
=====================================================================

``make signoff THREADS=12`` ran on a fresh ``git clone`` of commit d045665, whose ``build/`` was a link to an
empty folder, with nothing else started in that clone before it. It built both levels from synthesis to GDS,
then ran ``signoff run`` on the partition and on the top and the project's own checks, and exited 0. Every flow
stage ran on twelve threads, one stage at a time as the Makefile orders them. After it, both levels' release bars
ran on the same build (``signoff run ... --release``, below).

=====================================  ==================  ================================================
part of the run                        wall time           result
=====================================  ==================  ================================================
partition, synthesis to GDS and views  53 min              detailed route 39 min
top, synthesis to placement            10 min              (with the partition's placed views)
top, tree                              7 min
top, global route                      45 min
top, detailed route                    35 min              DRT peak memory 18.5 GB
top, routed stage and GDS              55 min              whole top routed again, no marker
partition's sign-off                   7 min               SIGNOFF PASS, 28 checks
top's sign-off                         36 min              SIGNOFF PASS, 30 checks (drc alone 36 min)
the project's own checks               34 min              11 of 11 pass
whole ``make signoff``                 4 h 44 min          exit 0 (17,058 s, 14:45:52 to 19:30:10 UTC)
=====================================  ==================  ================================================

The same layouts as record 32
-----------------------------

Each database of the run was compared, by SHA-256, with the one of the same name in the build folder that made
record 32, whose stages had run on five to twelve threads over three sessions. Every one is equal, byte for byte:
the partition's ``synth.v``, ``2_floorplan.odb`` to ``8_drt.odb``, ``routed.odb`` and its three timing views and
abstract; the top's ``synth.v``, ``5_place.odb``, ``6_cts.odb``, ``7_grt.odb``, ``8_drt.odb`` and ``routed.odb``.
The GDS files of both levels are equal record for record but for the dates of their library and cell headers
(read with a short record walk outside the repository), and the top's SPEF is equal line for line but for its
``*DATE`` line. The flow gives the same layout for
any thread count that these runs used, and this run's figures are record 32's.

Sign-off
--------

Both plain runs pass their ``record`` check against ``runs/signoff.csv``; their figures are those of record 32 to
the last digit:

==============================  =====================================  =====================================
figure                          ``fhc_lane``                           ``fhc_top``
==============================  =====================================  =====================================
verdict                         SIGNOFF PASS, 28 checks                SIGNOFF PASS, 30 checks
setup, SS                       +10.2 ps                               +14.7 ps
hold, FF (both modes)           +2.1 ps                                +4.6 ps
cells after synthesis           30,500                                 45,805
cell area                       5,751.1 um2                            7,698.9 um2 (top's own cells)
wire length                     263,160 um                             962,000 um
power, TT                       5.05 mW                                116.2 mW
==============================  =====================================  =====================================

The top's run also passed its electrical check (no pin over its Liberty slew limit), clock slew, core port skew,
routing, lvs, drc (313 of 1,564 windows), IR drop, gatesim (24 runs: every bench run on the synthesized and the
final netlist, from three random starts and from all ones), mutants, levels and goals, as in record 32.

The project's own checks
------------------------

``flow/scripts/own_checks.sh``, the last step of ``make signoff``: 11 of 11 pass, with record 32's figures. Flat
over both levels: functional setup +10.2 ps (SS), hold +2.1 ps (FF), shift-mode hold +4.6 ps (FF); core skew
90.0 ps and insertion 511.6 ps; lane skew 35.1 ps and insertion 285.5 to 285.8 ps in each instance. Utilization
51.9% (top) and 56.8% (partition); SLVT 9.3% and 5.4%; scan shift 109 of 109 chains at the top and 13 of 13 in
the partition; four-state reset 10 of 10 and 5 of 5; Gray-bus spread 9 of 9 in the partition and 72 of 72 over
the eight instances (``runs/gray_spread.rst``, rewritten by this run with only its commit changed).

The completion case
-------------------

``fhc_top_tb +test=skew4us_hyperframe`` (lanes offset by 4 us, aligned bursts over all 64 antenna-carriers
across a hyperframe boundary) passed in the top's bench check on the RTL and in its gatesim check on the
synthesized and the final netlist (the bench log and the eight gatesim logs of ``make signoff``'s top run, three random starts and all ones on
each netlist, each end with "test skew4us_hyperframe passed, 158.0 us"; the ``--release`` run's eight logs
say the same).

Release bars
------------

On the build of this run, at commit d045665, beside the project's own checks: ``signoff run
signoff/fhc_lane.toml --release`` printed SIGNOFF PASS with 28 checks and ``signoff run signoff/fhc_top.toml
--release`` SIGNOFF PASS with 30 checks, nothing open (18:56 to 19:54 UTC, on four and six jobs). Their figures are
those above. Release 1.0 is this run's commit with the records and README of the commits after it, which change no
design, constraint, flow or sign-off file.

What the release leaves open
----------------------------

The README's list of open items, section Status, unchanged by this run: the 64 output ports and one partition
input over 320 ps of slew in a probe beyond sign-off, the small margins of record 32, and the open review
findings.
