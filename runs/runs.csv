run,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc_count,area_um2
placement_first_rtl,detailed placement,0.563,0.000,-0.659,0.099 placement density; 32 gcells in a trial global route,not routed,1318465
