run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,commit,note
partition_synth,2026-12-22,nre_lane,synth,,,,,,5173.2,40871,5be01e4,first synthesis; lane RTL uncommitted
partition_synth,2026-12-22,nre_estimator,synth,,,,,,4486.2,38722,5be01e4,first synthesis; estimator RTL uncommitted
partition_place_first,2026-12-22,nre_lane,place,,,,,,,,c220b8d,stopped at DPL-0033: end caps inside pin-edge blockages
partition_place_first,2026-12-22,nre_estimator,place,-0.3347,-142.4,0.0319,,,4731,,c220b8d,no setup repair; scan flops dont_use
partition_place_first,2026-12-22,nre_lane,place,-0.0073,-0.0425,0.0268,,,5001.5,36422,c220b8d,with repair_timing; scan_en net unbuffered
partition_place_first,2026-12-22,nre_estimator,place,-0.0169,-0.3419,0.0334,,,4044.7,29358,c220b8d,with repair_timing; scan_en net unbuffered
partition_place_scan_en,2026-12-22,nre_lane,place,-0.0041,-0.0041,0.0260,,,5261.6,38527,0bec0b7,scan_en free for repair_design only; LVT flops; lane RTL uncommitted
partition_place_scan_en,2026-12-22,nre_estimator,place,0.0075,0.0,0.0382,,,4700.5,31229,0bec0b7,scan_en free for repair_design only; LVT flops; carry-save accumulators
partition_place_scan_en,2026-12-22,nre_lane,place,-0.0040,-0.0188,0.0270,,,5102.4,37123,dbb514c,same flow on the committed lane RTL; synthesized 37800 cells
partition_place_scan_en,2026-12-22,nre_estimator,place,0.0401,0.0,0.0387,,,4720.8,31436,dbb514c,same flow on the committed RTL; synthesized 32560 cells
partition_place_scan_en,2026-12-22,nre_lane,place,-0.0147,-0.1184,0.0267,,,5189.0,37981,d473648,NUM_CLASSES 8; synthesized 38732 cells; early check PARTIAL with 5 passed
partition_place_scan_en,2026-12-22,nre_estimator,place,0.0088,0.0,0.0350,,,3226.9,21792,d473648,NUM_CLASSES 8; synthesized 22379 cells; early check PARTIAL with 5 passed
top_place_first,2026-12-22,nre_top,place,-1.0007,-174.3327,-0.0201,,,,,49d5c60,timing-driven global placement; planned-size abstracts without timing views; Yosys top netlist
top_place_first,2026-12-22,nre_top,place,0.1479,0.0,-0.0079,,,1965.4,10098,49d5c60,estimate; Yosys top netlist; views from the partitions' placed databases with zero clock insertion; floorplan check PASS
partition_synth,2026-12-22,nre_top,synth,,,,,,,11616,d473648,partitions as black boxes; SLVT 20.7% of cells
top_place_views,2026-12-22,nre_top,place,-3.0560,-1103.7,-0.0033,,,2113.2,12284,ca2fe9f,flow netlist; views carried the unplaced clock tree path (3.5 ns)
top_place_views,2026-12-22,nre_top,place,0.0239,0.0,-0.0051,,,2086.6,12209,ca2fe9f,views with clock tree path 0 and one corner a session; early check: 4 unconstrained rec_class[3] pins
top_place_views,2026-12-22,nre_lane,place,-0.0051,-0.0087,0.0257,,,5194.9,37941,0e45403,raw class from the lanes; floorplan check PASS
top_place_views,2026-12-22,nre_estimator,place,0.0209,0.0,0.0356,,,3269.3,22167,0e45403,class folded in the estimator; floorplan check PASS
top_place_views,2026-12-22,nre_top,place,0.0246,0.0,-0.0033,,,2086.9,12212,0e45403,estimate on ideal-clock views; early check PARTIAL without failure; floorplan check PASS
partition_cts_first,2026-12-22,nre_lane,cts,-0.0006,-0.0006,0.0089,,,5324.2,38903,0e19d64,SS only; SRAM clock pins on the root net arrive at the flops' mean; 82 hold buffers; dummy loads
partition_cts_first,2026-12-22,nre_lane,cts,0.0003,0.0,0.0091,,,5283.2,38437,0e19d64,SS only; one buffer per SRAM clock pin 78 to 99 ps ahead of the flops; 12 hold buffers; insertion 319.5 ps
partition_cts_first,2026-12-22,nre_estimator,cts,0.0020,0.0,0.0096,,,3332.5,22538,0e19d64,SS only; 38 hold buffers at input ports; insertion 189.0 ps; flop spread 11.7 ps
partition_route_first,2026-12-23,nre_lane,grt,0.0,0.0,,0,,,,c3c322d,SS+FF repair; -43.2 ps after global route before repair; 63 hold buffers
partition_route_first,2026-12-23,nre_estimator,grt,0.0,0.0,,0,,,,c3c322d,SS+FF repair; 49 hold buffers
partition_route_first,2026-12-23,nre_estimator,final,0.0256,0.0,0.0058,0,,3338.6,22606,c3c322d,first sign-off: 7483 M2 min-area errors in the routing check and 4 wires missing from the GDS; database written after extraction
partition_route_first,2026-12-23,nre_lane,final,0.0170,0.0,0.0059,0,0,5292.2,38529,d7ff670,sign-off FAIL on mutants only (76.7%); drc lvs routing ir pass; IR 0.27%
partition_route_first,2026-12-23,nre_estimator,final,0.0256,0.0,0.0058,0,0,3338.6,22606,d7ff670,sign-off FAIL on mutants (73.3%) and gatesim (lane assertion before reset); IR 0.22%
top_route_first,2026-12-23,nre_top,grt,,,,3361,,,,b9e5b5c,global route did not converge after 20 rounds; stopped
top_route_first,2026-12-23,nre_top,final,0.0587,0.0,-0.0359,2768,0,2412.7,15665,24d8bdb,overflow left to detailed route (0 violations); sign-off hold -35.9 ps at FF on tbl_ready; 2613 hold buffers
top_clock_channel,2026-12-23,nre_top,cts,,,,,,,,7901b16,planned tree: branch spread 27.6 ps at SS (was 106.7); 320 hold buffers (was 895)
top_clock_channel,2026-12-23,nre_top,grt,,,,0,,,,8bd61e9,M4-M7 held back 10%: converged in 13 rounds (was 2930 overflow); 1658 hold buffers
top_clock_channel,2026-12-23,nre_top,final,0.0778,0.0,0.0119,0,0,,15352,8bd61e9,development run; route 0 violations in 13.5 min; ECO 366 hold buffers; flat SS +17.0/+16.7 FF hold +5.9 ps
closure,2026-12-23,nre_lane,final,0.0170,0.0,0.0059,0,0,5292.2,38529,d1b9dc8,make signoff from a clean checkout: SIGNOFF PASS (27); release PASS (28)
closure,2026-12-23,nre_estimator,final,0.0256,0.0,0.0058,0,0,3338.6,22606,d1b9dc8,make signoff from a clean checkout: SIGNOFF PASS (26); release PASS (27)
closure,2026-12-23,nre_top,final,0.0778,0.0,0.0119,0,0,,15352,d1b9dc8,make signoff from a clean checkout; repeated the development run; project checks all PASS
top_hold_buffers,2026-12-24,nre_top,cts,,,,,,,,c490db8,scan chains in tree order: 135 hold buffers (was 320); with far-load feeds 92; branch spread 39.6 ps at SS
top_hold_buffers,2026-12-24,nre_top,grt,,,,0,,,,c490db8,scan order alone 834 hold buffers; with far-load feeds 539 (was 1658); lane-pin side buffers tried: hold repair -168.7 ps at u_dec_port.last_sent and DPL-0036; not in the flow
top_hold_buffers,2026-12-24,nre_top,final,0.0819,0.0,0.0120,0,0,,13708,c490db8,development run; ECO 41 hold buffers (was 366); sign-off passed all but rebuilt (committed model was the closure run's)
closure_second,2026-12-24,nre_top,final,0.0819,0.0,0.0120,0,0,,13708,c490db8,second clean make signoff from a clean checkout: SIGNOFF PASS lane 27 estimator 26 top 30; all project checks PASS; 1 h 40 min
top_clock_branches,2026-12-24,nre_top,place,,,,,,,,652623c,placement without optimize_mirroring: four runs identical (with it 3541 to 3544 cells mirrored over five runs from one scan database)
top_clock_branches,2026-12-24,nre_top,cts,,,,,,,,652623c,lane pin buffers and far-load repeaters: 159 hold buffers (was 92); lane pins 193.3 to 194.1 ps at SS; spread 44.6 ps; macro clustering 40 um and 50/100 um repeater lines tried and left out (135 to 598 hold buffers)
top_clock_branches,2026-12-24,nre_top,grt,,,,0,,,,652623c,clock_branch rule on 158 nets: worst hold before repair -28.9 ps (was -68.2; other machine -163.3); 319 hold buffers (was 539); no clock branch below M4; clocks-first global route crashed (signal 11 in addDirtyNet)
top_clock_branches,2026-12-24,nre_top,final,,,,0,0,,,652623c,from the other machine's placement: 157/272/33 hold buffers; lane pins 155.3 to 156.5 ps at SS routed; clock-tree layer check PASS
release_1_1,2026-12-24,nre_top,final,0.0524,0.0,0.0120,0,0,2267.3,13550,d90e70c,third clean make signoff: SIGNOFF PASS lane 27 estimator 26 top 30; all project checks PASS incl. clock-tree; 1 h 53 min; release runs PASS lane 28 estimator 27 top 31; port skew 27.4 ps SS (was 16.2)
top_port_skew,2026-12-24,nre_top,final,0.0564,0.0,0.0120,0,0,,13555,c591e54,development run (third clean run's build with the new ECO): far-load alignment inserted 5 delay buffers; port skew 10.2 ps SS / 13.5 TT / 15.8 FF (was 27.4 / 13.1 / 10.5); branch spread 22.9 ps SS routed (was 42.3); signoff --only timing PARTIAL with every timing group passed
top_port_skew,2026-12-24,nre_top,final,0.0740,0.0,0.0120,0,0,,,c591e54,from the other machine's placement: 4 delay buffers; port skew 15.4 ps SS / 9.6 FF; branch spread 29.0 ps SS (was 44.1); signoff --only timing PARTIAL with every timing group passed
release_1_2,2026-12-24,nre_top,final,0.0564,0.0,0.0120,0,0,2268.2,13555,f85092e,fourth clean make signoff: SIGNOFF PASS lane 27 estimator 26 top 30; all project checks PASS incl. clock-tree; 2 h 5 min; release runs PASS lane 28 estimator 27 top 31; port skew 10.2/13.5/15.8 ps SS/TT/FF; partitions and top to detailed route identical to third clean run, top final identical to development run
partition_area,2026-12-24,nre_lane,synth,,,,,,4364.8,34550,839529e,ABC mapped to the clock period (flow/synth/abc_target.script); release 1.2 had 38751
partition_area,2026-12-24,nre_estimator,synth,,,,,,2686.8,19354,839529e,ABC mapped to the clock period; release 1.2 had 22764
partition_area,2026-12-24,nre_lane,place,0.0119,0.0,0.0260,,,4775.2,34243,839529e,outline 169.344 x 112.320 um; release 1.2 placed 37941 cells at -5.1 ps
partition_area,2026-12-24,nre_estimator,place,-0.0046,-0.0079,0.0364,,,2956.5,19021,839529e,outline 44.928 x 112.320 um; release 1.2 placed 22167 cells at +20.9 ps
partition_area,2026-12-25,nre_lane,final,0.0210,0.0,0.0059,0,0,4873.1,34855,d66bc8c,development build; 109.08 um tall; SIGNOFF PASS 27; workload 43.1 mW
partition_area,2026-12-25,nre_estimator,final,0.0145,0.0,0.0091,0,0,3022.9,19427,d66bc8c,development build; 109.08 um tall; SIGNOFF PASS 26; workload 6.0 mW
partition_area,2026-12-25,nre_top,grt,0.0084,0.0,0.0099,0,,,,d66bc8c,development build; die 465.48 x 232.74 um; 374 hold buffers
partition_area,2026-12-25,nre_top,final,,,0.0120,0,0,,14066,d66bc8c,development build; sign-off FAIL on electrical (32 pins over slew; wire1159/A 708.9 ps) and rebuilt; 390 ECO hold buffers
top_hold_fences,2026-12-25,nre_top,grt,,,,,,,,4f9068b,release 1.2 tree-stage database with hold margin 80 ps: release flow failed legalization on 4109 buffers; fences lifted: 3992 buffers then RSZ-0060
top_hold_fences,2026-12-25,nre_top,grt,-0.0826,-0.4528,,,,3713.4,33387,4f9068b,stress run: hold margin 80 ps and no buffer limit; fences lifted; 20195 hold buffers placed; stage ended with status 0
top_edge_corridors,2026-12-25,nre_top,grt,,,,0,,,,c3937a1,development build with the scan_en split before its commit; corridors open; 26 overflow rounds; 39 wires along lane 1's top edge; 23 slew misses after the stage (wire1112/A 481.7 ps)
top_edge_corridors,2026-12-25,nre_top,grt,0.0130,0.0,0.0101,0,,,,e8de5d6,development build; M1 to M5 closed in the edge corridors; 36 overflow rounds; 10 wires on M6; no slew miss after the stage
fifth_clean_run,2026-12-25,nre_lane,final,0.0104,0.0,0.0042,0,0,4910.4,35187,2f77ca8,clean checkout; 21-bit path metrics; SIGNOFF PASS 27; workload 43.0 mW
fifth_clean_run,2026-12-25,nre_estimator,final,0.0145,0.0,0.0091,0,0,3022.9,19427,2f77ca8,clean checkout; SIGNOFF PASS 26; workload 6.0 mW
fifth_clean_run,2026-12-25,nre_top,grt,0.0072,0.0,0.0096,0,,,,2f77ca8,clean checkout; corridors closed on M1 to M5; 44 overflow rounds; 2 slew misses after the stage
fifth_clean_run,2026-12-25,nre_top,final,-0.0540,-0.0973,0.0121,0,0,2265.4,13580,2f77ca8,clean checkout; SIGNOFF FAIL on electrical (9 pins over slew; wire778/A 649.6 ps) slack and rebuilt; flat setup -54.0 ps
top_edge_corridors,2026-12-25,nre_top,grt,0.0414,0.0,0.0100,0,,,,d9c4a21,edge rows on the fifth clean run's partitions; 24 overflow rounds; 2 slew misses after the stage
top_edge_corridors,2026-12-25,nre_top,final,0.0907,0.0,0.0121,0,,,,d9c4a21,edge rows; signoff electrical and slack only: 1 pin over slew (wire971/A 392.2 ps)
fifth_clean_run,2026-12-25,nre_top,final,0.0907,0.0,0.0121,0,0,2254.9,13455,2c74409,top built again at 2c74409 on the fifth clean run's partitions (development build); SIGNOFF PASS 30; flat timing and project checks PASS; idle 2.16%
release_1_3,2026-12-25,nre_lane,final,0.0104,0.0,0.0042,0,0,4910.4,35187,76e3d50,sixth clean make signoff: SIGNOFF PASS 27; release run PASS 28; databases and views identical to the fifth clean run
release_1_3,2026-12-25,nre_estimator,final,0.0145,0.0,0.0091,0,0,3022.9,19427,76e3d50,sixth clean make signoff: SIGNOFF PASS 26; release run PASS 27; databases and views identical to the fifth clean run
release_1_3,2026-12-25,nre_top,final,0.0907,0.0,0.0121,0,0,2254.9,13455,76e3d50,sixth clean make signoff: SIGNOFF PASS 30; all project checks PASS; 1 h 39 min; release run PASS 31; 24 overflow rounds at global route; top databases from placement on identical to the development top at 2c74409
