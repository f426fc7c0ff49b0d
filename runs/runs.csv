stage,level,run,commit,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
synth,sad_partition,1,dfe316b,,,,,,6094.5,35939,C=16; 37972 cells with buffers and ties; 3953 flops; SLVT 31.4% after synthesis
place_resized,sad_partition,1,dfe316b,-1.34,-1.34,22.29,,,6089.9,37452,slow corner ideal clock; SLVT 27.1%; die 108 um at 54%; detail placement stopped at DPL-0033 (end caps in sensor blockage)
place,sad_partition,2,dfe316b,82.16,0,21.95,,,6091.6,37465,slow corner ideal clock after detail placement; SLVT 27.1%; worst path bcast_valid to u_link slot register
synth,sad_partition,sizing-c16,8af5297,,,,,,,34920,C=16 first synthesis at the final RTL; 2277 buffers and ties; 3953 flops
synth,sad_partition,sizing-c12,8af5297,,,,,,,29033,C=12 chosen by the sizing finding; 2000 buffers and ties; 3489 flops
synth,motion_stats,1,dfe316b,,,,,,,30106,28115 without 1983 buffers and 8 ties; 3737 flops; gradient 10962 cells; same netlist at 13de343
place_dp,motion_stats,1,13de343,-57.5,-525.9,17.1,,,3936.6,30832,slow corner ideal clocks estimated parasitics; hclk +722.3; 18 failing (u_merge sums); partition abstract C=16 108.2 um; die 378x291.6; placer congestion 1.16; hold read at SS with ideal clocks
place_repair,motion_stats,1,13de343,0.2,0,17.1,,,3948.6,30948,after place_repair_timing: 7 up 10 VT 116 hold buffers; SLVT 19.0%; util 61% with macros; hold read at SS with ideal clocks
place_dp,motion_stats,2,e7c1e89,-130.7,-13996.1,28.6,,,3922.1,30682,same cell counts; partition abstract C=12 100.6 um; worst u_core_status/u_config/word[0] via u_east to u_gradient/accumulator; 229 failing; hold read at SS with ideal clocks
place_repair,motion_stats,2,e7c1e89,-1.1,-2.1,28.6,,,3935.5,30812,after place_repair_timing: 10 up 15 VT 130 hold buffers; 5 failing in u_gradient; SLVT 19.1%; util 55% with macros; hold read at SS with ideal clocks
place_dp,motion_stats,3,e7c1e89,-139.9,-16491.2,18.1,,,3928.6,30743,die 362.7x278.9 from the C=12 partition (100.6 um); worst u_core_status/u_config/word[0] via u_east to u_gradient/accumulator; 249 failing; placer congestion 1.14; hold read at SS with ideal clocks
place_repair,motion_stats,3,e7c1e89,-1.8,-1.8,18.1,,,3940.0,30853,after place_repair_timing: 8 up 9 VT 110 hold buffers; 1 failing u_gradient/s1_gx[0][4]; SLVT 19.0%; util 60% with macros; hold read at SS with ideal clocks
place_dp,motion_stats,4,66e2b78,-55.1,-40055.1,,,,,,tile queue and registered merge winner; channels 11.918/11.87 um
place_repair,motion_stats,4,66e2b78,-0.4,-0.7,24.3,,,,30931,2 failing u_gradient/s1_gx from row store read data; SLVT 19.5%; util 60% with macros; hold read at SS with ideal clocks
place,sad_partition,3,bf4caea,69.07,0,14.96,,,4094.1,31895,C=12 die 100.565 um; worst of slow and fast with ideal clock; SLVT 1.8% after recovery at resize (30.2% before)
cts,sad_partition,1,bf4caea,18.88,0,15.00,,,,,stock tree: free branch 53 ps behind the gated one; 1890 hold buffers mostly on scan inputs; SLVT 0.4%
grt,sad_partition,1,bf4caea,3.54,0,15.00,0,,,,worst rst_n into the array; 124 hold buffers; not routed further
cts,sad_partition,2,0c9baa6,20.91,0,15.00,,,4238.1,32353,two delay buffers taken off each late chain; 1578 hold buffers; SLVT 0.5%
grt,sad_partition,2,0c9baa6,14.30,0,15.00,0,,4360.9,34067,slow setup 14.30 and fast hold 15.00 on global-route parasitics; 142 hold buffers; usage 21%
final,sad_partition,2,0c9baa6,42.69,0,2.81,0,0,4360.9,34067,sign-off func SS setup and FF hold; router 0 violations; SLVT 0.5%; scan_en unbuffered (69 ns slew); SIGNOFF OPEN
final,sad_partition,3,a1b1eb7,39.77,0,8.98,0,0,4304.8,32222,scan_en buffered and scan_out port buffers; SLVT 0.7%; IR 0.70%; signoff OPEN on rtl:registers only
synth,sad_partition,4,3a96f22,,,,,,4956.7,30994,packed column registers; 28992 logic cells
place,sad_partition,4,3a96f22,82.83,0,,,,,,die 100.449 um at 54.25%
cts,sad_partition,4,3a96f22,38.54,0,,,,,,1456 hold buffers; delay chains shortened to the gated registers' 368.2 ps
grt,sad_partition,4,3a96f22,12.19,0,,0,,,32373,199 hold buffers; usage 21.45%; SLVT 0.6% after recovery
final,sad_partition,4,3a96f22,28.03,0,3.62,0,0,4314.7,32373,SIGNOFF PASS; IR 0.86%; power 50.3 mW; port-register insertion 345 ps at SS
place_repair,motion_stats,5,3a96f22,37.32,0,19.79,,,,,no setup violation before repair (RSZ-0098); 244 hold buffers at ideal clocks; partition views of run 3
cts,motion_stats,trial1,3a96f22,1.25,0,-101.38,,,,,stock tree; channel leaves at the cluster's north edge; partitions' registers about 140 ps late
cts,motion_stats,trial2,3a96f22,-4.67,0,16.70,,,,,no obstruction awareness; leaf wire 204 um (355); partitions' registers 136 ps late
cts,motion_stats,trial3,3a96f22,,,-81.28,,,,,5 balance buffers to 3.3 ps; alarm_capture hold from the sensor on the macro net
cts,motion_stats,trial4,3a96f22,,,,,,,,DPL-0036 on delaybuf_4_clk 24 um inside the north-west copy
cts,motion_stats,trial5,3a96f22,-5.46,0,2.81,,,,,sensor on the register tree; legalizer reach 60 um; balance 4.4 ps
cts,motion_stats,6,df090a1,,,0.12,,,,,partition views of run 4 (100.449 um); balance -3.9 ps after 2 buffers; period 868.4 before repair
grt,motion_stats,6,df090a1,0.14,0,-12.38,0,,,,usage 8.35%; 518 hold endpoints at the pixel inputs; repair stalled at -12.4 ps (TNS -578 ps)
cts,motion_stats,7,f72495e,,,-18.21,,,,,1 um partition grid halo; balance -11.9 ps after 2 buffers; period 881.7 before repair
grt,motion_stats,7,f72495e,0.40,0,-19.28,0,,,,usage 8.34%; 608 hold endpoints; repair stalled at the pixel inputs (TNS -789 ps)
route,motion_stats,7,f72495e,,,,,3,,,366055 um of wire; 351819 vias; 3 M4 spacing markers at ring SRAM pins after 64 iterations
final,motion_stats,7,f72495e,0.81,0,-20.28,0,3,4632.5,37263,SIGNOFF FAIL: rtl routing ir drc lvs slack clocks electrical; IR 6.55%; power 278.1 mW; LVS passes once the partition GDS is merged
final,sad_partition,5,b7f6c90,28.03,0,3.62,0,0,4314.7,32373,SIGNOFF PASS with the bcast_ready budget of 660 ps
final,motion_stats,7-flat,f72495e,,,,,0,,,"signoff --only lvs,drc on the flat GDS of make flat-gds (253 cells): both pass"
grt,motion_stats,8,96fbdbc,5.46,0,7.90,0,,,,new grid and split tree with double-width clock trunks; usage 8.89%; pixel inputs worst both ways
route,motion_stats,8,96fbdbc,,,,,349,,,stopped after six iterations: Rect Only markers on M4 and M5 from the double-width trunks
grt,motion_stats,9,0948c8b,5.68,0,7.73,0,,,,trunks at default width; usage 8.82%; 332 hold buffers; pixel inputs worst both ways
route,motion_stats,9,0948c8b,,,,,3,,,368721 um of wire; 343531 vias; the 3 M4 spacing markers of run 7 at ring SRAM rd_out[0]
final,motion_stats,9,0948c8b,-37.83,-303.5,2.80,0,3,4388.7,33846,SIGNOFF FAIL: rtl ir (stale pending rows) slack electrical levels; open routing clocks; IR 1.32%; power 278.0 mW
final,sad_partition,6,0948c8b,28.03,0,3.62,0,0,4314.7,32373,SIGNOFF PASS again on the layout of run 5 after the top's RTL changed
grt,motion_stats,10,9f8c536,0.30,0,-2.90,0,,,,flow figures at global route; one-corner sessions read setup -2.2 ps at SS and hold +0.5 ps at FF (pixel inputs both); usage 8.84%; clock slew at TT 36.6 ps estimated (run 9: 73.9)
route,motion_stats,10,9f8c536,,,,,,,,detailed route killed twice by the out-of-memory killer (17.7 and 21.4 GB resident) while other sessions held over 20 GB; not started again
final,sad_partition,7,9f8c536,28.26,0,-0.36,0,0,4316.1,,make signoff from a clean checkout (partition route run 5); SIGNOFF FAIL on hold at FF (one scan path); outline from DIE_AREA since 5fbe1e5
grt,motion_stats,11,9f8c536,1.03,0,9.26,0,,,,make signoff; flow figures; one-corner sessions +1.5 ps setup at SS and +6.5 ps hold at FF
route,motion_stats,11,9f8c536,,,,,0,,,369902 um of wire; 349001 vias; 0 markers after 64 iterations (36.6 min)
final,motion_stats,11,9f8c536,-22.33,-106.7,1.86,0,0,4515.3,,make signoff; SIGNOFF FAIL on the stale pending rows of slew clock slew and routing plus levels and record; open setup (12 endpoints; ring select trees); slew worst 263.9 ps; clock slew 26.0 ps; power 278.7 mW
final,sad_partition,8,d0c9006,28.13,0,11.40,0,8,4339.4,,routed ECO round 1 on partition run 5 (225 hold buffers; router 0 markers in 894 s); sign-off routing check 8 corner-spacing and end-of-line markers
final,sad_partition,9,d0c9006,28.13,0,11.40,0,4,4339.4,,routed ECO round 2 (nets of the sign-off markers routed again; router 0 markers in 504 s); SIGNOFF OPEN on 4 corner-spacing markers in signoff/pending; IR 0.54% VDD 0.60% VSS; power 50.45 mW
grt,motion_stats,12,d0c9006,1.03,0,9.26,0,,,,run 11's tree database; u_ring wire delay derated 1.6 in global-route repair; 465 endpoints repaired; run 11's worst endpoints +67.1 and +45.7 ps without the derate
route,motion_stats,12,d0c9006,,,,,0,,,0 markers (45.1 min)
final,motion_stats,12,d0c9006,10.22,0,1.79,0,0,4515.3,,sign-off of route run 12 with the partition's ECO views; SIGNOFF OPEN (28 passed; levels open on the partition's routing row); IR 1.32%/1.34%/0.15%; power 278.8 mW; clock slew 25.2 ps
grt,sad_partition,6,c449384,11.47,0,15.00,0,,,,make signoff --release; flow figures with the flow-only 20 ps minimum delay from gated to free registers; 1717 hold buffers at the tree stage and 166 at global route
route,sad_partition,6,c449384,,,,,0,,,147088 um of wire; 0 markers after 6 optimization iterations (29.3 min)
final,sad_partition,10,c449384,31.67,0,9.63,0,0,4333.5,,make signoff --release from a clean checkout (partition route run 6); SIGNOFF PASS (29 passed) with the release bars; worst hold free to free; IR 0.60%; power 50.47 mW
route,motion_stats,13,c449384,,,,,0,,,make signoff --release on partition route run 6; 370344 um of wire; 0 markers (34.3 min)
final,motion_stats,13,c449384,-3.86,-6.6,1.61,0,0,4512.2,,top sign-off run 7; SIGNOFF FAIL on setup at SS (2 endpoints; u_scheduler timestamp select to u_merge row_queue); every other check passes; IR 1.32%/1.34%/0.15%; power 278.9 mW
eco,motion_stats,13,a47e09c,18.90,0,1.61,0,0,4512.2,,Vt ECO on route run 13 (260 cells: 203 RVT to LVT and 57 LVT to SLVT; no wire moved); top sign-off run 8 SIGNOFF PASS with the release bars (30 passed); make signoff run 3
final,sad_partition,11,f7e5d1c,31.67,0,9.63,0,0,4333.5,,make signoff run 4 (SIGNOFF_FROM=eco-vt-motion_stats) ran it again before the top; SIGNOFF PASS with the release bars; every figure equal to run 10
eco,motion_stats,13,f7e5d1c,18.90,0,1.61,0,0,4512.2,,make signoff run 4; Vt ECO repeated on route run 13; top sign-off run 9 SIGNOFF PASS with the release bars; every figure equal to run 8; 14 steps passed
route,sad_partition,7,3c38702,,,,,0,,,make signoff run 5 (release run) from a clean checkout; 6_final.odb equal byte for byte to partition route run 6 (same sha256); 147088 um of wire; 0 markers (29.7 min)
final,sad_partition,12,3c38702,31.67,0,9.63,0,0,4333.5,,make signoff run 5 on partition route run 7; SIGNOFF PASS (29 passed) with the release bars; every figure equal to run 10 but the bench's wall time
route,motion_stats,14,3c38702,,,,,0,,,make signoff run 5 on partition route run 7; 370344 um of wire; 0 markers (39.2 min)
eco,motion_stats,14,3c38702,18.90,0,1.61,0,0,4512.2,,make signoff run 5; Vt ECO on route run 14 (the same 260 cells: 203 RVT to LVT and 57 LVT to SLVT); 6_final.odb equal byte for byte to route run 13 after its Vt ECO; top sign-off run 10 SIGNOFF PASS with the release bars (30 passed); 17 of 17 steps passed
route,motion_stats,15,32ad8e0,,,,,0,,,top built again on the partition views with pin limits (partition route run 7); working tree equal to commit 32ad8e0 in every file that the flow reads; 370437 um of wire; 0 markers; final report: 0 of 476 copy pins over their limits (worst input slew 229.7 ps)
final,sad_partition,13,32ad8e0,31.67,0,9.63,0,0,4333.5,,sign-off of partition route run 7 before top sign-off run 11; SIGNOFF PASS with the release bars (29 passed); every figure equal to run 12
eco,motion_stats,15,32ad8e0,5.33,0,1.32,0,0,4532.4,,Vt ECO at a 2 ps margin on route run 15 (29 cells; the stage read -3.14 ps before and +5.46 after); top sign-off run 11 SIGNOFF PASS with the release bars (30 passed); IR 1.32%/1.34%/0.15%; power 279.0 mW; clock slew 25.7 ps
route,sad_partition,8,32ad8e0,,,,,0,,,make signoff run 6 (release 1.1) from a clean checkout; 6_final.odb equal byte for byte to partition route runs 6 and 7; views with pin limits
final,sad_partition,14,32ad8e0,31.67,0,9.63,0,0,4333.5,,make signoff run 6 on partition route run 8; SIGNOFF PASS (29 passed) with the release bars; every figure equal to run 13 but the bench's wall time
route,motion_stats,16,32ad8e0,,,,,0,,,make signoff run 6 on partition route run 8; 370437 um of wire; 0 markers
eco,motion_stats,16,32ad8e0,5.33,0,1.32,0,0,4532.4,,make signoff run 6; Vt ECO on route run 16 (the same 29 cells); 6_final.odb equal byte for byte to route run 15 after its Vt ECO; top sign-off run 12 SIGNOFF PASS with the release bars (30 passed); 17 of 17 steps passed
route,sad_partition,9,a95ab5f,,,,,0,,,make signoff run 7 (release 1.1.1) from a clean checkout; 6_final.odb equal byte for byte to partition route runs 6 to 8; views with pin limits equal to run 8's
final,sad_partition,15,a95ab5f,31.67,0,9.63,0,0,4333.5,,make signoff run 7 on partition route run 9; SIGNOFF PASS (29 passed) with the release bars; figures equal to run 14; mutants 29 of 30 (96.7%) and control 17 of 20 by the design's bench with test=ties
route,motion_stats,17,a95ab5f,,,,,0,,,make signoff run 7 on partition route run 9; 370437 um of wire; 0 markers
eco,motion_stats,17,a95ab5f,5.33,0,1.32,0,0,4532.4,,make signoff run 7; Vt ECO on route run 17 (the same 29 cells); 6_final.odb equal byte for byte to route run 16 after its Vt ECO; top sign-off run 13 SIGNOFF PASS with the release bars (30 passed); 17 of 17 steps passed
route,sad_partition,10,91efd1e,,,,,0,,,trial build beside the status crossing's repair (its flow reads no file that changed after 2373e20); 6_final.odb equal byte for byte to partition route runs 6 to 9
route,motion_stats,18,91efd1e,,,,,0,,,trial build with the repaired status crossing on partition route run 10; global-route repair stopped at -20.7 ps with u_ring's 1.6 derate (u_gradient accumulator); 0 markers
eco,motion_stats,18,91efd1e,2.90,0,2.05,0,0,4562.0,,Vt ECO on route run 18: 0 cells under its 2 ps margin (+2.90 ps setup at SS and +2.05 ps hold at FF); top sign-off run 15 without a partition report ran every check (levels failed on that; power and IR lacked the copies' 50.5 mW each)
route,sad_partition,11,91efd1e,,,,,0,,,make signoff run 8 (release 1.2) from a clean checkout; 6_final.odb equal byte for byte to partition route runs 6 to 10; views equal to run 9's
final,sad_partition,16,91efd1e,31.67,0,9.63,0,0,4333.5,,make signoff run 8 on partition route run 11; SIGNOFF PASS (29 passed) with the release bars; figures equal to run 15; twelve bench runs; mutants 29 of 30 and control 17 of 20 by the design's bench
route,motion_stats,19,91efd1e,,,,,0,,,make signoff run 8 on partition route run 11; 6_final.odb equal byte for byte to route run 18; 369568 um of wire; 0 markers
eco,motion_stats,19,91efd1e,2.90,0,2.05,0,0,4562.0,,make signoff run 8; Vt ECO on route run 19 swapped nothing (+2.90/+2.05 ps); top sign-off run 14 SIGNOFF PASS with the release bars (30 passed); IR 1.32%/1.34%/0.15%; power 278.7 mW; 17 of 17 steps passed
final,motion_stats,16,91efd1e,2.90,0,2.05,0,0,4562.0,,"signoff run --record on the build of make signoff run 8 (top route run 19, partition sign-off run 16); SIGNOFF PASS (29 passed; record not applicable while writing); wrote runs/signoff.csv with the figures of top sign-off run 14"
route,motion_stats,20,2027b4e,,,,,0,,,trial build with the repaired config crossing on partition route run 12's files; 5_3_fillcell.odb equal byte for byte to route run 21; 0 markers
eco,motion_stats,20,2027b4e,12.31,0,0.49,0,0,,,Vt ECO on route run 20: 7 cells swapped at its 2 ps margin (+0.84 ps before and +12.31 ps after at SS as the stage reads it)
final,motion_stats,17,2027b4e,,,,,,,,trial sign-off of route run 20 without a partition report and with the earlier flat GDS: drc lvs levels record failed on those; every other check passed
route,sad_partition,12,2027b4e,,,,,0,,,make signoff run 9 from a clean checkout; 6_final.odb equal byte for byte to partition route runs 6 to 11
final,sad_partition,17,2027b4e,31.67,0,9.63,0,0,4333.5,,make signoff run 9 on partition route run 12; SIGNOFF PASS (29 passed) with the release bars; figures equal to run 16
route,motion_stats,21,2027b4e,,,,,0,,,make signoff run 9 on partition route run 12; 372296 um of wire; 0 markers
eco,motion_stats,21,2027b4e,12.31,0,0.49,0,0,,,make signoff run 9; Vt ECO on route run 21 (the same 7 cells as route run 20)
final,motion_stats,18,2027b4e,12.3,0,0.3,0,0,4557.5,30941,make signoff run 9; SIGNOFF PASS (30 passed) with the release bars; IR 1.32%/1.34%/0.15%; power 278.8 mW; check-targets failed (top takes 689 ps after u_sad2/bcast_ready of a 660 ps budget); 16 of 17 steps passed
route,sad_partition,13,ffcd891,,,,,0,,,make signoff run 10 from a clean checkout; 6_final.odb equal byte for byte to partition route runs 6 to 12
final,sad_partition,18,ffcd891,31.67,0,9.63,0,0,4333.5,,make signoff run 10 on partition route run 13; SIGNOFF PASS (29 passed) with the release bars; figures equal to run 17
route,motion_stats,22,ffcd891,,,,,0,,,make signoff run 10 on partition route run 13; 5_3_fillcell.odb equal byte for byte to route runs 20 and 21; 372296 um of wire
eco,motion_stats,22,ffcd891,,,,,,,,make signoff run 10; Vt ECO stopped with a segmentation fault in its budget pass (a path object read after later find_timing_paths calls); the later steps ran on route run 22 without the ECO
final,motion_stats,19,ffcd891,0.8,0,0.3,0,0,4557.5,30941,make signoff run 10 on route run 22 without its Vt ECO; SIGNOFF PASS (30 passed) with the release bars; power 278.8 mW; check-targets failed (689 ps after u_sad2/bcast_ready of 660); 15 of 17 steps passed
eco,motion_stats,22-trial,ffcd891,12.31,0,0.49,0,0,,,repaired Vt ECO on a copy of route run 22 in the working checkout: 7 cells in the setup pass and 6 in the budget pass; make check-targets passed every target (bcast_ready share 622 ps of 660); not signed off
route,sad_partition,14,f89a814,,,,,0,,,make signoff run 11 from a clean clone with no locked limits beside it; 6_final.odb equal byte for byte to partition route runs 6 to 13; the run was stopped at the top's floorplan
final,sad_partition,19,f89a814,31.67,0,9.63,0,0,4333.5,,make signoff run 11 on partition route run 14; SIGNOFF PASS (28 passed) with the release bars; lock not applicable (no locked limits beside the clone); figures equal to run 18
route,sad_partition,15,f89a814,,,,,0,,,make signoff run 12 (release 1.2.1) from a clean checkout; 6_final.odb equal byte for byte to partition route runs 6 to 14
final,sad_partition,20,f89a814,31.67,0,9.63,0,0,4333.5,,make signoff run 12 on partition route run 15; SIGNOFF PASS (29 passed) with the release bars; figures equal to run 19
route,motion_stats,23,f89a814,,,,,0,,,make signoff run 12 on partition route run 15; 5_3_fillcell.odb equal byte for byte to route runs 20 to 22; 372296 um of wire; 0 markers
eco,motion_stats,23,f89a814,12.31,0,0.49,0,0,,,make signoff run 12; Vt ECO on route run 23: 7 cells in the setup pass and 6 in the budget pass (u_sad2/bcast_ready 688.8 ps before); the same swaps as the trial on route run 22; 6_final.odb sha256 293fe032...
final,motion_stats,20,f89a814,12.31,0,0.29,0,0,4557.5,30941,make signoff run 12 (release 1.2.1) on route run 23 after its Vt ECO; SIGNOFF PASS (30 passed) with the release bars; IR 1.32%/1.34%/0.15%; power 278.8 mW; check-targets passed (bcast_ready 622 ps of 660)
final,motion_stats,21,f89a814,12.31,0,0.29,0,0,4557.5,30941,"signoff run --record --out build/signoff_record/motion_stats on the build of make signoff run 12, started beside its flat timing; SIGNOFF PASS (29 passed; record not applicable while writing); wrote runs/signoff.csv with the figures of top sign-off run 20"
route,sad_partition,16,0319dd0,,,,,0,,,make signoff run 13 (release 1.2.2) from a clean checkout; 6_final.odb equal byte for byte to partition route runs 6 to 15
final,sad_partition,21,0319dd0,31.67,0,9.63,0,0,4333.5,,make signoff run 13 on partition route run 16; SIGNOFF PASS (29 passed) with the release bars; figures equal to run 20
route,motion_stats,24,0319dd0,,,,,0,,,make signoff run 13 on partition route run 16; 5_3_fillcell.odb equal byte for byte to route runs 20 to 23; 372296 um of wire; 0 markers
eco,motion_stats,24,0319dd0,12.31,0,0.49,0,0,,,make signoff run 13; Vt ECO on route run 24: the same 7 setup and 6 budget swaps as on route run 23; 6_final.odb sha256 293fe032... as route run 23
final,motion_stats,22,0319dd0,12.31,0,0.29,0,0,4557.5,30941,make signoff run 13 (release 1.2.2) on route run 24 after its Vt ECO; SIGNOFF PASS (30 passed) with the release bars; figures equal to top sign-off run 20; check-targets passed (bcast_ready 622 ps of 660)
route,sad_partition,17,0319dd0,,,,,0,,,make signoff run 14 (no variables) from a clean checkout; 6_final.odb equal byte for byte to partition route runs 6 to 16
final,sad_partition,22,0319dd0,31.67,0,9.63,0,0,4333.5,,make signoff run 14 on partition route run 17; SIGNOFF PASS (29 passed) with sign-off's default bars; figures equal to run 21
route,motion_stats,25,0319dd0,,,,,0,,,make signoff run 14 on partition route run 17; 5_3_fillcell.odb equal byte for byte to route runs 20 to 24
eco,motion_stats,25,0319dd0,12.31,0,0.49,0,0,,,make signoff run 14; Vt ECO on route run 25; 6_final.odb sha256 293fe032... as route runs 23 and 24
final,motion_stats,23,0319dd0,12.31,0,0.29,0,0,4557.5,30941,make signoff run 14 (no variables) on route run 25 after its Vt ECO; SIGNOFF PASS (30 passed) with sign-off's default bars; figures equal to top sign-off run 22; hand-off manifests name no release and no runs
