run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
flow_first_rtl (M9 pitch 21.6 um),2_6_power,,,,,,
flow_first_rtl,3_4_place_detail,0.0206,0.0,-0.0072,,,35099
flow_reset_and_margin (no margin),3_4_place_detail,0.0053,0.0,-0.0075,,,34729
flow_reset_and_margin (50 ps margin),3_4_place_detail,0.0692,0.0,-0.0075,,,34758
flow_equivalence (clean rebuild),3_4_place_detail,0.0667,0.0,-0.0076,,,34814
place_integrated (f761e8f),3_4_place_detail,0.0347,0.0,-0.0078,,,34774
route_first (SRAM clocks on leaf nets),4_1_cts,0.0249,0.0,0.0100,,,35492
route_first (own SRAM clock buffers),4_1_cts,0.0257,0.0,0.0100,,,35374
route_first (hold margin 10 ps),6_final,0.0627,0.0,-0.0016,0,0,35911
route_first (hold margin 20 ps and port buffers),6_final,0.0598,0.0,0.0067,0,0,36258
route_first (sign-off subset, functional mode),6_final,0.0765,0.0,0.0059,0,,36258
