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
