The project's own checks before routing
=======================================

Three of the project's own checks were run on what exists before routing (commit given per check). They take the
final netlists by default; here they were given the placed partition or the RTL.

Scan shift through every chain of the placed partition (``tests/scan_shift.py fhc_lane`` on the netlist written
from ``build/fhc_lane/5_place.odb``, commit 9cb0907)::

    chain  clock                    length traced  result
        0  clk_lane                    786    786  pass
      ...
        8  clk_lane                    779    779  pass
        9  clk_core                    768    768  pass
       10  clk_core                    768    768  pass
       11  clk_ring                    178    178  pass
    scan flops 8781, on chains 8781: pass
    13 passed, 0 failed

Four-state simulation of the RTL in Icarus, every reset together and then each alone, 150,231 core cycles at the
top (``tests/xprop.py``, commit 7e7dcc8): no control output is unknown. Partition 5 passed, 0 failed; top::

    mac_valid        -                 150231       0       0  pass
    cpl_ready        -                 150231  150178       0  pass
    ffts_valid       -                 150231       0       0  pass
    ring_tx_valid    -                 150231   44490       0  pass
    ring_tx_data     ring_tx_valid      44490   33079       0  pass
    10 passed, 0 failed

``mac_valid`` and ``ffts_valid`` stay low through this run, so their paths with traffic are not exercised here;
the benches cover them. The top did not build in Icarus at first: the scheduler's assertion used ``$past`` in the
condition around it, which Icarus cannot evaluate. The condition moved into the assertion, and the check builds
with Icarus's option that leaves assertions out.

Gray-bus spread of the placed partition (``tests/gray_spread.tcl``, parasitics estimated from placement, ideal
clocks, so an estimate until routing)::

    bus                                          bits    spread    launch  result
    u_elastic_buffer.g_fifo[0].u_write_sync         4       7.8      90.8  pass
    u_elastic_buffer.g_fifo[5].u_write_sync         4      41.1     125.8  pass
    u_position_crossing.u_count_sync                9      21.0     116.4  pass
    9 passed, 0 failed

Not run yet, because they need routed databases: the spread table of all eight instances at the top, flat timing
with clock skew and insertion over both levels, and the threshold share of the final databases (on the placed
partition it is 4.9% SLVT, against at most 35%).
