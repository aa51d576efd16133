run,level,netlist,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,slvt_pct,cells,record
place-1,cmc_bank,first,place,42.7,0.0,,,,4161,46.4,0.2,27255,bank_first_placement.rst
place-2,cmc_bank,second,place,42.4,0.0,,,,4160,46.3,0.2,27398,bank_first_placement.rst
place-1,cmc_tracker,first,place,-180.7,-129666,,,,9769,45.3,4.1,75788,tracker_first_placement.rst
place-2,cmc_tracker,second,place,-651.8,-603805,,,,7692,46.9,5.4,53903,tracker_first_placement.rst
