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
signoff_first (whole sign-off run; stopped in drc and clocks),6_final,0.0765,0.0,0.0059,0,,36258
signoff_second (scan order by clock gate; flow extraction),6_final,0.0533,0.0,0.0136,0,0,35460
signoff_second (grid for the drop limit; flow extraction),6_final,0.0598,0.0,0.0043,0,0,35548
signoff_second (SRAM clock nets by arrival; flow extraction),6_final,0.0862,0.0,0.0041,0,0,35508
signoff_second (hold ECO; whole run stopped in clocks; sign-off DRC markers),6_final,0.0994,0.0,0.0090,0,1181,35508
signoff_second (stacked vias at minimum width; whole run; sign-off DRC markers),6_final,0.0557,0.0,0.0137,0,20,35548
clock_skew (gates at their registers and branch balance; flow extraction),6_final,0.0546,0.0,0.0117,0,0,35532
clock_skew (placement density 0.58; tree of 3ad5d4d; flow extraction),6_final,0.0687,0.0,0.0111,0,0,35626
clock_skew (placement density 0.58; branch balance; flow extraction),6_final,0.0680,0.0,0.0117,0,0,35724
clock_skew (placement density 0.66; tree of 3ad5d4d; flow extraction),6_final,0.0672,0.0,0.0135,0,0,35570
clock_skew (placement density 0.66; branch balance; flow extraction),6_final,0.0627,0.0,0.0163,0,0,35737
eco_precheck (frozen layout; updated extraction; sign-off slack),6_final,0.0452,0.0,0.0147,,,35548
eco (kit update ECO database; sign-off slack; updated extraction),6_final,0.0170,0.0,0.0150,,,37633
shift_clocks (synchronous shift clocks on the old trees; sign-off slack),6_final,0.0557,0.0,-0.1600,0,,35548
power_grid (straps on every layer, three M5 a period; drop 1.41%/1.85%),6_final,0.0376,0.0,0.0150,0,,35548
power_grid (six M5 a period, ring tree balanced; whole run; drop 1.10%/1.14%),6_final,0.0626,0.0,0.0116,0,0,35553
release (commit 1fe83cd; frozen whole run; SIGNOFF PASS),6_final,0.0736,0.0,0.0065,0,0,35753
release (commit 1fe83cd; ECO whole run; SIGNOFF OPEN on the frozen clock_tree tool row),eco 6_final,0.0291,0.0,0.0028,0,0,37936
hold_modes (hold ECO in both modes on build/flow101; sign-off slack only),6_final,0.0734,0.0,0.0142,0,,
hold_modes (kit-update ECO with the 4_hold stage on build/eco101; sign-off slack only),eco 6_final,0.0300,0.0,0.0140,0,,
release 1.0.1 (commit ce921bc; frozen whole run; SIGNOFF PASS),6_final,0.0734,0.0,0.0142,0,0,35753
release 1.0.1 (commit ce921bc; ECO whole run; SIGNOFF PASS),eco 6_final,0.0300,0.0,0.0140,0,0,37934
grade_place (1.0 GHz; FAx1 in synthesis; SLVT swaps to 0 ps),3_4_place_detail,-0.1610,-1.0244,-0.0091,,,35906
grade_place (1.0 GHz; FAx1 held from synthesis),3_4_place_detail,0.0311,0.0,-0.0094,,,35926
grade_place (1.0 GHz; pins of the 900 MHz slice),3_4_place_detail,0.0300,0.0,-0.0093,,,35965
grade_place (1.0 GHz; SLVT swaps to 50 ps),3_4_place_detail,0.0471,0.0,-0.0093,,,35964
grade_place (1.0 GHz; SLVT offered to synthesis),3_4_place_detail,0.0371,0.0,-0.0076,,,35859
grade_place (1.0 GHz; test controls' setup untimed; swaps in two passes),3_4_place_detail,0.0527,0.0,-0.0068,,,35958
grade_tree (1.0 GHz; no SLVT step after the tree),4_1_cts,-0.0837,-5.6305,0.0196,,,36571
grade_tree (1.0 GHz; test controls held for the swaps),4_1_cts,-0.1688,-28.2558,0.0197,,,36429
grade_tree (1.0 GHz; test controls untimed; SLVT sizes alone),4_1_cts,0.0177,0.0,0.0196,,,36524
grade_tree (1.0 GHz; swaps in two passes),4_1_cts,0.0110,0.0,0.0192,,,36471
grade_tree (1.0 GHz; swaps in two passes),5_1_global_route,0.0521,0.0,0.0200,0,,36682
grade_tree (1.0 GHz; test controls' setup untimed),4_1_cts,0.0100,0.0,0.0196,,,36489
grade_tree (1.0 GHz; test controls' setup untimed),5_1_global_route,0.0503,0.0,0.0200,0,,36733
grade_route (1.0 GHz; detailed route, two-mode hold ECO, fill; flow timer on extraction),6_final,0.0395,0.0,0.0154,0,0,
grade_route (1.0 GHz; whole sign-off of that build; all limits met; FAIL on record only),6_final,0.0434,0.0,0.0142,0,0,
timer_correlation (frozen layout of release 1.0.1; four cases timed by both timers on both extractions; hold gap is extraction alone),6_final,0.0579,,0.0154,,,
release 1.1 first run (commit adb265d; frozen and ECO SIGNOFF PASS; the grade's sign-off run stopped: no design description),6_final,,,,,,
release 1.1 (commit dee6e37; frozen whole run; SIGNOFF PASS),6_final,0.0734,0.0,0.0142,0,0,35753
release 1.1 (commit dee6e37; ECO whole run; SIGNOFF PASS),eco 6_final,0.0300,0.0,0.0140,0,0,37934
release 1.1 (commit dee6e37; 1.0 GHz grade whole run; SIGNOFF PASS),grade 6_final,0.0434,0.0,0.0142,0,0,
grade with spare cells build 1 (spare stage alone; flow timer; not committed),grade 6_final,0.0029,0.0,0.0155,0,0,
grade with spare cells build 2 (commit d1f3e79; whole run --record; SIGNOFF PASS),grade 6_final,0.0153,0.0,0.0159,0,0,
release 1.2 (commit 6e0aa81; frozen whole run --release; SIGNOFF PASS),6_final,0.0734,0.0,0.0142,0,0,35753
release 1.2 (commit 6e0aa81; ECO whole run --release; SIGNOFF PASS),eco 6_final,0.0300,0.0,0.0140,0,0,37934
release 1.2 (commit 6e0aa81; 1.0 GHz grade with spare cells whole run --release; SIGNOFF PASS),grade 6_final,0.0153,0.0,0.0159,0,0,
metal change run 1 (judged at issue; flow extraction),metal 6_final,-1.8277,,0.0153,,,
metal change run 2 (judged at issue; parts in boxes; flow extraction),metal 6_final,-1.0351,,0.0153,,,
metal change run 3 (judged at issue; candidates apart; flow extraction),metal 6_final,-0.8370,,0.0153,,,
metal change run 4 (judged at the read stage into the compare stage; flow extraction),metal 6_final,-0.1237,,0.0153,,,
metal change run 6 (judgement flop beside the compare stage; flow extraction),metal 6_final,0.0022,,0.0153,,,
record of the grade with ENGINE_BLOCK (commit 6ef8351; whole run --record; SIGNOFF PASS),metal 6_final,0.0152,0.0,0.0159,0,0,
release 1.3 (commit 4576920; frozen whole run --release; SIGNOFF PASS),6_final,0.0734,0.0,0.0142,0,0,
release 1.3 (commit 4576920; ECO whole run --release; SIGNOFF PASS),eco 6_final,0.0300,0.0,0.0140,0,0,
release 1.3 (commit 4576920; 1.0 GHz grade with spare cells whole run --release; SIGNOFF PASS),grade 6_final,0.0153,0.0,0.0159,0,0,
release 1.3 (commit 4576920; grade with ENGINE_BLOCK whole run --release; SIGNOFF PASS),metal 6_final,0.0152,0.0,0.0159,0,0,
relayout first run (commit 2d36fd4; frozen detailed route left 285 M4 violations at the LRU macro's pins; stopped),5_2_route,,,,0,285,
relayout (commit 63e77c3; frozen whole run --record; SIGNOFF PASS),6_final,0.0560,0.0,0.0129,0,0,
relayout (commit 63e77c3; ECO whole run --record; SIGNOFF FAIL: slack and slew),eco 6_final,-0.0949,-3.243,0.0096,0,0,
relayout (commit 63e77c3; 1.0 GHz grade whole run --record; SIGNOFF PASS),grade 6_final,0.0460,0.0,0.0131,0,0,
relayout (commit 63e77c3; grade with ENGINE_BLOCK whole run --record; SIGNOFF PASS),block 6_final,0.0486,0.0,0.0150,0,0,
eco_resplit baseline (commit 98d59da; ECO flow's own extraction; hold func at FF),eco 6_final,-0.1046,,0.0197,,0,
eco_resplit trial: two inverting levels for critical splits (dropped),eco 1_swap,-0.3476,,,,,
eco_resplit trial: two inverting levels for critical splits (dropped; hold func at FF),eco 6_final,-0.0972,,0.0197,,0,
eco_resplit second pass with plans cached by term sizes (sign-off equiv failed on 6018 registers; hold func at FF),eco 6_final,0.0145,,0.0170,,0,
eco_resplit second pass (commit 77deb9d; ECO flow's own extraction; hold func at FF),eco 6_final,0.0096,,0.0190,,0,
eco_resplit (commit 9eacfb4; frozen whole run --record; SIGNOFF PASS),6_final,0.0560,0.0,0.0129,0,0,
eco_resplit (commit 9eacfb4; ECO whole run --record; SIGNOFF PASS),eco 6_final,0.0168,0.0,0.0097,0,0,
eco_resplit (commit 9eacfb4; 1.0 GHz grade whole run --record; SIGNOFF PASS),grade 6_final,0.0460,0.0,0.0131,0,0,
eco_resplit (commit 9eacfb4; grade with ENGINE_BLOCK whole run --record; SIGNOFF PASS),block 6_final,0.0486,0.0,0.0150,0,0,
paired_rate (commit 9e385f6; frozen whole run --record; SIGNOFF PASS),6_final,0.0739,0.0,0.0167,0,0,
paired_rate (commit 9e385f6; ECO whole run --record; SIGNOFF PASS),eco 6_final,0.0104,0.0,0.0149,0,0,
paired_rate (commit 9e385f6; 1.0 GHz grade whole run --record; SIGNOFF PASS),grade 6_final,0.0858,0.0,0.0132,0,0,
paired_rate (commit 9e385f6; grade with ENGINE_BLOCK whole run; crossings FAIL, run stopped),block 6_final,,,,,,
paired_rate (commit 3a81f2b; frozen whole run --record; SIGNOFF PASS),6_final,0.0739,0.0,0.0167,0,0,
paired_rate (commit 3a81f2b; ECO whole run --record; SIGNOFF PASS),eco 6_final,0.0104,0.0,0.0149,0,0,
paired_rate (commit 3a81f2b; 1.0 GHz grade whole run --record; SIGNOFF PASS),grade 6_final,0.0858,0.0,0.0132,0,0,
paired_rate (commit 3a81f2b; grade with ENGINE_BLOCK whole run --record; SIGNOFF PASS),block 6_final,0.0709,0.0,0.0150,0,0,
