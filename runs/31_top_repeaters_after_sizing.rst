The top's routed stage with repeaters after the size steps: slew down to one pin, a register's sizing reroutes its clock
========================================================================================================================

The routed stage of the top ran on record 27's detailed route (the databases before it unchanged) with the flow
of commit 10715c2, on twelve threads, in about 60 minutes. Sign-off was not run on this layout: the stage's own
last report and an OpenSTA slew report on its extracted route (below) already showed the two misses that the
next run (record 32) addresses. The partition's sign-off ran at this commit with ``--record``: SIGNOFF PASS, 27
checks, with record 25's figures (its layout is unchanged).

Change in this run
------------------

The three size steps against 90% of the slew limit run as in record 28. A net still over 90% of the limit after
them, whose farthest load lies over 50 um from its driver, then gets a repeater (BUFx8) halfway between its driver
and that load, driving all its loads; its driver keeps the size that the steps gave it (record 29 put repeaters
in place of the size steps, and left small drivers upstream).

Routed stage
------------

=========================================  ===================================================
top, routed stage                          this run (record 28)
=========================================  ===================================================
slew                                       105, 49 and 47 drivers over 90% of the limit in
                                           three rounds, then 42 repeaters on nets of 79 to
                                           358 um; 197 sized up, 4 buffers (197, 4, no
                                           repeater)
repeaters' nets (stage's extraction)       36 on partition input pins (33 scan inputs of
                                           ``u_lane0``, ``u_lane6`` and ``u_lane7``, 3 ring
                                           inputs of ``u_lane0``), fed along the partition
                                           row's north edge (up to 755 ps on 212 um of M2);
                                           6 on band nets, ``net9229`` (412 ps in record 28's
                                           sign-off) and ``net11608`` (348 ps) among them
hold buffers after routing                 69 in three rounds, none refused (25)
routing                                    416 nets touched, the whole top routed again: 38,427
                                           markers after the first iteration, none after the
                                           eighth, 40 minutes (330 nets, 7 iterations)
stage's own last report                    shift-mode hold -0.2 ps at
                                           ``u_top_node.reg_write_data[31]/SI`` (+6.4 ps)
=========================================  ===================================================

The partitions' scan inputs do not appear in sign-off's slew check, which holds each pin to its Liberty limit,
and the partition's view gives its input pins none; the stage holds every pin to the limit of the design.

Slew on the extracted route
---------------------------

``report_check_types -max_slew -violators`` in OpenSTA on the stage's routed database and parasitics, at SS
against 320 ps: one pin, ``u_scheduler.start_later/D`` at 361.7 ps (record 28's three pins are met). Its net
``_12889_``, from an AND5x1, was 43 um long on the detailed route (mostly M6) and 125 um after the stage
(67 um of M5 across a net 0.8 um high).

Cause
-----

The stage sized 23 registers for slew (for example ``u_scheduler.start_later`` and
``u_top_regs.u_lane_mask.held_data[4]``, SDFHx1 to SDFHx2). A resized cell's nets are cut and routed again by the
incremental global route, which gave them new guides:

==========================================  =============================  =============================
net                                         detailed route (record 27)     this stage
==========================================  =============================  =============================
``clknet_4_9__leaf_clk_ring_regs`` (ring     84.0 um; guides 49 um on M6    139.6 um, on M2 to M5; guides
clock leaf of ``u_top_node``)                                               11 um on M6, 59 um on M2
``_12889_`` (D of ``start_later``)           43 um, mostly M6               125 um, 67 um of M5
==========================================  =============================  =============================

The ring-clock leaf is the net that record 29's route took from 84 to 152 um (clock slew 154.1 ps and hold
-20.5 ps in sign-off). The other clock nets of the top, whose cells the stage did not change, came out within
about 2 um of their detailed-route lengths in both runs.

Next
----

Registers are not sized for slew: a register that drives a net over the limit gets a buffer beside it, so that
no clock net is cut and every clock net keeps its guides (record 32). The stage now measures each clock net's
length before its repairs and names those that grew in its last route.
