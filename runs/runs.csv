run,level,netlist_cells,partition_rows,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,slvt_pct,cells,record
place-1,cmc_bank,27872,500,place,42.7,0.0,,,,4161,46.4,0.2,27255,bank_first_placement.rst
place-2,cmc_bank,28031,500,place,42.4,0.0,,,,4160,46.3,0.2,27398,bank_first_placement.rst
place-3,cmc_bank,27559,500,place,40.9,0.0,,368,,4122,46.2,0.2,26765,partition_row_height.rst
place-4,cmc_bank,27559,600,place,48.8,0.0,,0,,4173,42.2,0.0,27180,partition_row_height.rst
place-5,cmc_bank,27559,560,place,44.1,0.0,,0,,4149,46.3,0.1,27107,partition_row_height.rst
place-1,cmc_tracker,68060,500,place,-180.7,-129666,,,,9769,45.3,4.1,75788,tracker_first_placement.rst
place-2,cmc_tracker,47171,500,place,-651.8,-603805,,,,7692,46.9,5.4,53903,tracker_first_placement.rst
place-3,cmc_tracker,45788,500,place,-73.5,-55453,,,,7429,46.2,4.9,50544,tracker_first_placement.rst
place-4,cmc_tracker,45132,500,place,-4.2,-8.0,,0,,7437,46.4,9.1,49767,tracker_first_placement.rst
place-5,cmc_tracker,44903,560,place,30.2,0.0,,0,,7427,46.6,9.1,49866,tracker_first_placement.rst
place-1,cmc_top,13991,500,place,13.6,0.0,,,,2812,7.7,0.1,16900,top_first_placement.rst
place-2,cmc_top,13961,560,place,46.3,0.0,,575,,2760,7.6,0.0,16292,top_first_placement.rst
place-6,cmc_bank,27738,560,place,41.4,0.0,,0,,4058,46.3,0.0,27130,partition_clock_tree.rst
cts-1,cmc_bank,27738,560,cts,,,,,,,,,,partition_clock_tree.rst
cts-2,cmc_bank,27738,560,cts,30.9,0.0,-49.6,,,4518,51.6,1.2,30921,partition_clock_tree.rst
cts-3,cmc_bank,27738,560,cts,9.5,0.0,3.1,12225,,4628,52.8,1.5,33534,partition_clock_tree.rst
cts-4,cmc_bank,27738,560,cts,2.0,0.0,5.5,,,4514,51.5,1.3,31974,partition_clock_tree.rst
cts-5,cmc_bank,27738,560,cts,40.4,0.0,1.6,235,,4481,51.1,1.2,31523,partition_clock_tree.rst
place-7,cmc_bank,27738,560,place,45.5,0.0,,0,,4115,40.1,0.0,27497,partition_clock_tree.rst
cts-6,cmc_bank,27738,560,cts,40.1,0.0,4.2,0,,4570,44.6,0.8,32301,partition_clock_tree.rst
place-6,cmc_tracker,46102,560,place,-12.6,-89.8,,0,,7741,46.9,9.3,51973,partition_clock_tree.rst
cts-1,cmc_tracker,44903,560,cts,-46.7,-5634.9,-0.4,,,8206,52.0,9.1,58217,partition_clock_tree.rst
cts-2,cmc_tracker,46102,560,cts,-60.0,-11422.0,5.8,,,8391,50.9,13.0,57254,partition_clock_tree.rst
grt-1,cmc_tracker,46102,560,grt,-115.9,,4.5,0,,,51.1,14.0,57587,partition_clock_tree.rst
place-3,cmc_top,13961,560,place,14.1,0.0,,844,,2680,7.6,0.1,16306,top_first_placement.rst
place-4,cmc_top,13961,560,place,43.2,0.0,,1113,,2692,7.2,0.0,16360,top_first_placement.rst
grt-2,cmc_bank,27738,560,grt,-146.2,,-31.2,0,,,44.6,0.8,32301,partition_clock_tree.rst
route-1,cmc_bank,27738,560,route (unfinished; violations after the fourteenth iteration),,,,,86,,,,,partition_clock_tree.rst
route-1,cmc_tracker,46102,560,route (unfinished; violations after the first iteration),,,,,26930,,,,,partition_clock_tree.rst
place-8,cmc_bank,27738,560,place,42.8,0.0,,,,4066,46.5,0.0,27344,first_routed_pass.rst
cts-7,cmc_bank,27738,560,cts,40.1,0.0,3.3,,,4454,50.9,1.2,31293,first_routed_pass.rst
grt-3,cmc_bank,27738,560,grt,-17.4,,-39.7,0,,,50.9,1.2,31293,first_routed_pass.rst
route-2,cmc_bank,27738,560,route (stopped in the eighteenth iteration),,,,,1593,,,,,first_routed_pass.rst
grt-4,cmc_bank,27738,560,grt (failed: 45% of M2 and 35% of M3 held back),,,,173,,,,,,first_routed_pass.rst
grt-5,cmc_bank,27738,560,grt,-17.4,,-39.7,0,,,50.9,1.2,31293,first_routed_pass.rst
grt-2,cmc_tracker,46102,560,grt,-118.4,,-8.4,0,,,50.9,13.0,57254,first_routed_pass.rst
route-2,cmc_tracker,46102,560,route,,,,,0,,,,,first_routed_pass.rst
finish-1,cmc_tracker,46102,560,finish,,,,,,8391,50.9,13.0,57254,first_routed_pass.rst
signoff-1,cmc_tracker,46102,560,signoff (extracted; slow corner setup and worst hold),-77.3,,-9.7,,,8319,50.8,13.0,57254,first_routed_pass.rst
place-5,cmc_top,13961,560,place (west strip),8.9,0.0,,807,,,,,,top_first_placement.rst
place-6,cmc_top,13961,560,place (west strip and fixed ready gates),55.2,0.0,,269,,2742,7.0,0.0,16453,top_first_placement.rst
cts-1,cmc_top,13961,560,cts (trial on the bank's clock-tree view),-24.8,-47.6,-63.9,,,3415,9.3,3.2,24547,first_routed_pass.rst
grt-1,cmc_top,13961,560,grt (trial),-190.6,,-265.2,0,,,9.3,3.2,24531,first_routed_pass.rst
route-1,cmc_top,13961,560,route (trial; stopped after the first iteration),,,,,10001,,,,,first_routed_pass.rst
place-7,cmc_top,14059,560,place,49.9,0.0,,538,,2734,7.4,0.0,16576,first_routed_pass.rst
cts-2,cmc_top,14059,560,cts,-36.0,-140.4,-102.3,,,3435,9.3,2.9,24930,first_routed_pass.rst
grt-2,cmc_top,14059,560,grt,-125.7,,-222.0,0,,,9.3,3.0,24914,first_routed_pass.rst
route-2,cmc_top,14059,560,route (10 iterations),,,,,24,,,,,first_routed_pass.rst
route-3,cmc_bank,27738,560,route (24 iterations),,,,,173,,,,,first_routed_pass.rst
finish-1,cmc_bank,27738,560,finish,,,,,,4454,50.9,1.2,31293,first_routed_pass.rst
finish-1,cmc_top,14059,560,finish,,,,,,3434,9.3,3.0,24914,first_routed_pass.rst
place-9,cmc_bank,27738,560,place (north strip of 26 rows; line_data pins along the north edge),42.3,0.0,,0,,4082,47.6,0.2,27414,second_routed_pass.rst
cts-8,cmc_bank,27738,560,cts (SRAMs on the nearest leaf without a clock gate; HB delay cells for hold),35.4,0.0,-19.4,,,4458,52.0,4.4,30337,second_routed_pass.rst
grt-6,cmc_bank,27738,560,grt (on cts-8),-60.8,,-32.4,0,,,52.0,4.4,30337,second_routed_pass.rst
cts-9,cmc_bank,27738,560,cts (SRAM feed chosen by estimated arrival; superseded),35.3,0.0,-37.9,,,4634,54.0,1.0,32154,second_routed_pass.rst
cts-10,cmc_bank,27738,560,cts (SRAM feed chosen by trial among nearby nets of the free tree),34.1,0.0,-34.0,,,4550,53.0,0.9,31329,second_routed_pass.rst
grt-7,cmc_bank,27738,560,grt,-36.5,,-62.8,0,,,53.0,0.9,31329,second_routed_pass.rst
route-4,cmc_bank,27738,560,route (10 threads; 7 iterations),,,,,0,,,,,second_routed_pass.rst
finish-2,cmc_bank,27738,560,finish,,,,,,4550,53.0,0.9,31329,second_routed_pass.rst
signoff-1,cmc_bank,27738,560,signoff (extracted; slow corner setup and worst hold),-98.5,,-57.1,,,4479,53.0,0.9,31329,second_routed_pass.rst
place-8,cmc_top,14059,560,place (M5 straps 1.5 um in; ready gates fixed after the taps; second-pass bank views),64.6,0.0,,,,2737,7.5,0.0,16660,second_routed_pass.rst
cts-3,cmc_top,14059,560,cts (HB delay cells for hold),-43.8,-135.8,-59.0,,,3165,8.6,1.1,20245,second_routed_pass.rst
grt-3,cmc_top,14059,560,grt,-118.2,,-192.1,0,,,8.6,1.1,20229,second_routed_pass.rst
route-3,cmc_top,14059,560,route (8 threads),,,,,0,,,,,second_routed_pass.rst
finish-2,cmc_top,14059,560,finish,,,,,,3164,8.6,1.1,20229,second_routed_pass.rst
signoff-1,cmc_top,14059,560,signoff (extracted; slow corner setup and worst hold),-140.8,,-86.9,,,3040,8.6,1.1,20229,second_routed_pass.rst
place-9,cmc_top,14059,560,place (west-edge M6 pins on strap rows moved to M4; build folder of its own),64.6,0.0,,,,2737,7.5,0.0,16660,second_routed_pass.rst
cts-4,cmc_top,14059,560,cts,-43.8,-135.8,-59.0,,,3165,8.6,1.1,20245,second_routed_pass.rst
grt-4,cmc_top,14059,560,grt,-118.2,,-192.1,0,,,8.6,1.1,20229,second_routed_pass.rst
route-4,cmc_top,14059,560,route (8 threads),,,,,0,,,,,second_routed_pass.rst
finish-3,cmc_top,14059,560,finish,,,,,,3164,8.6,1.1,20229,second_routed_pass.rst
signoff-2,cmc_top,14059,560,signoff (extracted; slow corner setup and worst hold; power and drop figures invalid: see the record),-144.0,,-86.7,,,3040,8.6,1.1,20229,second_routed_pass.rst
place-10,cmc_bank,29476,580,place (third pass: RTL round; port buffers; 115.7 x 158.8 um),45.6,0.0,,0,,4212,46.9,0.0,29299,third_routed_pass.rst
cts-11,cmc_bank,29476,580,cts,39.3,0.0,5.7,,,4577,50.9,0.6,32279,third_routed_pass.rst
grt-8,cmc_bank,29476,580,grt (repair of slew and setup on global-route parasitics; hold not repaired here),-16.2,,-50.8,0,,,51.0,1.1,32295,third_routed_pass.rst
route-5,cmc_bank,29476,580,route (5 threads),,,,,0,,,,,third_routed_pass.rst
repair-1,cmc_bank,29476,580,repair (extracted; threshold-voltage swaps only; 73 cells),22.0,,-40.2,,,,,,,third_routed_pass.rst
finish-3,cmc_bank,29476,580,finish,,,,,,4580,51.0,1.1,32295,third_routed_pass.rst
place-7,cmc_tracker,35829,580,place (third pass: 16 entries; per-bank request registers; 84.3 x 158.8 um),-18.9,-2118.1,,0,,5919,49.5,8.9,41008,third_routed_pass.rst
cts-3,cmc_tracker,35829,580,cts,7.7,0.0,-1.0,,,6335,53.0,17.0,43748,third_routed_pass.rst
grt-3,cmc_tracker,35829,580,grt (repair of slew and setup; overflow allowed),-21.8,,-11.9,69,,,53.1,19.3,43840,third_routed_pass.rst
route-3,cmc_tracker,35829,580,route (7 threads),,,,,0,,,,,third_routed_pass.rst
repair-1,cmc_tracker,35829,580,repair (extracted; threshold-voltage swaps only; 908 cells),2.6,,-14.9,,,,,,,third_routed_pass.rst
finish-2,cmc_tracker,35829,580,finish,,,,,,6350,53.1,,43840,third_routed_pass.rst
place-10,cmc_top,13185,580,place (third pass; 578.0 x 230.9 um; partitions' views: bank finish-3 and tracker cts-3),55.5,0.0,,,,2623,6.9,0.1,14795,third_routed_pass.rst
cts-5,cmc_top,13185,580,cts (own trunk: 5 partition and 10 register taps balanced within 21 ps at SS),-2.1,-2.1,0.0,,,3123,8.3,1.4,19176,third_routed_pass.rst
grt-5,cmc_top,13185,580,grt (repair of slew and setup),-94.9,,-73.3,0,,,8.4,3.3,19247,third_routed_pass.rst
route-5,cmc_top,13185,580,route (6 threads),,,,,0,,,,,third_routed_pass.rst
repair-1,cmc_top,13185,580,repair (extracted; threshold-voltage swaps only; 5 cells),-2.6,,-63.6,,,,,,,third_routed_pass.rst
finish-4,cmc_top,13185,580,finish,,,,,,3176,8.4,,19247,third_routed_pass.rst
signoff-2,cmc_bank,29476,580,signoff (full; extracted; slow corner setup and worst hold),22.0,,-40.2,,,4507,50.8,1.1,32295,third_routed_pass.rst
signoff-2,cmc_tracker,35829,580,signoff (full; extracted; slow corner setup and worst hold),-2.1,,-8.3,,,6286,53.1,19.3,43840,third_routed_pass.rst
signoff-3,cmc_top,13185,580,signoff (all but mutants; power ir levels in a run of their own; extracted),-101.4,,-54.1,,,3046,8.4,3.3,19247,third_routed_pass.rst
repair-2,cmc_bank,29476,580,repair (extracted; every net routed again; 70 swaps after routing),40.2,,-4.5,,0,4629,52.3,1.2,33494,fourth_routed_pass.rst
finish-4,cmc_bank,29476,580,finish,,,,,,4629,52.3,,33494,fourth_routed_pass.rst
signoff-3,cmc_bank,29476,580,signoff (full; extracted; slow corner setup and worst hold),17.9,,-4.5,,,4629,52.3,1.2,33494,fourth_routed_pass.rst
repair-2,cmc_tracker,35829,580,repair (extracted; every net routed again; 844 swaps after routing),8.0,,-1.7,,0,6434,53.8,22.4,44520,fourth_routed_pass.rst
finish-3,cmc_tracker,35829,580,finish,,,,,,6434,53.8,,44520,fourth_routed_pass.rst
place-11,cmc_top,13185,580,place (third pass views; M7 straps at 5.4 um),47.1,0.0,,,,3266,8.6,0.0,16945,fourth_routed_pass.rst
cts-6,cmc_top,13185,580,cts (trunk with separate gate and register taps),16.9,0.0,5.3,,,3760,9.9,1.3,21273,fourth_routed_pass.rst
grt-6,cmc_top,13185,580,grt (after repair; 150 um wire limit),-41.8,,-60.4,0,,,10.8,,22348,fourth_routed_pass.rst
route-6,cmc_top,13185,580,route,,,,,0,,,,,fourth_routed_pass.rst
repair-2,cmc_top,13185,580,repair (extracted; every net routed again; 21 swaps after routing),-90.9,,-7.2,,0,,,1.3,28284,fourth_routed_pass.rst
finish-5,cmc_top,13185,580,finish,,,,,,4252,11.2,,23814,fourth_routed_pass.rst
eco-1,cmc_bank,29476,580,900 MHz ECO round 1 (swaps; none needed),6.0,0.0,-4.5,,0,,,,0,fourth_routed_pass.rst
eco-2,cmc_bank,29476,580,900 MHz ECO round 2 (stopped: out of memory in detailed routing),,,,,,,,,,fourth_routed_pass.rst
signoff-1,cmc_bank_900,29476,580,signoff (full; 900 MHz; after round 1),0.8,,-4.5,,,4629,52.3,1.2,33494,fourth_routed_pass.rst
signoff-3,cmc_tracker,35829,580,signoff (full; extracted; DRC mutants coverage not ended at landing),pass,,pass,,,6434,53.8,22.4,44520,fourth_routed_pass.rst
signoff-4,cmc_top,13185,580,signoff (full; extracted; DRC and mutants not ended at landing),-90.9,,-7.2,,,4252,11.2,1.3,23814,fourth_routed_pass.rst
place-11,cmc_bank,28972,580,place (fifth pass; the clean run of b35aeaf; committed RTL),43.6,0.0,,0,,4186,46.8,0.0,28818,fifth_routed_pass.rst
cts-12,cmc_bank,28972,580,cts (fifth pass; the clean run of b35aeaf),36.3,0.0,2.2,,,4551,50.9,0.7,31818,fifth_routed_pass.rst
grt-9,cmc_bank,28972,580,grt (fifth pass; the clean run of b35aeaf; after repair),-65.2,,-55.9,0,,,51.0,0.9,31873,fifth_routed_pass.rst
route-6,cmc_bank,28972,580,route (fifth pass),,,,,0,,,,,fifth_routed_pass.rst
place-8,cmc_tracker,35829,580,place (fifth pass; the clean run of b35aeaf),-18.9,-2118.1,,32,,5919,49.5,8.9,41008,fifth_routed_pass.rst
cts-4,cmc_tracker,35829,580,cts (fifth pass; the clean run of b35aeaf),7.7,0.0,-1.0,,,6335,53.0,17.0,43748,fifth_routed_pass.rst
grt-4,cmc_tracker,35829,580,grt (fifth pass; after repair),-21.8,,-11.9,69,,,53.1,19.3,43840,fifth_routed_pass.rst
route-4,cmc_tracker,35829,580,route (fifth pass),,,,,0,,,,,fifth_routed_pass.rst
place-12,cmc_top,13185,580,place (fifth pass; partitions' layout views from cts),48.5,0.0,,0,,3264,8.6,0.0,16942,fifth_routed_pass.rst
cts-7,cmc_top,13185,580,cts (fifth pass; leaf clusters 25 um and 10 sinks),10.2,0.0,0.6,,,3780,10.0,1.4,21230,fifth_routed_pass.rst
grt-7,cmc_top,13185,580,grt (fifth pass; after repair),-44.6,,-52.7,0,,,10.9,2.4,22276,fifth_routed_pass.rst
route-7,cmc_top,13185,580,route (fifth pass),,,,,0,,,,,fifth_routed_pass.rst
repair-3,cmc_bank,28972,580,repair (fifth pass; 20 ps hold margin; stopped: 10691 violations after 7 detailed-route iterations),,,,,10691,,,,,fifth_routed_pass.rst
repair-4,cmc_bank,28972,580,repair (fifth pass; extracted; every net routed again; 226 swaps after routing),39.2,,4.0,,0,,,1.6,35532,fifth_routed_pass.rst
finish-5,cmc_bank,28972,580,finish (fifth pass),,,,,,4680,52.4,,33017,fifth_routed_pass.rst
signoff-4,cmc_bank,28972,580,signoff (fifth pass; timing group only; extracted; slow corner setup and worst hold),20.4,,4.0,,,4680,52.4,1.6,33017,fifth_routed_pass.rst
repair-3,cmc_tracker,35829,580,repair (fifth pass; extracted; every net routed again; 857 swaps after routing),9.3,,-2.2,,0,,,22.2,47145,fifth_routed_pass.rst
finish-4,cmc_tracker,35829,580,finish (fifth pass),,,,,,6459,54.0,,44947,fifth_routed_pass.rst
signoff-4,cmc_tracker,35829,580,signoff (fifth pass; timing group only; extracted; slow corner setup and worst hold),9.0,,4.7,,,6459,54.0,22.2,44947,fifth_routed_pass.rst
repair-5,cmc_bank,28972,580,repair (fifth pass; clock nets far from their sinks mended; extracted; 226 swaps after routing),38.3,,-13.1,,0,,,1.6,35532,clock_tree_repair.rst
signoff-5,cmc_bank,28972,580,signoff (after repair-5; timing group only; extracted; slow corner setup and worst hold; port skew 73.5 ps),21.3,,-13.1,,,,,,,clock_tree_repair.rst
repair-6,cmc_bank,28972,580,repair (fifth pass; mended clock nets routed first in a session of their own; extracted; 214 swaps after routing),38.1,,-0.4,,0,,,1.5,35436,clock_tree_repair.rst
finish-6,cmc_bank,28972,580,finish (after repair-6),,,,,,4671,52.3,,32921,clock_tree_repair.rst
signoff-6,cmc_bank,28972,580,signoff (after repair-6; timing group only; extracted; slow corner setup and worst hold; port skew 67.3 ps),22.8,,7.2,,,4671,52.3,1.5,32921,clock_tree_repair.rst
repair-4,cmc_tracker,35829,580,repair (the script of repair-6 of the bank; no clock net qualified; the same database as repair-3),9.3,,-2.2,,0,,,22.2,47145,clock_tree_repair.rst
eco-1,cmc_tracker,35829,580,900 MHz ECO round 1 (189 swaps),-22.7,-890.4,-6.8,,0,,,,189,clock_tree_repair.rst
signoff-5,cmc_tracker,35829,580,signoff (full; after repair-4; extracted; SIGNOFF PASS),9.0,,4.7,,,6395,,22.2,,clock_tree_repair.rst
signoff-7,cmc_bank,28972,580,signoff (full; after repair-6; extracted; SIGNOFF OPEN: port skew 67.3 ps on the pending list),22.8,,7.2,,,4598,52.3,1.5,32921,clock_tree_repair.rst
repair-3,cmc_top,13185,580,repair (fifth pass; on the partitions' fifth-pass final models before the clock-net repair; failed at its report line after routing to 0 violations: flow/repair.tcl was edited while it ran),,,,,0,,,,,clock_tree_repair.rst
repair-4,cmc_top,13185,580,repair (fifth pass; on the partitions' final models after bank repair-6; extracted; every net routed again; 83 swaps after routing),17.8,,-1.7,,0,,,2.5,29948,clock_tree_repair.rst
finish-6,cmc_top,13185,580,finish (after repair-4),,,,,,4407,11.7,,25478,clock_tree_repair.rst
eco-2,cmc_tracker,35829,580,900 MHz ECO round 2 (14 added and 5 resized; every net routed again; then swaps: 276 touched in all rounds; 0.61%),-22.7,-621.4,4.7,,0,,,,276,clock_tree_repair.rst
signoff-5,cmc_top,13185,580,signoff (full; after finish-6; DRC mutants levels goals not ended at landing; hold 3 endpoints; slew 1 pin; clock slew 11 pins),pass,,-1.7,,,4407,11.7,2.5,25478,clock_tree_repair.rst
signoff-1,cmc_tracker_900,35829,580,signoff (full; 900 MHz; after rounds 1 and 2; every ended group but slack passes; rtl mutants goals not ended at landing),-22.7,,pass,,,,,,,clock_tree_repair.rst
eco-1,cmc_bank,28972,580,900 MHz ECO round 1 on repair-6 (66 swaps),9.2,0.0,-2.7,,0,,,,66,clock_tree_repair.rst
experiment-1,cmc_bank,28972,580,port registers' clock pins moved on repair-6's database (outside the flow; every net routed again; no repair after),32.2,,-38.6,,0,,,,,clock_tree_repair.rst
eco-2,cmc_bank,28972,580,900 MHz ECO round 2 on round 1 (9 cells added; every net routed again; 75 touched in all rounds; 0.23%),1.7,0.0,7.3,,0,,,,75,clock_tree_repair.rst
place-12,cmc_bank,28972,580,place (clean make signoff of c8d254f; same figures as place-11),43.6,0.0,,0,,4186,46.8,0.0,28818,clean_run.rst
cts-13,cmc_bank,28972,580,cts (clean make signoff of c8d254f; same figures as cts-12),36.3,0.0,2.2,,,4551,50.9,0.7,31818,clean_run.rst
grt-10,cmc_bank,28972,580,grt (clean make signoff of c8d254f; after repair; same figures as grt-9),-65.2,,-55.9,0,,,51.0,0.9,31873,clean_run.rst
route-7,cmc_bank,28972,580,route (clean make signoff of c8d254f),,,,,0,,,,,clean_run.rst
repair-7,cmc_bank,28972,580,repair (clean make signoff of c8d254f; same figures as repair-6; 214 swaps after routing),38.1,,-0.4,,0,,,1.5,35436,clean_run.rst
finish-7,cmc_bank,28972,580,finish (clean make signoff of c8d254f),,,,,,4671,52.3,,32921,clean_run.rst
signoff-8,cmc_bank,28972,580,signoff (full; clean make signoff of c8d254f; SIGNOFF OPEN: port skew 67.3 ps on the pending list),22.8,,7.2,,,4598,52.3,1.5,32921,clean_run.rst
experiment-2,cmc_bank,28972,580,repair (attempt 4: port registers' clock pins moved before the repair; second session on the clean run's first-session database; build folder of its own; 19 pins moved; 195 swaps after routing),38.1,,1.9,,0,,,1.4,35426,clean_run.rst
signoff-9,cmc_bank,28972,580,signoff (timing group on experiment-2 after its finish; port skew 42.8 ps SS),21.5,,4.6,,,,,,,clean_run.rst
place-9,cmc_tracker,35829,580,place (clean make signoff of c8d254f; same figures as place-8),-18.9,-2118.1,,32,,5919,49.5,8.9,41008,clean_run.rst
cts-5,cmc_tracker,35829,580,cts (clean make signoff of c8d254f; same figures as cts-4),7.7,0.0,-1.0,,,6335,53.0,17.0,43748,clean_run.rst
grt-5,cmc_tracker,35829,580,grt (clean make signoff of c8d254f; after repair),-21.8,,-11.9,69,,,53.1,19.3,43840,clean_run.rst
route-5,cmc_tracker,35829,580,route (clean make signoff of c8d254f),,,,,0,,,,,clean_run.rst
repair-5,cmc_tracker,35829,580,repair (clean make signoff of c8d254f; same figures as repair-3; 857 swaps after routing),9.3,,-2.2,,0,,,22.2,47145,clean_run.rst
finish-5,cmc_tracker,35829,580,finish (clean make signoff of c8d254f),,,,,,6459,54.0,,44947,clean_run.rst
place-13,cmc_top,13185,580,place (clean make signoff of c8d254f; same figures as place-12),48.5,0.0,,0,,3264,8.6,0.0,16942,clean_run.rst
cts-8,cmc_top,13185,580,cts (clean make signoff of c8d254f; same figures as cts-7),10.2,0.0,0.6,,,3780,10.0,1.4,21230,clean_run.rst
grt-8,cmc_top,13185,580,grt (clean make signoff of c8d254f; after repair),-44.6,,-52.7,0,,,10.9,2.4,22276,clean_run.rst
route-8,cmc_top,13185,580,route (clean make signoff of c8d254f),,,,,0,,,,,clean_run.rst
signoff-6,cmc_tracker,35829,580,signoff (full; clean make signoff of c8d254f; SIGNOFF PASS),9.0,,4.7,,,6395,,22.2,,clean_run.rst
signoff-10,cmc_bank,28972,580,signoff (full; experiment-2 after its finish; build folder of its own; SIGNOFF PASS; port skew 42.8 ps SS),21.5,,4.6,,,4597,52.3,1.4,32911,clean_run.rst
repair-5,cmc_top,13185,580,repair (clean make signoff of c8d254f; same figures as repair-4; 83 swaps after routing),17.8,,-1.7,,0,,,2.5,29948,clean_run.rst
finish-7,cmc_top,13185,580,finish (clean make signoff of c8d254f),,,,,,4407,11.7,,25478,clean_run.rst
signoff-6,cmc_top,13185,580,signoff (full; clean make signoff of c8d254f; SIGNOFF FAIL on record (stale runs/signoff.csv figures); open slack clocks electrical levels; hold 3 endpoints; slew 1 pin; clock slew 11 pins as signoff-5),pass,,-1.7,,,4407,11.7,2.5,25478,clean_run.rst
eco-3,cmc_bank,28972,580,900 MHz ECO round 1 on repair-7 (66 swaps; the same as eco-1 on repair-6),9.2,0.0,-2.7,,0,,,,66,clean_run.rst
eco-4,cmc_bank,28972,580,900 MHz ECO round 2 on round 1 (9 cells added; every net routed again; 75 touched in all rounds; 0.23%),1.7,0.0,7.3,,0,,,,75,clean_run.rst
signoff-2,cmc_bank_900,28972,580,signoff (full; on eco-4 after its finish; SIGNOFF FAIL; slack and electrical pass; stale pending rows and record fail; port skew 70.8 ps SS against 55.55),,,,,,,,,,clean_run.rst
repair-8,cmc_bank,28972,580,repair (make on route-7; two sessions; 2 clock nets mended and routed; 19 port register clock pins moved; 195 swaps after routing; same figures as experiment-2),38.1,,1.9,,0,,,1.5,,sixth_routed_pass.rst
finish-8,cmc_bank,28972,580,finish (on repair-8),,,,,,4670,52.1,1.5,32911,sixth_routed_pass.rst
signoff-11,cmc_bank,28972,580,signoff (full; --record; SIGNOFF PASS; port skew 42.8 ps SS; runs/signoff.csv unchanged),21.5,,4.6,,,,,1.5,32911,sixth_routed_pass.rst
repair-6,cmc_tracker,35829,580,repair (make on route-5; the same database as repair-5; finish not run again),9.3,,-2.2,,0,,,,,sixth_routed_pass.rst
signoff-7,cmc_tracker,35829,580,signoff (full; --record; SIGNOFF PASS; runs/signoff.csv unchanged),9.0,,4.7,,,,,,44947,sixth_routed_pass.rst
cts-9,cmc_top,13185,580,cts (leaves wider than 50 um split: 45 leaves; 47 buffers),2.9,0.0,1.0,,,,10.1,0.7,21636,sixth_routed_pass.rst
grt-9,cmc_top,13185,580,grt (after repair),-56.4,,-32.1,0,,,11.0,1.5,22684,sixth_routed_pass.rst
route-9,cmc_top,13185,580,route (3068 s),,,,,0,,,,,sixth_routed_pass.rst
repair-6,cmc_top,13185,580,repair (hold margin 20 ps; repeaters 100 um; 4045 cells added; -206.8 ps after routing; 275 swaps),-118.8,,-3.8,,0,,,,,sixth_routed_pass.rst
repair-7,cmc_top,13185,580,repair (hold margin 10 ps; repeaters 120 um; 1650 buffers over 80 um to BUFx16f; -80.0 / -16.1 ps after routing; 68 swaps; 5 slew pins),-39.6,,-16.1,,0,,,1.9,29511,sixth_routed_pass.rst
eco-5,cmc_bank,28972,580,900 MHz ECO round 1 on repair-8 (60 swaps),6.2,0.0,-3.3,,0,,,,60,sixth_routed_pass.rst
eco-6,cmc_bank,28972,580,900 MHz ECO round 2 on round 1 (6 hold cells; every net routed again; 66 touched in all rounds; 0.20%),0.9,0.0,5.6,,0,,,,66,sixth_routed_pass.rst
signoff-3,cmc_bank_900,28972,580,signoff (full; --record; SIGNOFF FAIL on two stale pending rows; setup -3.2 ps SS on 1 endpoint; port skew 41.4 ps),-3.2,,pass,,,,,,,sixth_routed_pass.rst
eco-3,cmc_tracker,35829,580,900 MHz ECO round 1 on repair-6 (189 swaps; as eco-1),-22.7,-890.4,-6.8,,0,,,,189,sixth_routed_pass.rst
eco-4,cmc_tracker,35829,580,900 MHz ECO round 2 with own sizing and load splitting (+2.8 ps on the unchanged wires; 14 added and 56 resized; -24.3 ps after routing; then swaps; 322 touched; 0.72%),-22.3,-588.9,4.7,,0,,,,322,sixth_routed_pass.rst
finish-8,cmc_top,13185,580,finish (on repair-6; replaced by finish-9),,,,,,,,,,sixth_routed_pass.rst
finish-9,cmc_top,13185,580,finish (on repair-7),,,,,,,,,29511,sixth_routed_pass.rst
signoff-2,cmc_tracker_900,35829,580,signoff (full; --record; SIGNOFF OPEN on slack; setup -22.3 ps SS on 95 endpoints; 322 cells touched 0.72%),-22.3,-619.8,7.8,,,,,,,sixth_routed_pass.rst
signoff-7,cmc_top,13185,580,signoff (full; --record; SIGNOFF OPEN on slack and electrical; clock slew 26.6 ps TT (was 107.9); port skew 37.1 ps; levels pass),-39.6,,-16.1,,,,,1.9,25041,sixth_routed_pass.rst
touchup-1,cmc_top,13185,580,touch-up on repair-7 with a double width and spacing rule on 18 slow nets (stopped by hand after 5 router iterations: 702 rectangle-only violations on M5; ASAP7 width tables),,,,,914,,,,,seventh_pass.rst
touchup-2,cmc_top,13185,580,touch-up on repair-7: 5 drivers to BUFx16f; 4 cells sized; 336 hold cells; 592 changed nets routed (+0.2 ps estimated; slew 6 pins up to 0.367 ns),7.5,,1.1,,0,,,,,seventh_pass.rst
guide-1,cmc_top,13185,580,experiment on repair-7: the guides of 5 channel crossings moved to M6 and M7 and the nets routed again (0 violations; slew 0.142 to 0.320 ns at SS),,,,,0,,,,,seventh_pass.rst
touchup-3,cmc_top,13185,580,touch-up on repair-7 as touchup-2 with the long guides of the 18 slow nets moved to M6 and M7 (605 nets routed; 1 partition input at 0.326 ns),7.6,,1.1,,0,,,,,seventh_pass.rst
finish-10,cmc_top,13185,580,finish (on touchup-3),,,,,,4807,12.7,,25377,seventh_pass.rst
eco-1,cmc_top,13185,580,900 MHz ECO round 1 on touchup-3 (10 swaps; 15 changed nets routed; round 2 not run),-28.5,-101.1,0.9,,0,,,,10,seventh_pass.rst
eco-5,cmc_tracker,35829,580,900 MHz ECO round 1 on repair-6 with the changed nets routed (189 swaps; 461 nets; set aside),-25.1,-1182.2,-2.6,,0,,,,189,seventh_pass.rst
eco-6,cmc_tracker,35829,580,900 MHz ECO round 2 with the changed nets routed (+2.1 ps estimated; -41.9 ps routed; -29.8 ps after 208 swaps; 540 touched; set aside),-29.8,-1692.1,4.5,,0,,,,540,seventh_pass.rst
signoff-8,cmc_top,13185,580,signoff (full; --record; SIGNOFF PASS; setup +4.0 ps SS; hold +1.1 ps FF and +8.8 ps TT; clock slew 26.5 ps TT; port skew 39.2 ps; IR 1.17%; 167.7 mW),4.0,,1.1,,0,4677,,2.2,25377,seventh_pass.rst
signoff-1,cmc_top_900,13185,580,signoff (full; --record; SIGNOFF OPEN on slack and levels; setup -40.7 ps SS on 14 endpoints; hold +0.9 ps FF; 10 cells touched 0.04%),-40.7,-187.6,0.9,,0,4677,,,25377,seventh_pass.rst
signoff-4,cmc_bank_900,28972,580,signoff (full; --record; unchanged database; SIGNOFF OPEN on slack alone; setup -3.2 ps SS on 1 endpoint; figures as signoff-3),-3.2,-3.2,5.6,,0,,,,,seventh_pass.rst
eco-7,cmc_bank,28972,580,900 MHz ECO round 1 on repair-8 (60 swaps; nothing routed),5.7,0.0,1.9,,0,,,,60,eighth_pass.rst
eco-8,cmc_bank,28972,580,900 MHz ECO round 2 on eco-7 (3 hold cells; 144 nets routed: 6 changed and 138 around a DRT-1231 pin; 63 touched; 0.19%),6.4,0.0,3.3,,0,,,,63,eighth_pass.rst
signoff-5,cmc_bank_900,28972,580,signoff (full; --record; SIGNOFF PASS; setup +5.9 ps SS; hold +7.0 ps FF; 0.19% touched),5.9,,7.0,,0,,,,,eighth_pass.rst
eco-7,cmc_tracker,35829,580,900 MHz ECO round 1 on repair-6 with the top's context (383 swaps; nothing routed; first attempt),-24.8,-1128.6,-2.2,,0,,,,383,eighth_pass.rst
eco-8,cmc_tracker,35829,580,900 MHz ECO round 2 on eco-7 (repair_timing sizing on dropped parasitics: +1.1 ps with the context before routing; 469 changed nets routed; 620 touched; set aside),-27.2,-1266.6,5.2,,0,,,,620,eighth_pass.rst
eco-9,cmc_tracker,35829,580,900 MHz ECO round 1 on repair-6 (380 swaps with the hold guard and the top's context; nothing routed),-24.8,-1128.3,-2.2,,0,,,,380,eighth_pass.rst
eco-10,cmc_tracker,35829,580,900 MHz ECO round 2 on eco-9 (138 cells sized by the loop; 2 load splits; 1 repeater; 16 hold cells; 1739 changed nets routed: -10.0 ps; 40 swaps after routing; 803 touched; 1.79%),-4.7,-33.6,2.6,,0,,,,803,eighth_pass.rst
signoff-3,cmc_tracker_900,35829,580,signoff (full; --record; SIGNOFF FAIL: the pending row's name ran into its text; setup -4.7 ps SS on 24 endpoints; hold +7.0 ps FF),-4.7,-47.1,7.0,,0,,,,,eighth_pass.rst
eco-2,cmc_top,13185,580,900 MHz ECO round 1 on touchup-3 with the partitions' views of eco-8 and eco-10 (10 swaps; nothing routed),-14.9,-14.9,1.1,,0,,,,10,eighth_pass.rst
eco-3,cmc_top,13185,580,900 MHz ECO round 2 on eco-2 (3 sized; 17 long-wire buffers and 109 hold cells by repair; 274 changed nets routed: -135.5 ps on a scan path; set aside),-107.4,-113.7,-1.3,,0,,,,157,eighth_pass.rst
signoff-4,cmc_tracker_900,35829,580,signoff (full; --record; SIGNOFF OPEN on slack alone; setup -4.7 ps SS on 24 of 14070 endpoints; hold +7.0 ps FF; 1.79% touched),-4.7,-47.1,7.0,,0,,,,,eighth_pass.rst
signoff-2,cmc_top_900,13185,580,signoff (full; --record; SIGNOFF FAIL: power and ir found no report of the tracker's run going beside it; open on slack and levels; setup -14.9 ps SS on 2 endpoints; hold +1.1 ps FF; 0.04% touched),-14.9,-17.6,1.1,,0,,,,25382,eighth_pass.rst
signoff-3,cmc_top_900,13185,580,signoff (--only power and ir on the database of signoff-2; both pass; 171.2 mW; static drop 1.19%),,,,,,,,,,eighth_pass.rst
eco-9,cmc_bank,28972,580,900 MHz ECO round 1 on repair-8 again with the ninth pass's scripts (60 swaps; nothing routed; eco-7's figures),5.7,0.0,1.9,,0,,,,60,ninth_pass.rst
eco-10,cmc_bank,28972,580,900 MHz ECO round 2 on eco-9 again with the ninth pass's scripts (3 hold cells; 144 nets routed; eco-8's figures; 63 touched; 0.19%),6.4,0.0,3.3,,0,,,,63,ninth_pass.rst
eco-11,cmc_tracker,35829,580,900 MHz ECO round 3 on eco-10 (20 cells sized and 70 swapped with the context then the own timing: +0.6 ps before routing; 561 changed nets routed: -0.1 ps; 61 swaps after routing; 950 touched; 2.11%),1.0,0.0,2.6,,0,,,,950,ninth_pass.rst
eco-4,cmc_top,13185,580,900 MHz ECO round 2 on eco-2 (judgement run; script edited under the run and ended in STA-0341 after writing; 3 sized; 1 slew buffer; 10 changed nets routed),13.1,0.0,0.9,,0,,,,14,ninth_pass.rst
eco-5,cmc_top,13185,580,900 MHz ECO round 1 on touchup-3 with the partitions' views of eco-10 (bank) and eco-11 (tracker) (10 swaps; nothing routed),-4.1,-4.1,1.1,,0,,,,10,ninth_pass.rst
eco-6,cmc_top,13185,580,900 MHz ECO round 2 on eco-5 (1 sized; 1 slew buffer; no hold cell; 10 changed nets routed),11.2,0.0,0.9,,0,,,,12,ninth_pass.rst
signoff-5,cmc_tracker_900,35829,580,signoff (full; --record; SIGNOFF OPEN on slack alone; setup -3.2 ps SS on 8 of 14070 endpoints: lev_addr[27] into iss_request3[58]; hold +7.4 ps FF; 2.11% touched),-3.2,-13.0,7.4,,0,,,,,ninth_pass.rst
signoff-6,cmc_bank_900,28972,580,signoff (full; --record; on the database of eco-10 written again; SIGNOFF PASS; setup +5.9 ps SS; hold +7.0 ps FF; 0.19% touched),5.9,,7.0,,0,,,,,ninth_pass.rst
signoff-4,cmc_top_900,13185,580,signoff (full; --record; SIGNOFF OPEN on levels alone; setup +1.1 ps SS: line_valid into the line buffer's entry 2 clock gate; hold +0.9 ps FF; 171.2 mW; static drop 1.19%; 0.05% touched),1.1,0.0,0.9,,0,,,,,ninth_pass.rst
signoff-12,cmc_bank,28972,580,signoff (full; release run in the clean checkout at 3b42313; against runs/signoff.csv; SIGNOFF PASS; signoff-11's figures),21.5,,4.6,,,,,1.5,32911,tenth_pass.rst
signoff-8,cmc_tracker,35829,580,signoff (full; release run in the clean checkout at 3b42313; against runs/signoff.csv; SIGNOFF PASS; signoff-7's figures),9.0,,4.7,,,,,,44947,tenth_pass.rst
signoff-9,cmc_top,13185,580,signoff (full; release run in the clean checkout at 3b42313; against runs/signoff.csv; SIGNOFF PASS; setup +4.0 ps SS; hold +1.1 ps FF; 167.7 mW; IR 1.17%; signoff-8's figures),4.0,,1.1,,0,,,2.2,25377,tenth_pass.rst
eco-11,cmc_bank,28972,580,900 MHz ECO round 1 on repair-8 in the release run (ports timed from the sign-off's reference: offset 16.0 ps; 60 swaps; nothing routed; the same database as eco-9),5.7,0.0,1.9,,0,,,,60,tenth_pass.rst
eco-12,cmc_bank,28972,580,900 MHz ECO round 2 on eco-11 in the release run (3 hold cells; 144 changed nets routed; the same database as eco-10; 63 touched; 0.19%),6.4,0.0,3.3,,0,,,,63,tenth_pass.rst
signoff-7,cmc_bank_900,28972,580,signoff (full; release run; against runs/signoff.csv; SIGNOFF PASS; signoff-6's figures),5.9,,7.0,,0,,,,,tenth_pass.rst
signoff-8,cmc_bank_900,28972,580,signoff (full; release run; --record; SIGNOFF PASS; runs/signoff.csv unchanged),5.9,,7.0,,0,,,,,tenth_pass.rst
eco-12,cmc_tracker,35829,580,900 MHz ECO round 1 on repair-6 in the release run (ports timed from the sign-off's reference: offset 7.1 ps; 519 swaps; nothing routed),-24.8,-1177.9,-2.2,,0,,,,519,tenth_pass.rst
eco-13,cmc_tracker,35829,580,900 MHz ECO round 2 on eco-12 in the release run (276 cells sized; 2 load splits; 14 hold cells; 1812 changed nets routed: -7.1 ps; 39 swaps after routing; 850 touched; 1.89%),-7.0,-74.5,2.7,,0,,,,850,tenth_pass.rst
eco-14,cmc_tracker,35829,580,900 MHz ECO round 3 on eco-13 in the release run (offset 7.3 ps; 153 cells sized or swapped: +0.1 ps before routing; 867 changed nets routed then 1022 after DRT-1231: -4.6 ps; 26 swaps after routing; 1023 touched; 2.28%),-4.2,,,,0,,,,1023,tenth_pass.rst
place-13,cmc_bank,29515,580,place (eleventh pass; RTL of 38a0c08),50.4,0.0,,0,,4244,46.9,0.1,29438,eleventh_pass.rst
cts-14,cmc_bank,29515,580,cts (eleventh pass),41.8,0.0,-6.5,,,4615,51.0,0.7,32453,eleventh_pass.rst
grt-11,cmc_bank,29515,580,grt (eleventh pass; after repair),-73.0,,-68.5,0,,,51.0,1.1,32480,eleventh_pass.rst
route-8,cmc_bank,29515,580,route (eleventh pass; 2436 s),,,,,0,,,,,eleventh_pass.rst
place-10,cmc_tracker,35938,580,place (eleventh pass; RTL of 38a0c08),1.6,0.0,,26,,5934,49.4,8.7,41111,eleventh_pass.rst
cts-6,cmc_tracker,35938,580,cts (eleventh pass),11.4,0.0,-1.8,,,6356,53.0,13.6,43902,eleventh_pass.rst
grt-6,cmc_tracker,35938,580,grt (eleventh pass; after repair),6.0,,-16.3,70,,,53.1,15.7,43990,eleventh_pass.rst
route-6,cmc_tracker,35938,580,route (eleventh pass; ended by the kernel for want of memory at 70% of its first iteration),,,,,,,,,,eleventh_pass.rst
route-7,cmc_tracker,35938,580,route (eleventh pass; started again; 5777 s),,,,,0,,,,,eleventh_pass.rst
place-14,cmc_top,13229,580,place (eleventh pass; RTL of 38a0c08; the placement's route estimate overflows 1112 capacity-0 edges on 4 nets),41.9,0.0,,1112,,3274,8.6,0.1,16989,eleventh_pass.rst
cts-10,cmc_top,13229,580,cts (eleventh pass),20.9,0.0,-3.5,,,3841,10.1,1.8,21717,eleventh_pass.rst
grt-10,cmc_top,13229,580,grt (eleventh pass; after repair),-29.3,,-33.2,0,,,11.0,2.3,22785,eleventh_pass.rst
route-10,cmc_top,13229,580,route (eleventh pass; 3608 s),,,,,0,,,,,eleventh_pass.rst
repair-7,cmc_tracker,35938,580,repair (eleventh pass; 850 cells added; every net routed again; 388 swaps after routing; 126 endpoints under 38 ps; 5684 s),12.5,,1.2,,0,,,17.3,47038,eleventh_pass.rst
finish-6,cmc_tracker,35938,580,finish (eleventh pass; on repair-7),,,,,,6465,53.9,,44840,eleventh_pass.rst
signoff-9,cmc_tracker,35938,580,signoff (full; eleventh pass; --record; SIGNOFF PASS; 15.0 mW; static drop 0.38%; port skew 40.4 ps),8.2,,4.5,,0,,55.5,,44840,eleventh_pass.rst
eco-15,cmc_tracker,35938,580,eco round 1 (900 MHz; eleventh pass; on repair-7; 216 swaps; offset 4.0 ps),-16.3,-219.5,1.2,,,,,,,eleventh_pass.rst
eco-16,cmc_tracker,35938,580,eco round 2 (900 MHz; eleventh pass; 2 added; 55 sized; 645 nets routed; 272 touched),-0.6,-0.6,5.2,,0,,,,,eleventh_pass.rst
repair-9,cmc_bank,29515,580,repair (eleventh pass; 1 clock net mended; 1775 cells added; every net routed again; 272 violations left after 24 iterations; 166 swaps after routing; 15744 s),39.7,,-2.5,,272,,,1.7,36770,eleventh_pass.rst
place-14,cmc_bank,29515,580,place (twelfth pass; the same figures as place-13),50.4,0.0,,0,,4244,46.9,0.1,29438,twelfth_pass.rst
experiment-3,cmc_bank,29515,580,clock tree trial on place-14: the flow's tree with macros as obstructions; stopped after the clock gate rule; legalized; mean register arrival 372.2 ps at SS; deviation 17.6 ps; e5_line up to 35.2 ps after e4_line at FF,,,,,,,,,,twelfth_pass.rst
experiment-4,cmc_bank,29515,580,clock tree trial on place-14: the 465 ungated registers north of the beat macros on a buffer of their own before the tree; not legalized; mean 399.8 ps; deviation 20.0 ps; e5_line up to 45.1 ps after e4_line at FF; not kept,,,,,,,,,,twelfth_pass.rst
experiment-5,cmc_bank,29515,580,clock tree trial on place-14: no obstructions (-no_obstruction_aware); legalized; mean 322.2 ps; deviation 13.2 ps; e5_line at most 3.0 ps after e4_line at FF; kept (commit 53be77e),,,,,,,,,,twelfth_pass.rst
cts-15,cmc_bank,29515,580,cts (twelfth pass; tree without macro obstructions; 1290 hold buffers; 1748 s),43.4,0.0,5.4,,,4535,50.1,0.7,31685,twelfth_pass.rst
grt-12,cmc_bank,29515,580,grt (twelfth pass; after repair; -17.2 / -24.7 ps before),7.7,,-14.0,0,,,50.1,0.7,31704,twelfth_pass.rst
route-9,cmc_bank,29515,580,route (twelfth pass; 2606 s),,,,,0,,,,,twelfth_pass.rst
repair-10,cmc_bank,29515,580,repair (twelfth pass; no clock net mended; 528 cells added (455 hold buffers); every net routed again; 0 violations; +21.3 / +5.8 ps after routing; 31 swaps after routing; 2993 s),46.9,,5.8,,0,,,1.2,34747,twelfth_pass.rst
finish-9,cmc_bank,29515,580,finish (twelfth pass; on repair-10),,,,,,4592,50.7,,32232,twelfth_pass.rst
place-11,cmc_tracker,35938,580,place (twelfth pass; the same figures as place-10),1.6,0.0,,26,,5934,49.4,8.7,41111,twelfth_pass.rst
cts-7,cmc_tracker,35938,580,cts (twelfth pass; the same figures as cts-6),11.4,0.0,-1.8,,,6356,53.0,13.6,43902,twelfth_pass.rst
grt-7,cmc_tracker,35938,580,grt (twelfth pass; after repair; the same figures as grt-6),6.0,,-16.3,70,,,53.1,15.7,43990,twelfth_pass.rst
route-8,cmc_tracker,35938,580,route (twelfth pass; 6727 s beside two other routers),,,,,0,,,,,twelfth_pass.rst
place-15,cmc_top,13229,580,place (twelfth pass; on the bank's new layout views; the placement's route estimate overflows 278 edges),41.7,0.0,,278,,3267,8.6,0.1,17063,twelfth_pass.rst
cts-11,cmc_top,13229,580,cts (twelfth pass; 3760 hold buffers),6.2,0.0,3.2,,,3825,10.1,0.6,21680,twelfth_pass.rst
grt-11,cmc_top,13229,580,grt (twelfth pass; after repair; -67.3 / -62.8 ps before),-58.2,,-65.5,0,,,11.0,1.3,22737,twelfth_pass.rst
route-11,cmc_top,13229,580,route (twelfth pass; 4164 s beside two other routers),,,,,0,,,,,twelfth_pass.rst
signoff-13,cmc_bank,29515,580,signoff (full; twelfth pass; --record; SIGNOFF PASS; 36.2 mW; static drop 0.62%; port skew 21.2 ps; bench before commit 8b15ca7),48.0,,5.8,,0,,,1.3,32232,twelfth_pass.rst
eco-13,cmc_bank,29515,580,900 MHz ECO round 1 on repair-10 (nothing to do; offset 1.5 ps; 0 touched),11.2,0.0,5.8,,0,,,,0,twelfth_pass.rst
eco-14,cmc_bank,29515,580,900 MHz ECO round 2 on eco-13 (nothing to do; 0 touched; 0.00%),11.2,0.0,5.8,,0,,,,0,twelfth_pass.rst
signoff-9,cmc_bank_900,29515,580,signoff (full; twelfth pass; --record; SIGNOFF FAIL: the bench's enable run seed 7 read CTRL in the ERROR window after a core reset (bench; coverage; mutants; gatesim); timing and layout pass; 37.0 mW),11.2,,5.8,,0,,,,,twelfth_pass.rst
repair-8,cmc_tracker,35938,580,repair (twelfth pass; the same figures as repair-7: 850 cells added; 388 swaps after routing; 0 violations; 7293 s beside other runs),12.5,,1.2,,0,,,17.3,47038,twelfth_pass.rst
finish-7,cmc_tracker,35938,580,finish (twelfth pass; on repair-8; the same figures as finish-6; checks/figures.tcl: utilization 53.8% passes),,,,,,6465,53.9,,44840,twelfth_pass.rst
signoff-10,cmc_bank_900,29515,580,signoff (full; twelfth pass; on commit 8b15ca7; stopped after some 14 minutes when make sim failed the resets run on that commit's bench),,,,,,,,,,twelfth_pass.rst
signoff-11,cmc_bank_900,29515,580,signoff (full; twelfth pass; commit 122874f; -j 8; --record; SIGNOFF PASS; 37.0 mW; static drop 0.64%; 0 cells touched),11.2,,5.8,,0,,,,,twelfth_pass.rst
signoff-10,cmc_tracker,35938,580,signoff (full; thirteenth pass; on finish-7 with the bench of commit 122874f; --record; SIGNOFF PASS; 15.0 mW),8.2,,4.5,,0,,,,,thirteenth_pass.rst
eco-17,cmc_tracker,35938,580,eco round 1 (900 MHz; thirteenth pass; on repair-8; 216 swaps; offset 4.0 ps; the same figures as eco-15),-16.3,-219.5,1.2,,,,,,216,thirteenth_pass.rst
eco-18,cmc_tracker,35938,580,eco round 2 (900 MHz; thirteenth pass; 2 added; 55 sized; 645 nets routed; 14 swaps after routing; the same figures as eco-16),-0.6,-0.6,5.2,,0,,,,286,thirteenth_pass.rst
repair-8,cmc_top,13229,580,repair (thirteenth pass; on route-11 with the partitions' final views; -0.3 / -52.9 ps before; 1554 buffers and 1410 hold buffers; every net routed: -44.1 / +3.6 ps; 26 swaps after routing; 5022 s),-6.4,,3.6,,0,,,1.6,30171,thirteenth_pass.rst
touchup-4,cmc_top,13229,580,touch-up on repair-8 (one BUFx4 ahead of the tracker's clk pin: setup into the tracker -6.4 to +27.1 ps estimated; 5 drivers to BUFx16f; 4 hold cells; 37 changed nets routed; 1 partition input over 320 ps of slew: u_tracker/rsp3_addr[18] at 358.8 ps; 3213 s),28.9,,3.1,,0,,,,,thirteenth_pass.rst
finish-11,cmc_top,13229,580,finish (thirteenth pass; on touchup-4),,,,,,4829,12.7,,25706,thirteenth_pass.rst
eco-19,cmc_tracker,35938,580,eco round 3 (900 MHz; thirteenth pass; on eco-18; sized and swapped with 6 ps over the SDC's setup uncertainty: +6.1 ps before routing; 154 cells; 750 changed nets routed; 0 swaps after routing; 435 touched; 0.97%),8.2,0.0,5.3,,0,,,,435,thirteenth_pass.rst
signoff-7,cmc_tracker_900,35938,580,signoff (full; thirteenth pass; on eco-19; --record; SIGNOFF PASS; 15.4 mW; 435 cells touched; 0.97%),8.1,,5.3,,0,,,,,thirteenth_pass.rst
eco-9,cmc_top,13229,580,900 MHz ECO round 1 on touchup-4 (nothing to do; offset 5.2 ps; 0 touched),6.8,0.0,3.1,,0,,,,0,thirteenth_pass.rst
eco-10,cmc_top,13229,580,900 MHz ECO round 2 on eco-9 (2 slew buffers; 2 hold buffers; 2 resized; 12 changed nets routed; 6 touched; 0.02%),6.8,0.0,0.3,,0,,,,6,thirteenth_pass.rst
signoff-10,cmc_top,13229,580,signoff (full; thirteenth pass; on finish-11; --record; SIGNOFF PASS; 169.9 mW; static drop 1.19%; port skew 31.0 ps; levels read the bank's 900 MHz run on the same GDS),23.4,,3.1,,0,,,,,thirteenth_pass.rst
signoff-5,cmc_top_900,13229,580,signoff (full; thirteenth pass; on eco-10; -j 8; --record; SIGNOFF FAIL on electrical alone: slew of wire14844/A 0.526 ns and wire14846/A 0.483 ns at SS behind round 2's two BUFx2; 170.5 mW; static drop 1.19%; 6 cells touched),6.8,,0.3,,0,,,,,thirteenth_pass.rst
signoff-14,cmc_bank,29515,580,signoff (full; fourteenth pass; on finish-9 with the bench of commit 122874f; --record; SIGNOFF PASS; 36.3 mW; static drop 0.62%),48.0,,5.8,,0,,,,,fourteenth_pass.rst
touchup-5,cmc_top,13229,580,touch-up on repair-8 (nets with over 200 ps at a partition input pin taken as slow nets: 43 pins; 44 nets' long guides to M6/M7; 59 changed nets routed; u_tracker/rsp3_addr[18] still at 358.6 ps; 2261 s),28.9,,3.1,,0,,,,,fourteenth_pass.rst
finish-12,cmc_top,13229,580,finish (fourteenth pass; on touchup-5; flat timing by hand: -13.87 ps at WC; 5 pins over their slew limit),,,,,,,,,,fourteenth_pass.rst
touchup-6,cmc_top,13229,580,touch-up on repair-8 (16 BUFx16f ahead of the tracker inputs over 15 fF; one BUFx4 ahead of the tracker's clk pin; 5 drivers to BUFx16f; 4 hold cells; 66 changed nets routed; 1977 s),29.6,,2.8,,0,,,,,fourteenth_pass.rst
finish-13,cmc_top,13229,580,finish (fourteenth pass; on touchup-6; flat timing by hand: +2.61 ps at WC; no pin over its slew limit),,,,,,4834,12.7,,25722,fourteenth_pass.rst
eco-11,cmc_top,13229,580,900 MHz ECO round 1 on touchup-6 (-5.0 ps before; 1 swap; offset 5.8 ps; 1 touched; the revision's only round),1.0,0.0,2.8,,0,,,,1,fourteenth_pass.rst
signoff-11,cmc_top,13229,580,signoff (full; fourteenth pass; on finish-13; -j 8; --record; SIGNOFF PASS; 167.1 mW; static drop 1.17%; port skew 30.9 ps; levels read signoff-14 of cmc_bank and signoff-10 of cmc_tracker),23.9,,2.8,,0,,,,,fourteenth_pass.rst
signoff-6,cmc_top_900,13229,580,signoff (full; fourteenth pass; on eco-11; -j 4; --record; SIGNOFF PASS; 170.5 mW; static drop 1.19%; 1 cell touched; levels read signoff-11 of cmc_bank_900 and signoff-7 of cmc_tracker_900),1.0,,2.8,,0,,,,,fourteenth_pass.rst
