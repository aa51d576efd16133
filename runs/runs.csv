run,level,netlist,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,slvt_pct,cells,record
place-1,cmc_bank,first,place,42.7,0.0,,,,4161,46.4,0.2,27255,bank_first_placement.rst
place-2,cmc_bank,second,place,42.4,0.0,,,,4160,46.3,0.2,27398,bank_first_placement.rst
place-1,cmc_tracker,first,place,-180.7,-129666,,,,9769,45.3,4.1,75788,tracker_first_placement.rst
place-2,cmc_tracker,second,place,-651.8,-603805,,,,7692,46.9,5.4,53903,tracker_first_placement.rst
place-3,cmc_bank,third,place,40.9,0.0,,368,,4122,46.2,0.2,26765,bank_first_placement.rst
place-3,cmc_tracker,third,place,37.0,0.0,,0,,7443,46.7,8.4,50007,tracker_first_placement.rst
place-1,cmc_top,first,place,-1454.7,-1454.7,,1242,,2813,7.0,0.1,16597,top_first_placement.rst
place-2,cmc_top,first,place,43.4,0.0,,1005,,2810,7.0,0.0,16578,top_first_placement.rst
