Both levels signed off: the top's routed stage with registers buffered, not sized, for slew
===========================================================================================

The routed stage of the top ran on record 27's detailed route (the databases before it unchanged) with the flow
of commit f0321e4, on twelve threads, in about 55 minutes. The top's sign-off first ran on it at f0321e4 and was
stopped once its electrical check had reported that nothing failed under the pending slew row (every check but
drc, levels and goals had passed by then); the row was removed (commit fd98f4e, an empty pending list) and both
levels were judged again at fd98f4e with ``--record``: **SIGNOFF PASS** for ``fhc_lane`` (27 checks) and for
``fhc_top`` (29 checks). The project's own checks ran beside them on the same layouts: 11 of 11 pass.

Change in this run
------------------

A register whose net is over 90% of the slew limit is no longer sized up: it gets a buffer beside it that drives
its loads, as a driver with no larger size did before. Record 31 showed that a resized register's clock net and
input nets are routed anew by the incremental global route, which took a ring-clock leaf net from 84 to 139.6 um
and the D net of ``u_scheduler.start_later`` from 43 to 125 um.

Routed stage
------------

=========================================  ===================================================
top, routed stage                          this run (record 31)
=========================================  ===================================================
slew                                       105, 53 and 51 drivers over 90% of the limit in
                                           three rounds; 172 sized up, 37 buffers beside
                                           drivers, then 42 repeaters (197 sized up, 4
                                           buffers, 42 repeaters)
hold buffers after routing                 69 in three rounds, none refused (69)
routing                                    354 nets touched, the whole top routed again: 37,859
                                           markers after the first iteration, none after the
                                           seventh, 33 minutes (416 nets, 40 minutes)
clock nets                                 1,096: 23,931 um before the repair and 23,949 um
                                           after the route, none grown by over 10% and 5 um
                                           (the ring-clock leaf rerouted at 139.6 um)
stage's own last report, shift mode        hold +4.6 ps at FF (-0.2 ps)
=========================================  ===================================================

Sign-off
--------

``signoff run signoff/fhc_top.toml --record`` and ``signoff run signoff/fhc_lane.toml --record`` at fd98f4e (the
partition's layout is record 25's; figures in ``runs/signoff.csv``):

==============================  =====================================  =====================================
check                           record 28                              this run
==============================  =====================================  =====================================
setup, SS                       +14.0 ps                               +14.7 ps (``u_mac_staging.input_data
                                                                       [67]`` to ``queue_data[67]/D``)
hold, FF (both modes)           +3.9 ps (func), +6.4 ps (shift)        +4.6 ps in both (``u_packer.sequence
                                                                       _number[61]`` to ``u_regroup_write5.
                                                                       stage_axc[2]/SI``)
slew, SS                        3 pins, worst 412 ps                   none over; worst 319.3 ps at
                                                                       ``eco_slew_4517374/A`` (limit 320)
clock slew, TT                  34.4 ps                                34.9 ps (limit 60)
core port skew, SS              -                                      11.3 ps (window 44.4 ps), 0 of 581
                                                                       port registers outside
routing, lvs                    clean                                  clean (0 of 57,515 nets open)
drc (313 of 1,564 windows)      clean                                  clean
IR drop, VDD / VSS              1.44% / 1.47%                          1.44% / 1.47% (limit 1.5%)
levels, goals                   pass                                   pass (outline 154,015 um2)
verdict                         SIGNOFF FAIL                           SIGNOFF PASS, 29 checks
==============================  =====================================  =====================================

The partition: SIGNOFF PASS with 27 checks at f0321e4 and again at fd98f4e, setup +10.2 ps at SS and hold
+2.1 ps at FF, as in record 25.

Worst paths of the top's sign-off (from its slack check, as printed):

::

    setup/func/SS   0.014678 ns  u_mac_staging.input_data[67]$_DFF_P_/QN to u_mac_staging.queue_data[67]$_DFFE_PP_/D
    hold/func/FF    0.004602 ns  u_packer.sequence_number[61]$_SDFFE_PN0P_/QN to u_regroup_write5.stage_axc[2]$_DFFE_PP_/SI
    hold/shift/FF   0.004602 ns  (the same path)
    hold/func/TT    0.014345 ns  u_boundary2/entry_data[42]$_DFF_P_/QN to u_boundary2/entry_data[69]$_DFF_P_/SI
    output_setup/func/SS  0.019331 ns  u_fft_send.ffts_frame[7]$_SDFFE_PN0P_/QN to ffts_frame[7]

The project's checks
--------------------

``flow/scripts/own_checks.sh`` on these layouts: 11 of 11 pass. Flat over both levels: functional setup +10.2 ps
(SS) and hold +2.1 ps (FF); shift-mode hold +4.6 ps (FF); core skew 90.0 ps and insertion 511.6 ps (limits 100 and
595 ps); lane skew 35.1 ps and insertion 285.5 to 285.8 ps in each instance (limits 80 and 350 ps). Top
utilization 51.9% (limit 52%), partition 56.8% (58%); SLVT 9.3% at the top; scan shift 109 of 109 chains;
four-state reset; Gray-bus spread 72 of 72 (``runs/gray_spread.rst``, figures unchanged).

Margins
-------

Small: the worst slew pin at 319.3 ps of 320 ps (the input of a repeater whose upstream half is driven by a
BUFx12), VSS drop 1.47% of 1.5%, top utilization 51.9% of 52%, core skew 90.0 of 100 ps flat, hold +4.6 ps at
the top and +2.1 ps flat.

Release bars and hand-off views
-------------------------------

At commit 0a2c75b (the flow of fd98f4e; records and README only changed) on the same layouts:
``signoff run signoff/fhc_lane.toml --release`` printed SIGNOFF PASS with 28 checks and ``signoff run
signoff/fhc_top.toml --release`` SIGNOFF PASS with 30 checks (each also passing its ``record`` check against
``runs/signoff.csv``), and ``make views`` wrote the 22 hand-off files of both levels with their manifest in
``build/views``. CI (``.ci/run`` on a clean clone with an empty HOME) passed at 0a2c75b. The release's other bar,
a ``make signoff`` from a clean clone with an empty build folder, was not run: both levels from synthesis take
longer than this session had left.

A probe beyond sign-off's slew check
------------------------------------

Sign-off holds a pin to its Liberty limit; the top's output ports and the partition's input pins have none (the
constraints set no ``set_max_transition``, and the partition's Liberty view gives its pins no limit). An OpenSTA
report on the routed top's database and parasitics with ``set_max_transition 320`` on the whole design (slow corner)
read 65 pins over 320 ps: 32 ``mac_data`` and 31 ``ffts_data`` output ports and ``ffts_valid`` (worst
``mac_data[37]`` at 482.3 ps into the 4 fF load of the port constraints), and one partition input,
``u_lane7/scan_in[5]`` at 351.2 ps. The output budgets count these transitions (output setup met by 19.3 ps at SS),
but the neighbours receive slow edges. This is listed as open in the README. Read afterwards on the same database (OpenROAD, the ports' nets): all 64
ports lie on the south edge under the end instances of the partition row (x 2 to 9 um and 650 to 668 um), and their
port buffers (56 BUFx2, 8 BUFx16f) stand behind the row, 137 to 149 um north of their pins, so that each drives the
whole wire across the partition; ``mac_data[37]``: BUFx2 ``output872`` at (6.6, 138.8) um, 244.2 ps at its output
and 482.3 ps at the port. The partition input ``u_lane7/scan_in[5]`` (pin at (654.9, 136.2) um) is
driven by the BUFx6f ``place12432`` at (403.7, 214.8) um, about 330 um away along the axes, with no buffer between.
