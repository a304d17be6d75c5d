Global route of the top after the bank-select chain
===================================================

With the read select as a chain (record 10, commit d9f03e6) the trial global route with two congestion iterations
left 10,363 gcells of overflow, 9,828 of them on M6, around bank pairs 5 and 6 (x 450 to 550 um, y 120 to
190 um)::

    M2             1442018        280650           19.46%             2 /  0 / 85
    M4             1368969        222013           16.22%             3 /  0 / 441
    M6             2122806        513727           24.20%             5 /  0 / 9828
    Total         11227369       1662213           14.81%            11 /  4 / 10363

The nets there are the SRAMs' read data and the chain's partial words, and the packed words on their way from the
packer to the MAC staging: the placer put the packer around x = 500 um (its cells span 476 to 644 um), between
the FFT return at the right corner and the MAC port at the left, so its 128-bit output crosses every bank pair to
the left of it. Over a bank pair (two SRAMs of 16.7 x 84 um) only M6 runs horizontally.

The stage routed with the flow's 0.25 adjustment on every layer ran its extra iterations at about one a minute
and had not converged after eleven; it was stopped. With M6 keeping 95% of its tracks (adjustment 0.05, M2 to M5
and M7 still 0.25) the same two-iteration trial left 5,272, and the flow's stage (commit of this record, 5
threads, the partition's views after its tree) ended without overflow::

    M2             1442018        312333           21.66%             0 /  0 /  0
    M3             1772695        401586           22.65%             0 /  0 /  0
    M4             1368969        216161           15.79%             0 /  0 /  0
    M5             1569306        267019           17.02%             0 /  0 /  0
    M6             2562920        493008           19.24%             0 /  0 /  0
    M7             2951575        112260            3.80%             0 /  0 /  0
    Total         11667483       1802367           15.45%             0 /  0 /  0

The detour that the congested layer forces costs timing: repair at global-route parasitics started from
-301 ps (the MAC staging's queue) and ended at -141 ps on the FFT send outputs (21 endpoints).
