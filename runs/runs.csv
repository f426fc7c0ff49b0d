stage,level,run,commit,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
synth,sad_partition,1,dfe316b,,,,,,6094.5,35939,C=16; 37972 cells with buffers and ties; 3953 flops; SLVT 31.4% after synthesis
place_resized,sad_partition,1,dfe316b,-1.34,-1.34,22.29,,,6089.9,37452,slow corner ideal clock; SLVT 27.1%; die 108 um at 54%; detail placement stopped at DPL-0033 (end caps in sensor blockage)
place,sad_partition,2,dfe316b,82.16,0,21.95,,,6091.6,37465,slow corner ideal clock after detail placement; SLVT 27.1%; worst path bcast_valid to u_link slot register
synth,sad_partition,sizing-c16,8af5297,,,,,,,34920,C=16 first synthesis at the final RTL; 2277 buffers and ties; 3953 flops
synth,sad_partition,sizing-c12,8af5297,,,,,,,29033,C=12 chosen by the sizing finding; 2000 buffers and ties; 3489 flops
