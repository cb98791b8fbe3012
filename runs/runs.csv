run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note,record
1,sb_bank,place,,,,,,,stopped in the placement check (blockage over row-end caps); utilization 57.5%,bank_first_placement.rst
2,sb_bank,place,82.0,0.0,-3.4,,,4173,380 rows; utilization 54%,bank_first_placement.rst
3,sb_credit,place,16.3,0.0,-4.1,,,3609,utilization 62.8% before the growth allowance was raised,bank_first_placement.rst
4,sb_top,place,-110.0,-384.6,-4.3,,,,scan_en timed in one cycle into the partitions,top_first_placement.rst
5,sb_top,place,-73.4,-204.6,-4.4,,,,scan chain tails 300 um from their pins,top_first_placement.rst
6,sb_credit,place,-17.9,-67.7,-4.0,,,,report_bank to the scoreboard counters,top_first_placement.rst
7,sb_bank,place,47.7,0.0,-3.4,,,4173,392 rows; chains in bands,top_first_placement.rst
8,sb_credit,place,30.4,0.0,-4.0,,,3610,report budget 350 ps,top_first_placement.rst
9,sb_top,place,33.3,0.0,-4.4,,,,on placed partition views,top_first_placement.rst
10,sb_bank,early,,,,,,,sdc failed: no port budgets in the configuration,bank_early_signoff.rst
11,sb_bank,early,,,,,,,SIGNOFF PARTIAL,bank_early_signoff.rst
12,sb_bank,place,117.7,0.0,-3.9,,,4353,later RTL; utilization 56%,
13,sb_credit,place,104.8,0.0,-4.0,,,3775,later RTL; utilization 58%,
14,sb_bank,cts,-0.4,-0.4,10.0,,,4745,SRAM clocks 56 ps ahead of the flops; 2455 hold buffers,bank_clock_tree.rst
15,sb_bank,route,,,,,12,,stopped by hand after 15 minutes at 11 to 13 violations (M4 spacing; V5 cut spacing; M6 shorts),bank_clock_tree.rst
16,sb_top,place,-63.0,-63.0,-4.4,,,,u_bank0/scan_out[1] to scan_out[1] across the die,top_scan_outputs.rst
17,sb_bank,place,117.2,0.0,-4.0,,,,chains stand upright and end at the north edge,top_scan_outputs.rst
18,sb_credit,place,57.5,0.0,-4.0,,,,,top_scan_outputs.rst
19,sb_top,place,63.7,0.0,-4.4,,,,,top_scan_outputs.rst
