run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
flow_first_rtl (M9 pitch 21.6 um),2_6_power,,,,,,
flow_first_rtl,3_4_place_detail,0.0206,0.0,-0.0072,,,35099
flow_reset_and_margin (no margin),3_4_place_detail,0.0053,0.0,-0.0075,,,34729
flow_reset_and_margin (50 ps margin),3_4_place_detail,0.0692,0.0,-0.0075,,,34758
flow_equivalence (clean rebuild),3_4_place_detail,0.0667,0.0,-0.0076,,,34814
place_integrated (f761e8f),3_4_place_detail,0.0347,0.0,-0.0078,,,34774
