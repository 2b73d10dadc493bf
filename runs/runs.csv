run,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc_count,area_um2
placement_first_rtl,detailed placement,0.563,0.000,-0.659,0.099 placement density; 32 gcells in a trial global route,not routed,1318465
backend_first_route,routed with fill cells and GDS,0.156,0.000,0.106,0 over the tracks; 705 tracks over the adjusted capacity,0 router markers; 24 density markers,1446705
flow_fixes,routed with fill cells and GDS,0.087,0.000,0.107,0 over the tracks; 486 tracks over the adjusted capacity,0 router markers; DRC not run,1443506
signoff_first_full,sign-off on the filled GDS,0.087,0.000,0.107,0 over the tracks,0 router markers; 21 density markers,1443506
signoff_second_full,sign-off on the filled GDS (SIGNOFF PASS),0.087,0.000,0.107,0 over the tracks,0 router markers; 0 DRC markers,1443506
