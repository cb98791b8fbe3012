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
20,sb_bank,route,,,,,1,,pins placed after the grid; SRAMs 0.032 um apart on M4,partition_routing.rst
21,sb_bank,final,134.8,0.0,5.6,,0,3952,SRAM clock buffer; SRAMs 213 ps against flops 271 ps,partition_routing.rst
22,sb_credit,final,86.0,0.0,11.6,,0,3999,,partition_routing.rst
23,sb_top,cts,-53.0,-356.2,-153.1,,,,top flops balanced to the bank's 455 ps insertion delay,partition_routing.rst
24,sb_top,route,,,,,4810,,top wires reached partition pins from M7 through blockages,partition_routing.rst
25,sb_top,route,61.1,0.0,10.2,,125,,abstracts with own shapes; M1 to M6 blocked with a 1 um rim,partition_routing.rst
26,sb_top,route,25.7,0.0,6.7,,113,,later partition netlists; three router calls,partition_routing.rst
27,sb_bank,signoff slack+electrical,163.9,0.0,6.2,,,,electrical failed: SRAM clock slew 156 ps; 14 unbuffered ports,partition_signoff_timing.rst
28,sb_bank,final,168.6,0.0,8.8,,0,,a buffer for each SRAM; ports buffered,partition_signoff_timing.rst
29,sb_bank,signoff slack+electrical,197.0,0.0,3.9,,,,SIGNOFF PARTIAL: slack and electrical pass,partition_signoff_timing.rst
30,sb_credit,final,93.6,0.0,9.8,,0,,ports buffered,partition_signoff_timing.rst
31,sb_credit,signoff slack+electrical,95.3,0.0,9.0,,,,SIGNOFF PARTIAL: slack and electrical pass,partition_signoff_timing.rst
32,sb_top,final,82.0,0.0,12.2,,7,,partition views from the finished layouts; hold buffers 16.6% of the top's own area,top_signoff_timing.rst
33,sb_top,signoff slack+electrical,97.5,0.0,13.1,,,,slack passes on the partitions' views; 20 slew misses at SS,top_signoff_timing.rst
34,sb_top,final,65.7,0.0,4.2,,8,,slew repair on global routes added,top_signoff_timing.rst
35,sb_top,signoff slack+electrical,48.3,0.0,8.9,,,,slack passes; 88 slew misses at SS (worst 239 ps),top_signoff_timing.rst
36,sb_bank,signoff slack+electrical,196.9,0.0,2.2,,,,pass with the slew repair on global routes,top_signoff_timing.rst
37,sb_credit,signoff slack+electrical,94.2,0.0,9.4,,,,pass with the slew repair on global routes,top_signoff_timing.rst
38,sb_bank,place,66.9,0.0,11.4,,,,40 entries; 64.80 x 105.84 um; utilization 55.4%; ports buffered,
39,sb_credit,place,77.7,0.0,10.0,,,,155.52 x 43.20 um; utilization 58.0%,
40,sb_top,place,40.0,0.0,19.7,,,,328.32 x 164.16 um; on the finished partitions' views,
41,sb_bank,signoff full,196.9,0.0,2.2,,,,stopped by hand after 14 minutes with 19 checks passed; hold 2.2 ps on cmt_addr to match_addr,first_full_signoff.rst
42,sb_credit,signoff full,,,,,,,bench; coverage; gatesim; power and ir stopped on the missing SRAM model; stopped by hand,first_full_signoff.rst
43,sb_top,final,49.2,0.0,10.1,,0,,hold repair of missed ends only; repair on extracted routes; abstracts with true edge shapes; 1291 hold buffers (112.1 um2),top_hold_slew_routing.rst
44,sb_bank,final,157.8,0.0,15.0,,0,,hold margin 15 ps; SRAM clocks 49 to 51 ps ahead; 1869 hold buffers (144.7 um2),bank_hold_and_sram_clock.rst
45,sb_bank,signoff full,162.0,0.0,14.2,,0,3549,SIGNOFF FAIL: coverage; gatesim; record. Layout; timing and decks pass; IR 0.65%; 14.98 mW,first_full_signoff.rst
46,sb_credit,signoff full,94.2,0.0,9.4,,0,3916,SIGNOFF FAIL: coverage; gatesim; record. Layout; timing and decks pass; IR 0.16%; 3.22 mW,first_full_signoff.rst
47,sb_top,route,,,,,,,global routing ended with congestion with a soft blockage over the channel under the credit manager,top_hold_slew_routing.rst
48,sb_top,final,15.3,0.0,10.2,,0,,hold cells freed; 574 hold buffers (43.4 um2; 3.3%); on the rebuilt bank,top_hold_slew_routing.rst
49,sb_top,signoff electrical+clocks+slack,68.3,0.0,11.4,,,,on run 43: slack and clocks pass; one clock buffer input at 82.8 ps,top_hold_slew_routing.rst
50,sb_top,signoff full,58.3,0.0,9.4,,,,on run 48; structure (drain interleave ties; now allowed) and IR 41.2% (fed at M6 die edges; M7 pins added) failed; drc; mutants and levels still running at the report,first_full_signoff.rst
51,sb_bank,signoff full,162.0,0.0,14.2,,0,3549,SIGNOFF PASS: 27 passed; figures recorded with --record,partition_signoff_pass.rst
52,sb_credit,signoff full,94.2,0.0,9.4,,0,3916,SIGNOFF PASS: 26 passed; figures recorded with --record; layout from before the last flow changes,partition_signoff_pass.rst
53,sb_top,signoff ir+power,,,,,,,M7 straps as supply pins: static drop 0.22% (1.57 mV) against 41.2% in run 50; 63.8 mW; read with the partitions of runs 51 and 52,top_supply_pins.rst
54,sb_bank,final,169.4,0.0,15.1,,0,4010,bank sized with 27% growth: 70.848 um wide; 53% at the finished layout against 58.8%,top_supply_pins.rst
55,sb_top,final,78.4,0.0,10.2,,0,,soft blockages over the channel and bank gaps: 0 cells other than repeaters in the channel (316 before); on the partitions of runs 54 and 52,top_supply_pins.rst
56,sb_credit,signoff full,93.4,0.0,9.5,,0,3909,SIGNOFF PASS: 27 passed; the credit manager rebuilt from the committed scripts,clean_signoff.rst
57,sb_bank,signoff full,181.1,0.0,13.6,,0,3507,all checks pass but record: core area and wire length moved with the wider bank (7498.6 against 6858.4 um2),clean_signoff.rst
58,sb_top,signoff full,,,,,,,on the partitions of runs 51 and 52; electrical failed on one clock buffer input at 88.1 ps (127 um tree wire); stopped in DRC and routing,clean_signoff.rst
59,sb_top,signoff electrical+slack+clocks,20.9,0.0,10.2,,,,tree wires at most 60 um: electrical passes; worst setup disp_class[4] to the credit manager,clean_signoff.rst
60,all,make signoff from a clean checkout,,,,,,,bank and credit manager SIGNOFF PASS; top failed routing only (2044 end-of-line keepouts at partition pins); project checks pass; 96 minutes,clean_signoff.rst
61,sb_top,signoff routing,,,,,0,,pin wire stubs joined to the pins in the partitions' abstracts: routing passes,clean_signoff.rst
62,sb_bank,make signoff from a clean checkout,181.1,0.0,13.6,,0,3507,SIGNOFF PASS: 27 passed; figures recorded; slew 77.0 ps; IR 0.65%,clean_signoff.rst
63,sb_credit,make signoff from a clean checkout,93.4,0.0,9.5,,0,3909,SIGNOFF PASS: 26 passed; figures recorded; slew 59.7 ps; IR 0.16%,clean_signoff.rst
64,sb_top,make signoff from a clean checkout,64.0,0.0,9.9,,0,1445,SIGNOFF PASS: 29 passed; figures recorded; slew 68.0 ps; IR 0.29%; levels read runs 62 and 63,clean_signoff.rst
65,all,project checks of the same run,22.7,0.0,7.3,,,,scan shift of 48 chains; four-state run; flat timing (setup SS +22.7 ps; hold FF +7.3 ps); every target met; make signoff exit 0 after 75 minutes,clean_signoff.rst
66,all,make handoff on the same build,,,,,,,views of every level written in 28 s: GDS; LEF; Liberty at SS TT FF; netlist; SPEF at SS TT FF; SDC,clean_signoff.rst
67,sb_credit,route,81.1,0.0,8.5,,,3907,"variants of the signed-off floorplan at three threads: placement's own buffering off gave 27,765 cells against 30,848 (B); slack given back for area (C) +25.9 ps; no timing weights (D) +40.3 ps; slew to 80 ps (E) 26,037 cells",cell_growth.rst
68,sb_bank,route,172.6,0.0,12.6,,,3984,"placement's own buffering off: 22,085 cells against 23,463; with slew repaired to 80 ps 20,304",cell_growth.rst
69,sb_top,route,-7.4,-18.4,7.8,,,38304,"placement's own buffering off at the top: 12,263 cells against 11,615 and setup missed at global route; the top keeps it",cell_growth.rst
70,sb_bank,make signoff from a clean checkout,185.1,0.0,11.0,,0,3481,"SIGNOFF PASS: 28 passed; figures recorded; 22,083 placed cells; slew 77.2 ps; IR 0.65%",cell_growth.rst
71,sb_credit,make signoff from a clean checkout,92.6,0.0,9.3,,0,3883,"SIGNOFF PASS: 27 passed; figures recorded; 27,765 placed cells; slew 62.3 ps; IR 0.17%",cell_growth.rst
72,sb_top,make signoff from a clean checkout,55.1,0.0,9.0,,0,1417,"SIGNOFF PASS: 29 passed; figures recorded; 11,549 placed cells; slew 66.9 ps; IR 0.29%; levels read runs 70 and 71",cell_growth.rst
73,all,project checks of the same run,54.5,0.0,9.3,,,,"scan shift of 48 chains; four-state run; flat timing (setup SS +54.5 ps; hold FF +9.3 ps); every target met; make signoff exit 0 after 118 minutes at four jobs",cell_growth.rst
74,sb_credit_eco,ECO sign-off,93.4,0.0,10.2,,0,3917,SIGNOFF FAIL on record alone: no rows for the new configuration; on the base of runs 62 to 64,eco_rounds.rst
75,sb_credit_eco,ECO sign-off with --record,93.4,0.0,10.2,,0,3917,SIGNOFF PASS: 28 passed; figures recorded; slew 59.7 ps; 82 cells added; 52 resized; 36 moved; hold buffers 0.64%; on the base of runs 62 to 64,eco_rounds.rst
76,sb_bank_eco,ECO sign-off with --record,155.2,0.0,13.2,,0,3581,SIGNOFF PASS: 29 passed; figures recorded; slew 56.1 ps; 973 cells added; 108 resized; 55 moved; hold buffers 4.66%; on the base of runs 62 to 64,eco_rounds.rst
77,sb_bank,release run on the build of run 70,185.1,0.0,11.0,,0,3481,"SIGNOFF PASS: 29 passed; record compared (16 figures); nothing open",release_bars.rst
78,sb_credit,release run on the build of run 71,92.6,0.0,9.3,,0,3883,"SIGNOFF PASS: 28 passed; record compared; mutants by its own bench alone 28 of 30 and 16 of 20 (survivor 3 since answered)",release_bars.rst
79,sb_top,release run on the build of run 72,55.1,0.0,9.0,,0,1417,"SIGNOFF PASS: 31 passed; record compared (17 figures); five planted faults caught",release_bars.rst
80,sb_bank_eco,ECO sign-off on the build of run 70,183.3,0.0,12.8,,0,3560,"SIGNOFF PASS: 29 passed; figures recorded; slew 62.5 ps; 1,075 cells added; 50 resized; 22 moved (0.09%); hold buffers 2.09% to 4.27%",eco_rounds.rst
81,sb_credit_eco,ECO sign-off on the build of run 71,67.9,0.0,10.2,,0,3889,"SIGNOFF PASS: 28 passed; figures recorded; slew 62.3 ps; 62 cells added; 55 resized; 36 moved (0.13%); hold buffers 0.45% to 0.58%",eco_rounds.rst
82,sb_top_eco,ECO sign-off on the build of run 72,32.2,0.0,10.2,,0,1428,"SIGNOFF PASS: 30 passed; figures recorded; slew 63.9 ps; 198 cells added; 61 resized; 0 moved; hold buffers 3.93% to 4.65%; levels read runs 80 and 81",eco_rounds.rst
83,all_eco,ECO project checks on the ECO levels of runs 80 to 82,31.0,0.0,10.2,,,,"scan shift of 48 chains on the ECO netlists; flat timing with the ECO constraints (setup SS +31.0 ps; hold FF +10.2 ps); every target met (hold buffers 4.27/0.58/4.65%); figures before and after",eco_rounds.rst
84,all,make handoff on the same build,,,,,,,"views of both revisions of every level: GDS; LEF; Liberty at SS TT FF; routed netlist; SPEF at SS TT FF; SDC",eco_rounds.rst
85,sb_bank_eco,release run on the build of run 80,183.3,0.0,12.8,,0,3560,"SIGNOFF PASS: 30 passed; record compared; nothing open",release_bars.rst
86,sb_credit_eco,release run on the build of run 81,67.9,0.0,10.2,,0,3889,"SIGNOFF PASS: 29 passed; record compared; mutants by its own bench alone 29 of 30",release_bars.rst
87,all,make signoff from a clean checkout cut off,,,,,,,"clone of f9097c8: SIGNOFF PASS on all six configurations and the base's project checks passed; cut off in the ECO's project checks by a shutdown of the machine, which lost its build and logs; a top release run beside four other runs failed its routing check on a time-out",release_1_0.rst
88,sb_bank,make signoff from a clean checkout,185.1,0.0,11.0,,0,3481,"SIGNOFF PASS: 28 passed; figures recorded and unchanged; slew 77.2 ps; IR 0.65%",release_1_0.rst
89,sb_credit,make signoff from a clean checkout,92.6,0.0,9.3,,0,3883,"SIGNOFF PASS: 27 passed; figures recorded and unchanged; slew 62.3 ps; IR 0.17%",release_1_0.rst
90,sb_top,make signoff from a clean checkout,55.1,0.0,9.0,,0,1417,"SIGNOFF PASS: 30 passed; figures recorded and unchanged; slew 66.9 ps; IR 0.29%; levels read runs 88 and 89; five planted faults caught; picture the committed one byte for byte",release_1_0.rst
91,all,project checks of the same run,54.5,0.0,9.3,,,,"scan shift of 48 chains; four-state run; flat timing (setup SS +54.5 ps; hold FF +9.3 ps); every target met",release_1_0.rst
92,sb_bank_eco,ECO sign-off of the same run,183.3,0.0,12.8,,0,3560,"SIGNOFF PASS: 29 passed; figures recorded and unchanged; slew 62.5 ps; 1,075 cells added; 50 resized; 22 moved (0.09%); hold buffers 2.09% to 4.27%",release_1_0.rst
93,sb_credit_eco,ECO sign-off of the same run,67.9,0.0,10.2,,0,3889,"SIGNOFF PASS: 28 passed; figures recorded and unchanged; slew 62.3 ps; 62 cells added; 55 resized; 36 moved (0.13%); hold buffers 0.45% to 0.58%",release_1_0.rst
94,sb_top_eco,ECO sign-off of the same run,32.2,0.0,10.2,,0,1428,"SIGNOFF PASS: 30 passed; figures recorded and unchanged; slew 63.9 ps; 198 cells added; 61 resized; 0 moved; hold buffers 3.93% to 4.65%; levels read runs 92 and 93",release_1_0.rst
95,all_eco,ECO project checks of the same run,31.0,0.0,10.2,,,,"scan shift of 48 chains on the ECO netlists; flat timing with the ECO constraints (setup SS +31.0 ps; hold FF +10.2 ps); every target met (hold buffers 4.27/0.58/4.65%); make signoff exit 0 after 173 minutes",release_1_0.rst
96,sb_bank,release run on the build of run 88,185.1,0.0,11.0,,0,3481,"SIGNOFF PASS: 29 passed; record compared (16 figures); nothing open; 43 minutes at four threads",release_1_0.rst
97,sb_credit,release run on the build of run 89,92.6,0.0,9.3,,0,3883,"SIGNOFF PASS: 28 passed; record compared (16 figures); mutants by its own bench 29 of 30 and 16 of 20",release_1_0.rst
98,sb_top,release run on the build of run 90,55.1,0.0,9.0,,0,1417,"SIGNOFF PASS: 31 passed; record compared (17 figures); five planted faults caught; levels read runs 88 and 89",release_1_0.rst
99,sb_bank_eco,release run on the build of run 92,183.3,0.0,12.8,,0,3560,"SIGNOFF PASS: 30 passed; record compared (17 figures); frozen check passed",release_1_0.rst
100,sb_credit_eco,release run on the build of run 93,67.9,0.0,10.2,,0,3889,"SIGNOFF PASS: 29 passed; record compared (17 figures); mutants by its own bench 29 of 30 and 16 of 20",release_1_0.rst
101,sb_top_eco,release run on the build of run 94,32.2,0.0,10.2,,0,1428,"SIGNOFF PASS: 31 passed; record compared (18 figures); frozen check passed; levels read runs 92 and 93",release_1_0.rst
102,all,make handoff on the same build,,,,,,,"60 views of both revisions of every level: GDS; LEF; Liberty at SS TT FF; routed netlist; SPEF at SS TT FF; SDC",release_1_0.rst
103,all,ECO of every level again after the retry was removed,,,,,,,"same GDS, DEF, netlist and views as release 1.0, byte for byte, in 75 s",eco_rounds.rst
104,sb_top_counter,counter ECO on the ECO top (flow's extraction),-374.5,,8.8,,0,,"new nets without parasitics before routing; hold cells taken as slew buffers after each full adder; 238 slew misses",counter_eco.rst
105,sb_top_counter,counter ECO on the ECO top (flow's extraction),-227.4,,8.8,,0,,"hold cells barred from slew and setup repair; new nets still without parasitics; 175 slew misses",counter_eco.rst
106,sb_top_counter,counter ECO on the ECO top (flow's extraction),-2.2,,8.8,,0,,"new nets on placement estimates; 66 slew misses on old nets that gained loads; write decode in front of the carry chain",counter_eco.rst
107,sb_top_counter,counter ECO on the ECO top (flow's extraction),11.6,0.0,8.8,,0,,"decode off the carry chain in the RTL; touched nets on placement estimates; 7 slew misses by the flow's extraction; 216 cells added, 1 moved",counter_eco.rst
108,sb_top_counter,sign-off of run 107,32.2,0.0,10.2,,0,1447,"SIGNOFF FAIL on record alone (no row yet for the configuration); every other check passed",counter_eco.rst
109,all,hand-off SDC written and read alone (base and ECO),,,,,,,"12 sessions within 1.6 ps of sign-off; the SDC as handed off before fails",handoff_constraints.rst
110,all,ECO and counter rebuilt from commit 40ed6d5 in a separate checkout,,,,,,,"same GDS, DEF and netlist of every ECO level and of the counter top, byte for byte; cones and synthesis the same",counter_eco.rst
111,sb_top_counter,sign-off of run 107 with --record,32.2,0.0,10.2,,0,1447,"SIGNOFF PASS: 30 passed; 16 figures recorded; frozen check passed with 12 new clock sinks; worst slew 63.9 ps",counter_eco.rst
112,all,make handoff of the three revisions,,,,,,,"views of base and ECO the same as run 102 byte for byte; 14 SDC written; check passed on base and ECO, and on the counter top once its sign-off report was written again",handoff_constraints.rst
113,sb_top_counter,project checks of the counter revision,31.0,0.0,10.2,,,,"scan shift 48 chains (chain 46: 194 flops); four-state run; flat timing +31.0/+10.2 ps, bank 0 parity_error to its input register +522.8 ps; hold buffers 4.59%; every measured target",counter_eco.rst
114,sb_top_counter,release run on the layout of run 107,32.2,0.0,10.2,,0,1447,"SIGNOFF PASS: 31 passed; record compared (18 figures); frozen check passed; counter runs pass on RTL and both netlists; coverage 100%/99.6%, mutants 30/30 and 19/20",release_bars.rst
115,all,top views on their revision's partition views; make handoff of the three revisions again,,,,,,,"partition views the same byte for byte; the ECO and counter tops' Liberty changed (clock minimum tree path at SS 342.7 to 326.4 ps); all 14 hand-off SDC checks passed in one run",handoff_constraints.rst
116,sb_bank,make signoff of three revisions from a clean checkout,185.1,0.0,11.0,,0,3481,SIGNOFF PASS: 28 passed; figures recorded and unchanged; GDS md5 as release 1.0,release_1_1.rst
117,sb_credit,make signoff of three revisions from a clean checkout,92.6,0.0,9.3,,0,3883,SIGNOFF PASS: 27 passed; figures recorded and unchanged; GDS md5 as release 1.0,release_1_1.rst
118,sb_top,make signoff of three revisions from a clean checkout,55.1,0.0,9.0,,0,1417,SIGNOFF PASS: 30 passed; figures recorded and unchanged; levels read runs 116 and 117; five planted faults caught; picture the committed one byte for byte,release_1_1.rst
119,all,project checks of the same run,54.5,0.0,9.3,,,,scan shift of 48 chains; four-state run; flat timing (setup SS +54.5 ps; hold FF +9.3 ps); every target met,release_1_1.rst
120,sb_bank_eco,ECO sign-off of the same run,183.3,0.0,12.8,,0,3560,"SIGNOFF PASS: 29 passed; figures recorded and unchanged; 1,075 cells added; 50 resized; 22 moved; GDS md5 as release 1.0",release_1_1.rst
121,sb_credit_eco,ECO sign-off of the same run,67.9,0.0,10.2,,0,3889,SIGNOFF PASS: 28 passed; figures recorded and unchanged; 62 cells added; 55 resized; 36 moved; GDS md5 as release 1.0,release_1_1.rst
122,sb_top_eco,ECO sign-off of the same run,32.2,0.0,10.2,,0,1428,SIGNOFF PASS: 30 passed; figures recorded and unchanged; 198 cells added; 61 resized; 0 moved; levels read runs 120 and 121; GDS md5 as release 1.0,release_1_1.rst
123,all_eco,ECO project checks of the same run,31.0,0.0,10.2,,,,scan shift of 48 chains on the ECO netlists; flat timing with the ECO constraints (setup SS +31.0 ps; hold FF +10.2 ps); every target met (hold buffers 4.27/0.58/4.65%),release_1_1.rst
124,sb_top_counter,counter sign-off of the same run,32.2,0.0,10.2,,0,1447,SIGNOFF PASS: 30 passed; figures recorded and unchanged; synthesis and cones as run 111 byte for byte; 216 added; 6 resized; 27 removed; 1 moved; GDS md5 as run 111,release_1_1.rst
125,sb_top_counter,counter project checks of the same run,31.0,0.0,10.2,,,,scan shift 48 chains (chain 46: 194 flops); four-state run; flat timing +31.0/+10.2 ps; bank 0 parity_error to its input register +522.8 ps; hold buffers 4.59%; make signoff exit 0 after 193 minutes,release_1_1.rst
126,all,make handoff of the three revisions on the same build,,,,,,,77 views of the three revisions the same as run 115 byte for byte (SPEF date lines aside); 14 SDC checks passed within 1.6 ps of sign-off,release_1_1.rst
127,sb_top_counter,release run on the build of run 124,32.2,0.0,10.2,,0,1447,SIGNOFF PASS: 31 passed; record compared (18 figures); frozen check passed; counter runs pass on RTL and both netlists; coverage 100%/99.6%; mutants 30/30 and 19/20; 60 minutes at seven threads,release_1_1.rst
128,sb_top_eco,release run on the build of run 122,32.2,0.0,10.2,,0,1428,SIGNOFF PASS: 31 passed; record compared (18 figures); frozen check passed; levels read runs 120 and 121; 64 minutes at six threads,release_1_1.rst
129,sb_bank,release run on the build of run 116,185.1,0.0,11.0,,0,3481,SIGNOFF PASS: 29 passed; record compared (16 figures); mutants 30/30 and 20/20; 21 minutes at four threads,release_1_1.rst
130,sb_credit,release run on the build of run 117,92.6,0.0,9.3,,0,3883,SIGNOFF PASS: 28 passed; record compared (16 figures); mutants 29/30 and 16/20; 27 minutes at four threads,release_1_1.rst
131,sb_top,release run on the build of run 118,55.1,0.0,9.0,,0,1417,SIGNOFF PASS: 31 passed; record compared (17 figures); five planted faults caught; levels read runs 116 and 117; 60 minutes at seven threads,release_1_1.rst
132,sb_bank_eco,release run on the build of run 120,183.3,0.0,12.8,,0,3560,SIGNOFF PASS: 30 passed; record compared (17 figures); frozen check passed; 25 minutes at four threads,release_1_1.rst
133,sb_credit_eco,release run on the build of run 121,67.9,0.0,10.2,,0,3889,SIGNOFF PASS: 29 passed; record compared (17 figures); frozen check passed; 29 minutes at four threads,release_1_1.rst
134,sb_top_counter,counter bench (lock; design; bench),,,,,,,bench 16 of 16 runs pass on the counter's new tests; 12.0 s of simulation against 40 s,counter_tests.rst
135,sb_top_counter,counter mutants (seeds 1 to 5),,,,,,,27 distinct mutants drawn in the counter; every one caught; eight survivors in the crossing and glue logic,counter_tests.rst
136,sb_top_counter,counter mutants after a better test,,,,,,,four survivors left; all outside the counter; each with its reason,counter_tests.rst
137,sb_top_counter,planted counter fault,,,,,,,fault caught by +test=counter_writes and +test=counter_random,counter_tests.rst
138,sb_top_counter,bench at 1.110 ns,,,,,,,all 12 runs pass with +period_ns=1.110,counter_tests.rst
139,sb_top_counter,coverage and mutants on the final files,,,,,,,lines 100%; branches 99.6%; mutants 30/30 and 19/20; 9 minutes at four threads,counter_tests.rst
140,sb_bank_900 sb_credit_900,first layout,,,,,,,flow final +90.9 and +22.1 ps; placed -59.6 and -143.8 ps; outline and pins copied from the base,grade_900.rst
141,sb_top_900,first placement,-152.4,,,,,,on the partitions' placed views,grade_900.rst
142,sb_bank_900 sb_credit_900,sign-off,,,,,,,FAIL: bank SRAM clock buffers 77.6 ps slew; scan_en case analysis without reason; bank utilization 57.76%,grade_900.rst
143,sb_bank_900 sb_credit_900,relaid: SLVT SRAM clock buffers; slew margin 10%,,,,,,,flow final +77.1 and +42.5 ps; placed -68.0 and -147.6 ps; utilization 55.72% and 60.33%; SLVT 0.81% and 0.80%,grade_900.rst
144,sb_top_900,on the finished partitions' views,4.8,,,,,,sign-off FAIL: three clock trunk pins at 80 ps; scan_in[47] and scan_out[47] below their share of the ring period,grade_900.rst
145,sb_top_900,40 um clock-tree wires; scan port budgets,14.1,,,,,,sign-off FAIL: clkbuf_0_clk/A at 69.2 ps (87 um from the clk pin),grade_900.rst
146,sb_top_900,repeaters on every clock wire over 40 um,-63.3,,,,,,rejected: banks' drain_ready pins,grade_900.rst
147,sb_top_900,one repeater halfway from clk to the root,30.5,,10.1,,,,GDS md5 6524a102,grade_900.rst
148,sb_credit_900 sb_top_900,placed dispatch path,,,,,,,grade -147.6 and +148.8 ps; base -99.5 and +153.2 ps (the base top's read before the target was committed),grade_900.rst
149,sb_bank_900,sign-off --record,75.0,0.0,14.3,,0,3676,SIGNOFF PASS: 29 passed; figures recorded,grade_900.rst
150,sb_credit_900,sign-off --record,44.8,0.0,9.6,,0,4018,SIGNOFF PASS: 28 passed; figures recorded,grade_900.rst
151,sb_top_900,sign-off --record,22.1,0.0,10.8,,0,1746,SIGNOFF PASS: 30 passed; figures recorded; levels read runs 149 and 150,grade_900.rst
152,sb_bank_900,release run on the build of run 149,75.0,0.0,14.3,,0,3676,SIGNOFF PASS: 30 passed; coverage 100/100; mutants 100/100; power 16.74 mW,grade_900.rst
153,sb_credit_900,release run on the build of run 150,44.8,0.0,9.6,,0,4018,SIGNOFF PASS: 29 passed; mutants 96.7% and 80%; power 3.78 mW,grade_900.rst
154,sb_top_900,release run on the build of run 151,,,,,,,verdict lost with the machine's cache before it was read; repeated as run 158,grade_900.rst
155,sb_top_counter,release run with the counter's new tests,32.2,0.0,10.2,,0,1447,SIGNOFF PASS: 32 passed; planted counter fault caught; counter GDS md5 d90f9299,grade_900.rst
156,sb_bank_900,release run on a fresh clone of 7968146,75.0,0.0,14.3,,0,3676,SIGNOFF PASS: 30 passed; record compared (16 figures); coverage and mutants pass; GDS md5 871ad407,grade_900.rst
157,sb_credit_900,release run on a fresh clone of 7968146,44.8,0.0,9.6,,0,4018,SIGNOFF PASS: 29 passed; record compared (16 figures); mutants pass with survivors 21 and 91; GDS md5 caa7de00,grade_900.rst
158,sb_top_900,release run on the same build,22.1,0.0,10.8,,0,1746,SIGNOFF PASS: 31 passed; record compared (17 figures); levels read runs 156 and 157; no fault listed; GDS md5 6524a102 as run 147,grade_900.rst
159,all_900,grade project checks of the same build,42.5,0.0,1.1,,,,scan shift of 48 chains; four-state run; flat timing setup SS +42.5 ps and hold FF +1.1 ps; dispatch pins +81.2 ps; every target met; grade chain 34 minutes,grade_900.rst
160,all_900,make handoff HANDOFF_REVISIONS=grade on the build of runs 156 to 158,,,,,,,"FAIL: views and per-mode SDC written; the three shift SDC pass their read-alone check; the three func SDC give sign-off's slack within 2 ps (setup SS 75.6, 44.7, 20.2 ps against 75.0, 44.8, 22.1) but fail the check's period rule, which holds the 1.25 ns core period",grade_900.rst
161,sb_bank,make -j2 signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record on a fresh clone of d49b8e9,185.1,0.0,11.0,,0,3481,SIGNOFF PASS: 28 passed; --record left runs/signoff.csv unchanged; GDS md5 c24c0426,release_1_2.rst
162,sb_credit,same run,92.6,0.0,9.3,,0,3883,SIGNOFF PASS: 27 passed; GDS md5 8686bc01,release_1_2.rst
163,sb_top,same run,55.1,0.0,9.0,,0,1417,SIGNOFF PASS: 30 passed; levels read runs 161 and 162; five planted faults caught; GDS md5 942d97a2,release_1_2.rst
164,all,base project checks of the same run,54.5,0.0,9.3,,,,scan shift of 48 chains; four-state run; flat setup SS +54.5 ps and hold FF +9.3 ps; every target met,release_1_2.rst
165,sb_bank_eco,same run,183.3,0.0,12.8,,0,3560,SIGNOFF PASS: 29 passed; GDS md5 43399b60,release_1_2.rst
166,sb_credit_eco,same run,67.9,0.0,10.2,,0,3889,SIGNOFF PASS: 28 passed; GDS md5 6a3f4c97,release_1_2.rst
167,sb_top_eco,same run,32.2,0.0,10.2,,0,1428,SIGNOFF PASS: 30 passed; GDS md5 9e48e76b,release_1_2.rst
168,all_eco,ECO project checks of the same run,31.0,0.0,10.2,,,,scan shift; four-state run; flat setup SS +31.0 ps and hold FF +10.2 ps; every target met; figures before and after pass,release_1_2.rst
169,sb_top_counter,same run with the counter's project checks,32.2,0.0,10.2,,0,1447,SIGNOFF PASS: 30 passed; counter project checks pass (flat +31.0 / +10.2 ps); GDS md5 d90f9299; base chain ended at 19:37,release_1_2.rst
170,sb_bank_900,same run beside the base chain at 2 threads,75.0,0.0,14.3,,0,3676,SIGNOFF PASS: 29 passed; GDS md5 871ad407,release_1_2.rst
171,sb_credit_900,same run beside the base chain at 2 threads,44.8,0.0,9.6,,0,4018,SIGNOFF PASS: 28 passed; GDS md5 caa7de00,release_1_2.rst
172,sb_top_900,same run beside the base chain at 4 threads,22.1,0.0,10.8,,0,1746,SIGNOFF PASS: 30 passed; levels read runs 170 and 171; GDS md5 6524a102,release_1_2.rst
173,all_900,grade project checks of the same run,42.5,0.0,1.1,,,,scan shift of 48 chains; four-state run; flat setup SS +42.5 ps and hold FF +1.1 ps; dispatch pins +81.2 ps; every target met,release_1_2.rst
174,all,make revision-figures of the same run,,,,,,,table of the grade against the counter revision and the base; whole run 104 minutes,release_1_2.rst
175,all,make handoff on the build of runs 161 to 174,,,,,,,PASS: views of four revisions; all 20 hand-off SDC read alone within 2% of their revision's period; grade top func setup +20.2 ps against +22.1 ps,release_1_2.rst
176,all,make check-cases on the same build,,,,,,,every check failed on its bad input as it must (9 cases) including the base bank's func SDC at the grade's period,release_1_2.rst
177,sb_credit_900,signoff run from a clone of 56c596e on the build of runs 161 to 174,44.8,0.0,9.6,,0,4018,SIGNOFF PASS: 29 passed; record compared (16 figures); drain bench in coverage and mutants,release_1_2.rst
178,sb_credit_900,"--only design,bench,coverage,mutants with the first drain bench",,,,,,,mutants pass; 21 caught by the drain bench; survivors 91 92 100 107,grade_900.rst
179,sb_credit_900,"--only design,bench,coverage,mutants with the drain bench as committed",,,,,,,mutants pass; 30 of 30 and 17 of 20 with every bench; 21 and 92 caught by the drain bench; survivors 91 100 107,grade_900.rst
180,all,.ci/run on a fresh clone of 56c596e with an empty home,,,,,,,42 passed and 0 failed in 6 min 50 s,release_1_2.rst
181,sb_bank,make -j2 signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record on a fresh clone of 5bad9c0,185.1,0.0,11.0,,0,3481,SIGNOFF PASS: 28 passed; --record left runs/signoff.csv unchanged; GDS md5 c24c0426,release_1_2.rst
182,sb_credit,same run,92.6,0.0,9.3,,0,3883,SIGNOFF PASS: 27 passed; GDS md5 8686bc01,release_1_2.rst
183,sb_top,same run,55.1,0.0,9.0,,0,1417,SIGNOFF PASS: 30 passed; five planted faults caught; GDS md5 942d97a2,release_1_2.rst
184,all,base project checks of the same run,54.5,0.0,9.3,,,,as run 164,release_1_2.rst
185,sb_bank_eco,same run,183.3,0.0,12.8,,0,3560,SIGNOFF PASS: 29 passed; GDS md5 43399b60,release_1_2.rst
186,sb_credit_eco,same run,67.9,0.0,10.2,,0,3889,SIGNOFF PASS: 28 passed; GDS md5 6a3f4c97,release_1_2.rst
187,sb_top_eco,same run,32.2,0.0,10.2,,0,1428,SIGNOFF PASS: 30 passed; GDS md5 9e48e76b,release_1_2.rst
188,all_eco,ECO project checks of the same run,31.0,0.0,10.2,,,,as run 168,release_1_2.rst
189,sb_top_counter,same run with the counter's project checks,32.2,0.0,10.2,,0,1447,SIGNOFF PASS: 30 passed; counter project checks pass; GDS md5 d90f9299,release_1_2.rst
190,sb_bank_900,same run beside the base chain at 2 threads,75.0,0.0,14.3,,0,3676,SIGNOFF PASS: 29 passed; GDS md5 871ad407,release_1_2.rst
191,sb_credit_900,same run beside the base chain at 2 threads,44.8,0.0,9.6,,0,4018,SIGNOFF PASS: 28 passed; drain bench catches mutants 21 and 92; survivors 91 100 107; GDS md5 caa7de00,release_1_2.rst
192,sb_top_900,same run beside the base chain at 4 threads,22.1,0.0,10.8,,0,1746,SIGNOFF PASS: 30 passed; GDS md5 6524a102,release_1_2.rst
193,all_900,grade project checks of the same run,42.5,0.0,1.1,,,,as run 173; dispatch pins +81.2 ps,release_1_2.rst
194,all,make revision-figures of the same run,,,,,,,table byte for byte that of run 174; whole run 102 minutes,release_1_2.rst
195,all,.ci/run on a fresh clone of 917cc3a with an empty home,,,,,,,42 passed and 0 failed in 7 min 2 s,release_1_2.rst
196,sb_bank,timing-only sign-off of the bank laid out with the check derate (6b3ace0),182.5,0.0,14.4,,,3496,PASS 8 checks; shift setup 5535.4 ps from scan_en to a clock gate's SE,scan_en_sram_checks.rst
197,sb_credit,timing-only sign-off with scan_en free in shift (6b3ace0),92.6,0.0,9.3,,,3883,PASS 8 checks; GDS md5 8686bc01 unchanged,scan_en_sram_checks.rst
198,sb_top,timing-only sign-off with two -through false paths on scan_en,,,,,,,FAIL constrained (41 and 1281 crossing paths without a bound) and exceptions (2 match no path),scan_en_sram_checks.rst
199,sb_top,timing-only sign-off with a one shift period bound on scan_en to ring_clk,64.3,0.0,8.3,,,,PASS 8 checks; 6 exceptions,scan_en_sram_checks.rst
200,all,make -j2 signoff on a fresh clone of 6b3ace0,,,,,,,base levels and grade partitions PASS; grade top FAIL setup -13.5 ps at disp_valid[3]; bank ECO round stopped with 15 slew misses; stopped by hand,scan_en_sram_checks.rst
201,sb_bank,hand-off SDC check of the new bank with two bad-input cases,183.2,0.0,14.4,,,,func and shift PASS; scan_en held and SRAM check derate removed fail as they must,scan_en_sram_checks.rst
202,sb_top_900,timing-only sign-off with hold buffers swapped to faster flavours,3.7,0.0,3.3,,,,PASS 8 checks; 13 swaps,scan_en_sram_checks.rst
203,sb_top,timing-only sign-off with the clock root repeater,60.4,0.0,9.1,,,,PASS 8 checks; worst slew 64.0 ps on a data net,scan_en_sram_checks.rst
204,all_eco,ECO rounds on timing-only sign-off parasitics,,,,,,,bank with a second slew and hold repair; all three rounds converge,scan_en_sram_checks.rst
205,sb_top_counter,timing-only sign-off of the counter ECO,,,,,,,FAIL electrical: 5 pins over 65 ps (65.41 ps),scan_en_sram_checks.rst
206,sb_top_counter,timing-only sign-off with 20% slew margin on the new data nets,30.5,0.0,10.1,,,,PASS 8 checks,scan_en_sram_checks.rst
207,all,make -j2 signoff on a fresh clone of 43ae9f5 with 5b6e480 pulled,,,,,,,six base and grade configurations PASS; sb_bank_eco FAIL electrical (73.6 ps); base chain stopped,scan_en_sram_checks.rst
208,sb_bank_eco,ECO rounds with data-net slew margins of 20 25 and 30%,,,,,,,none converges (6 to 66 slew misses left),scan_en_sram_checks.rst
209,sb_bank_eco,timing-only sign-off with the round's driver swaps,,,,,,,PASS slack and electrical; one flop RVT to LVT,scan_en_sram_checks.rst
210,all_eco,ECO sign-off of the same build with ddd3343 pulled,,,,,,,sb_bank_eco and sb_credit_eco PASS; sb_top_eco FAIL lvs drc (base partitions streamed) and routing (corner spacing at u_bank1),scan_en_sram_checks.rst
211,sb_bank,make -j2 signoff on a fresh clone of 516dc9f,182.5,0.0,14.4,,0,3496,SIGNOFF PASS: 28 passed; GDS md5 88c1ee1d,scan_en_sram_checks.rst
212,sb_credit,same run,92.6,0.0,9.3,,0,3883,SIGNOFF PASS: 27 passed; GDS md5 8686bc01,scan_en_sram_checks.rst
213,sb_top,same run,60.4,0.0,9.1,,0,1415,SIGNOFF PASS: 30 passed; GDS md5 9af4acb8,scan_en_sram_checks.rst
214,all,base project checks of the same run,49.7,0.0,2.0,,,,flat hold +2.0 ps at u_bank2 ack_q; all checks PASS,scan_en_sram_checks.rst
215,sb_bank_eco,same run,184.8,0.0,14.7,,0,3580,SIGNOFF PASS: 29 passed; one driver swap; GDS md5 2655723d,scan_en_sram_checks.rst
216,sb_credit_eco,same run,67.9,0.0,10.2,,0,3889,SIGNOFF PASS: 28 passed; GDS md5 6a3f4c97,scan_en_sram_checks.rst
217,sb_top_eco,same run,36.4,0.0,10.2,,1,,SIGNOFF FAIL: routing (M4 corner spacing at u_bank1); GDS md5 5fb73423,scan_en_sram_checks.rst
218,all_eco,ECO project checks of the same run,30.8,0.0,4.5,,,,flat PASS,scan_en_sram_checks.rst
219,sb_top_counter,same run,30.5,0.0,10.1,,1,,SIGNOFF FAIL: routing (the ECO top's violation); flat +30.5/+10.2; GDS md5 f53a890c,scan_en_sram_checks.rst
220,sb_bank_900,same run,83.8,0.0,13.1,,0,3691,SIGNOFF PASS: 29 passed; GDS md5 0fd2371d,scan_en_sram_checks.rst
221,sb_credit_900,same run,44.8,0.0,9.6,,0,4018,SIGNOFF PASS: 28 passed; GDS md5 caa7de00,scan_en_sram_checks.rst
222,sb_top_900,same run,3.7,0.0,3.3,,0,1813,SIGNOFF PASS: 30 passed; GDS md5 2fe6a362,scan_en_sram_checks.rst
223,all_900,grade project checks of the same run,15.6,0.0,9.9,,,,flat PASS; dispatch pins +15.6 ps,scan_en_sram_checks.rst
224,all,.ci/run on a fresh clone of 91fd890 with an empty home,,,,,,,42 passed and 0 failed in 6 min 46 s,scan_en_sram_checks.rst
225,all_eco,ECO rounds of b9474e8 on a copy of the build of runs 211 to 223,39.1,0.0,9.8,,0,,top takes the ECO partitions' views: 152 nets near 8417 new shapes rerouted; partitions byte for byte the same; GDS md5 64f78dcc,scan_en_sram_checks.rst
226,sb_top_eco,sign-off of the round of run 225,,,,,0,,routing: nothing fails under the pending row; stopped after the routing verdict,scan_en_sram_checks.rst
227,sb_bank,make -j2 signoff on a fresh clone of 3660bef,182.5,0.0,14.4,,0,3496,SIGNOFF PASS: 28 passed; GDS md5 88c1ee1d,scan_en_sram_checks.rst
228,sb_credit,same run,92.6,0.0,9.3,,0,3883,SIGNOFF PASS: 27 passed; GDS md5 8686bc01,scan_en_sram_checks.rst
229,sb_top,same run,60.4,0.0,9.1,,0,1415,SIGNOFF PASS: 30 passed; GDS md5 9af4acb8,scan_en_sram_checks.rst
230,all,base project checks of the same run,49.7,0.0,2.0,,,,flat hold +2.0 ps at u_bank2 ack_q; all checks PASS,scan_en_sram_checks.rst
231,sb_bank_eco,same run,184.8,0.0,14.7,,0,3580,SIGNOFF PASS: 29 passed; GDS md5 2655723d,scan_en_sram_checks.rst
232,sb_credit_eco,same run,67.9,0.0,10.2,,0,3889,SIGNOFF PASS: 28 passed; GDS md5 6a3f4c97,scan_en_sram_checks.rst
233,sb_top_eco,same run,35.9,0.0,9.9,,0,1419,SIGNOFF PASS: 30 passed; GDS md5 64f78dcc,scan_en_sram_checks.rst
234,all_eco,ECO project checks of the same run,30.7,0.0,4.2,,,,flat PASS; all checks PASS,scan_en_sram_checks.rst
235,sb_top_counter,same run,32.7,0.0,10.2,,0,1441,SIGNOFF PASS: 30 passed; flat +30.7/+10.2; GDS md5 6cf36e5e,scan_en_sram_checks.rst
236,sb_bank_900,same run,83.8,0.0,13.1,,0,3691,SIGNOFF PASS: 29 passed; GDS md5 0fd2371d,scan_en_sram_checks.rst
237,sb_credit_900,same run,44.8,0.0,9.6,,0,4018,SIGNOFF PASS: 28 passed; GDS md5 caa7de00,scan_en_sram_checks.rst
238,sb_top_900,same run,3.7,0.0,3.3,,0,1813,SIGNOFF PASS: 30 passed; GDS md5 2fe6a362,scan_en_sram_checks.rst
239,all_900,grade project checks and revision figures of the same run,15.6,0.0,9.9,,,,flat PASS; dispatch pins +15.6 ps,scan_en_sram_checks.rst
240,all,make handoff HANDOFF_JOBS=6 CHECK_JOBS=6 on the build of runs 227 to 239,,,,,,,20 SDC sessions PASS; scan_en and SRAM lines at every level,scan_en_sram_checks.rst
241,all,make check-cases on the same build,,,,,,,11 cases fail as they must,scan_en_sram_checks.rst
242,all,.ci/run on a fresh clone of 7b827b0 with an empty home,,,,,,,42 passed and 0 failed in 9 min 8 s,scan_en_sram_checks.rst
243,all,.ci/run on a fresh clone of 355ba7f with an empty home,,,,,,,42 passed and 0 failed in 7 min 19 s; Interface wording only,
