Global route of the top: the bank select as a chain
===================================================

A trial global route of the top after its tree (commit d7a52da, partition views from the partition after its tree,
4 threads) was still in its extra iterations after 12 minutes, at about one a minute, and was stopped. A second
trial with two congestion iterations and ``-allow_congestion`` gave the picture::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1442051        302574           20.98%             8 /  0 / 6512
    M3             1772695        381615           21.53%             0 /  4 / 47
    M4             1368969        318761           23.28%            10 /  0 / 15267
    M5             1569306        255644           16.29%             1 /  3 / 73
    M6             2122806        671301           31.62%             9 /  0 / 41543
    M7             2951575        129977            4.40%             1 /  4 / 109
    Total         11227402       2059872           18.35%            29 / 11 / 63551

The overflow is on the horizontal layers (M2, M4, M6), in the middle of the band (x 300 to 400 um, and along
y 110 to 140 um and 170 to 190 um), and the nets there are the regroup SRAMs' read data
(``u_regroup_banks.g_bank[*].u_sram.read_data``) and the buffers on them. The 16-bank select took all 16 words of
128 bits to one unit in the middle of the band, so up to 1,024 wires crossed each bank pair near the middle;
over an SRAM only M6 runs horizontally, since the SRAMs block M1 to M4.

The fix is in the RTL (the last change before freeze, from this report): the select is a chain of one stage per
bank pair (``fhc_bank_select_stage``), each ORing its pair's selected word onto the partial word from the next
pair out, pairs 0 to 3 towards the middle from the left and pairs 7 to 4 from the right, with the output register
between pairs 3 and 4. Each stage keeps its own copy of its pair's select register. The word and its cycle are
unchanged; each crossing of a bank pair now carries one 128-bit partial word.
