Routing of the partition
========================

Global routing of the partition ends without overflow (M2 61%, M3 58%, M4 46%, M5 18% of the derated tracks, after
the router dropped the double-spacing rule of some elastic-buffer clock nets), and repair at global-route
parasitics leaves two output paths short::

       0* | ... | -155.683 |    -1879.2 |    -1870.6 |     47 | ent_valid
    final | ... |  -56.906 |     -124.5 |     -105.2 |      2 | lane_up

``lane_up`` is the lane's status ANDed with the core-side copy of the lane reset, as the specification asks, and
the partition gives its core outputs 450 ps outside, a budget of our own that leaves the top about 440 ps.

The first detailed routes stopped on pin access::

    [ERROR DRT-0255] Maze Route cannot find path of net scan_out[10] in worker of routeBox ( 79800 119700 ) ( 83790 123390 ).
    [ERROR DRT-0255] Maze Route cannot find path of net rx_data[12] in worker of routeBox ( 15960 0 ) ( 19950 3990 ).

The pins stood half outside the die (``place_pin`` takes the centre, which was on the edge), between M5 tracks, and
some next to the M5 supply straps that the power grid extends to the die edge as pins. Pins are now inside the die,
on their layer's tracks and clear of the straps, and the top places each partition on the top's track grid, so that
the two levels' pins and wires line up.

With those fixes the first iteration of detailed routing (commit 9cb0907) ends with::

    [INFO DRT-0199]   Number of violations = 26144.
    [INFO DRT-0267] cpu time = 04:17:03, elapsed time = 00:38:38, memory = 13157.42 (MB), peak = 14417.74 (MB)

That is far more than the router clears in a few iterations, at 38 minutes an iteration; the run was stopped in
its second iteration to try the change below, so the partition has no routed database, GDS or views from routing
yet. Not yet examined: which rules
and layers the markers fall on; the likely causes to test are pin access at 58% utilization with 8,800 scan flops,
and the tracks that the dense pin rows take along the north edge.

A second run reserved more of the lower layers in global routing (adjustments of 0.5 on M2, 0.4 on M3 and 0.2
above, against 0.25 on all), to move wires from M2 and M3 (52% and 43% used with the new derating) to M4 and M5
(25%). Global routing then could not clear its overflow: it was still in its extra iterations (22 of 50 of a
second round) after 25 minutes and was stopped. The flow is back at 0.25 on every layer; the next attempt starts
from the markers of the first run's detailed route.
