run,depth,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
001,6,synth,,,,,,33070.2,40037 cells
001,8,synth,,,,,,33330.2,41421 cells
001,10,synth,,,,,,33532.2,42534 cells
001,12,synth,,,,,,33862.3,44983 cells
001,6,synth,,,,,,33066.2,39991 cells at d9c211c
001,8,synth,,,,,,33376.3,42039 cells at d9c211c
001,10,synth,,,,,,33534.2,42540 cells at d9c211c
001,12,synth,,,,,,33788.0,44099 cells at d9c211c
002,8,place,-82.4,-4888.5,-5.8,,,34859,first settings
002,8,place,-77.8,-1999.8,-8.8,,,34904,synthesis late derate 1.10
002,8,place,-67.1,-1623.1,-6.3,,,34930,and 20 ps scan setup allowance
002,8,place,-570.7,-12488.6,-6.3,,,35616,adder cells barred (rejected)
002,8,place,-44.8,-940.4,-6.2,,,34930,cfg_clk on the divider in synthesis
003,8,place,2.6,0.0,-6.3,,,34901,scan ports held in function
003,8,place,2.0,0.0,-6.1,,,34848,synthesis effort high
003,12,place,-54.1,-1004.7,-7.8,,,35538,synthesis effort high
005,8,place,10.6,0.0,-6.5,,,34846,macro rows snapped to nearest grid line; signals from M2
005,8,place,-0.4,-0.4,8.2,,,34910,port buffers
005,12,place,-52.5,-985.0,6.7,,,35576,port buffers at depth 12
006,8,cts trial,-237.1,-26071.3,-864.6,,,,plain clock mux; cfg_clk early latency through the test input
006,8,cts trial,,,-449.1,,,,test-clock arcs of the muxes disabled (same database timed again)
006,8,place,-20.1,-20.1,8.2,,,34912,test-clock arcs disabled
006,12,place,-43.7,-708.5,6.4,,,35585,test-clock arcs disabled
007,8,place,-58.2,-893.9,8.2,,,,latest RTL before setup repair
007,12,place,-67.8,-377.4,9.3,,,,latest RTL before setup repair
007,8,place,11.1,0.0,19.2,,,34969,setup repair before detailed placement
007,12,place,12.9,0.0,18.7,,,35514,setup repair before detailed placement
008,12,synth,,,,,,33789.2,kit-cell clock mux; 43911 cells
008,12,place,8.3,0.0,10.4,,,35475,kit-cell clock mux; disabled mux arcs removed; Gray buses 350 ps
009,12,cts,13.2,0.0,10.1,,,35623,SLVT trees; divider on an early tap; function repair at both corners
009,12,route,40.3,0.0,8.9,0,0,35725,first routed layout; flow's extraction
009,12,signoff,42.6,0.0,-20.8,0,130,35725,first full sign-off: structure drc slack(shift hold) electrical record fail
010,12,route,33.0,0.0,2.3,0,0,35904,both modes repaired together; test_mode buffered; slower forwarded-clock buffer
010,12,signoff,32.4,0.0,9.2,0,132,35904,second full sign-off: drc (macro abstract) and record fail
011,12,route,39.1,0.0,4.6,0,0,35911,root set by the pin; both cfg_clk_out buffers small
011,12,signoff,45.1,0.0,7.5,0,130,35911,third full sign-off with --record: SIGNOFF OPEN, drc (macro abstract) pending
012,12,signoff,45.1,0.0,7.5,0,130,35911,make signoff on a clean checkout of 7d52ddd: SIGNOFF OPEN, same figures as 011, record passes
013,12,route,39.1,0.0,4.6,0,0,35911,make final from synthesis on the fixed outline; every DEF the same as before
013,12,eco,39.1,0.0,2.8,,0,35911,empty edit list on the sign-off parasitics; eco.def equals routed.def
014,12,signoff,45.1,0.0,7.5,0,130,35911,make signoff on a clean checkout of a68a781 (release 1.0): SIGNOFF OPEN, drc pending; layout as in 013
015,12,release,45.1,0.0,7.5,0,130,35911,signoff --release on the build of 014: SIGNOFF FAIL on the pending drc row alone
016,12,eco,45.1,0.0,5.4,0,130,35911,1.1 ECO rounds on the routed 1.0 database; signoff of the ECO config: SIGNOFF OPEN drc pending; 153 cells added
017,12,signoff,45.1,0.0,5.4,0,130,35911,make signoff on a clean checkout of 7396d5a (first 1.1 candidate): both configs OPEN; cones loaded the core_rst root (spec_valid +68.9 ps)
018,12,release,45.1,0.0,5.4,0,130,35911,signoff --release of 1.1 on the build of 017: SIGNOFF FAIL on the pending drc row alone; candidate withdrawn
019,12,signoff,45.1,0.0,5.4,0,130,35911,rebuilt round with cones on the core_rst tree's branches; signoff --record of the 1.1 config: OPEN
020,12,signoff,45.1,0.0,5.4,0,130,35911,make signoff on a clean checkout of 5d8c4af (release 1.1): 1.0 rebuilt byte for byte and OPEN; 1.1 OPEN with frozen passing; 150 cells added
021,12,release,45.1,0.0,5.4,0,130,35911,signoff --release of 1.1 on the build of 020: SIGNOFF FAIL on the pending drc row alone
022,12,timing,-8.8,-41.0,5.4,0,,35911,1.1 routed layout timed with the first 1200 constraints (833.333 ps): 13 endpoints miss at SS (SRAM add and Farrow interpolator); sdc fails on the period against the 0.83333 ns target
023,12,signoff,10.2,0.0,5.4,0,130,35911,first whole sign-off of the 1200 round on the development build: 56 threshold swaps; FAIL on sdc (833.333 ps period) and on drc and record
024,12,signoff,10.2,0.0,5.4,0,130,35911,signoff --record of the 1200 config at 833.33 ps: 28 passed; drc failed as its pending row came after the run read the list
025,12,signoff,10.2,0.0,5.4,0,130,35911,make signoff on a clean checkout of ca1cacf (release 1.2): 1.0 and 1.1 rebuilt byte for byte and OPEN; speed grade 1200 OPEN with frozen passing; 56 threshold swaps
026,12,release,10.2,0.0,5.4,0,130,35911,signoff --release of speed grade 1200 on the build of 025: SIGNOFF FAIL on the pending drc row alone
027,12,signoff,31.1,0.0,9.0,0,142,35690,first 1.3 layout (1.1 RTL and 1200 constraints, 59 spare groups) and its whole sign-off at 1.2 GHz with --record: FAIL on drc alone (142 M4.S.2 markers in the SRAM abstract) before its pending row
028,12,signoff,84.9,0.0,9.0,0,142,35690,whole sign-off of the same 1.3 layout at 1.125 GHz with --record: OPEN on the pending drc row alone
029,12,signoff,31.1,0.0,9.0,0,142,35690,make signoff on a clean checkout of a61d19a (release 1.3): 1.0 1.1 and 1.2 rebuilt byte for byte and OPEN; 1.3 built and OPEN at 1.125 GHz (setup +84.9) and 1.2 GHz (+31.1) on its drc row alone
030,12,release,84.9,0.0,9.0,0,142,35690,signoff --release of quetzal_dts_13 on the build of 029: SIGNOFF FAIL on the pending drc row alone
031,12,timing,84.9,0.0,9.0,0,,35690,margins session on the 1.3 build against sign-off's timer: the router timer's joint inputs read the detector's full-adder sum arcs 15.9 ps fast at FF; every corner session now turns them off (+18.46 against sign-off's +18.41)
032,12,signoff,31.1,0.0,9.0,0,142,35690,release 1.4 metal-only round on the 1.3 DEF (27 spares, 97 pins, 56 nets) and its whole sign-off at 1.2 GHz with --record: FAIL on drc alone before its pending row
033,12,signoff,84.9,0.0,9.0,0,142,35690,whole sign-off of the same 1.4 build at 1.125 GHz with --record: FAIL on drc alone before its pending row
034,12,signoff,84.9,0.0,9.0,0,130,35690,make signoff on a clean checkout of 4cb0735: 1.0 to 1.4 DEFs rebuilt byte for byte (1.3 and 1.4 by make r13 and r14 beside it); 1.0 and 1.1 OPEN on drc; stopped during 1.2's sign-off for time
035,12,signoff,84.9,0.0,9.0,0,142,35690,both 1.4 sign-offs by hand on the build of 034: quetzal_dts_14 ERROR in routing (a tile killed when memory ran out) and OPEN drc otherwise; quetzal_dts_14_1200 killed the same way and run again alone: OPEN on drc alone
036,12,release,84.9,0.0,9.0,0,142,35690,signoff --release of quetzal_dts_14 on the build of 034: SIGNOFF FAIL on the pending drc row alone, 29 passed
037,12,signoff,84.9,0.0,9.0,0,142,35690,make signoff on a clean checkout of 4cb0735 as one command (5 h at 8 threads): 1.0 to 1.4 DEFs byte for byte; all seven configurations OPEN on the pending drc row alone; every recorded figure unchanged
038,12,signoff,55.7,0.0,7.4,0,62,35708,make c (first 2.0 layout) and the whole sign-off of quetzal_dts_c on the 1.4 bump offset clipped to the die: FAIL on drc (62 M4.S.2 in the SRAM abstract) and record (no row yet); 28 passed; make c-checks PASS after the scan tracer took clock inverters
039,12,signoff,55.7,0.0,7.4,0,62,35708,signoff --record of quetzal_dts_c on the build of 038 with the sources of the worst bump offset (22 VDD and 27 VSS bumps): ir 2.35% (VSS) and 1.88% (VDD); FAIL on drc alone since the pending row came after the run read the list; 28 passed; 18 figures recorded
040,12,signoff,55.7,0.0,7.4,0,62,35708,signoff of quetzal_dts_c at 98120b7 with the pending drc row: SIGNOFF OPEN on drc alone; 29 passed; record passed; beside run 041 at 7 threads each (33.2 GB peak)
041,12,release,55.7,0.0,7.4,0,62,35708,signoff --release of quetzal_dts_c at 98120b7: SIGNOFF FAIL on the pending drc row alone; 29 passed
042,12,signoff,,,,,130,,make signoff on a clean checkout of 98120b7 in two chains: 1.0 1.1 1.3 DEFs byte for byte; 1.0 OPEN on drc; 1.3 FAIL on frozen (no 1.1 DEF yet: the other chain builds it); stopped after 56 min and the target reordered
043,12,signoff,,,,,,,make signoff on a clean checkout of e73ea8d: stopped after 7 min with exit 2 since the 1.1 round needs the 1.0 sign-off's parasitics; no sign-off ran; the target split into two rounds
044,12,signoff,55.7,0.0,7.4,0,62,35708,make signoff on a clean checkout of 906707a in two rounds (3 h 23 min at 7 threads a job; 35.7 GB peak): 1.0 to 1.4 DEFs byte for byte and 2.0 to 9b2f7342; all eight configurations OPEN on the pending drc row alone with record passing; exit 2 in c-checks where check-views ran beside views under make -j
045,12,checks,55.7,0.0,7.4,0,62,35708,make -j 2 c-checks at 4f2718e on the build of 044: every check PASS
046,12,signoff,55.7,0.0,7.4,0,62,35708,make signoff on a clean checkout of the release commit 4f2718e (3 h 56 min at 7 threads a job; 38.0 GB peak; exit 0): 1.0 to 1.4 DEFs byte for byte and 2.0 to 9b2f7342; all eight configurations OPEN on the pending drc row alone with record passing; make c-checks every check PASS
047,12,power,,,,,,35708,power of the 2.0 layout under the 2.1 window (quetzal_dts_21 -D layout=build/c --only power): 83.956 mW (SRAMs 49.696; clock 5.331; sequential 17.431; combinational 11.497); register activity by group on a fully gated synthesis of the 1.4 RTL (make register-activity)
049,12,signoff,18.5,0.0,10.3,0,56,35708,first 2.1 attempt: synthesis gating (322 gates) and sizing after routing; whole sign-off of quetzal_dts_21: FAIL on drc (56 M4.S.2 in the SRAM abstract), goals (power_mw 82.303) and record; 27 passed
050,12,signoff,12.6,0.0,7.6,0,62,35708,second 2.1 attempt: register file gates and data enables (old sums, bank power, read word), hold margin 6 ps: power_mw 81.504; FAIL on drc, goals and record; make r21-checks found synthesis gates with test enable tied low (check-scan FAIL)
051,12,power,18.3,0.0,7.0,0,,35708,third 2.1 attempt: enables on mixer and resampler pipelines (next against present), 44504 cells: power_mw 81.955 (--only power,slack); not kept
052,12,signoff,18.7,0.0,8.3,0,64,35622,2.1 release layout (run 050 sources with every gate test enable on scan_en): whole sign-off of quetzal_dts_21 with --record: SIGNOFF OPEN on drc (64 M4.S.2 in the SRAM abstract) and goals (power_mw 81.671 against 80.5); 27 passed; make r21-checks all PASS; whole run 78.808 mW
053,12,release,18.7,0.0,8.3,0,64,35622,signoff --release of quetzal_dts_21 on the build of run 052: SIGNOFF FAIL on the pending drc row and the power goal (81.671 mW) alone, since --release allows nothing open; 28 passed, record passing
054,12,signoff,15.8,0.0,8.7,0,66,35790,2.1 with the queue error mend (eco/r21/queue_err.patch) and its bench case: whole sign-off of quetzal_dts_21 FAIL on ir (VSS 3.22% at a clock leaf and an SRAM clock buffer at the end of the channel rows against bank 4); open drc and goals (power_mw 81.837); the clock stage then moved SRAM clock buffers to the channel middle
055,12,signoff,17.8,0.0,8.7,0,66,35789,2.1 release layout with the mend (build of c117e80; the same DEF at 7 threads): SIGNOFF OPEN on drc (66 M4.S.2 in the SRAM abstract) and goals (power_mw 81.847); 27 passed; IR 2.61%; make r21-checks all PASS; whole run 78.974 mW
056,12,release,17.8,0.0,8.7,0,66,35789,make signoff THREADS=5 on a clean clone of 2a15462 (1 h 55 min): 1.0 to 2.0 byte for byte (check-release-defs PASS); 1.0 1.1 2.0 OPEN on drc alone; 2.1 DEF equal to run 055 and FAIL on record alone (that checkout held run 052's recorded figures); then make signoff-r21 r21-checks at 77314ec: 2.1 OPEN on drc and goals with 28 passed; r21-checks all PASS
057,12,signoff,18.7,0.0,8.3,0,64,35623,2.1 delivered layout: the base layout of run 052 rebuilt byte for byte and the new queue error mend made on spare group g17 in the metal layers (29 pins, 14 nets rerouted): whole sign-off of quetzal_dts_21 with --record SIGNOFF OPEN on drc (64 M4.S.2 in the SRAM abstract) and goals (power_mw 81.674; run 052 81.671); 27 passed; make r21-checks all PASS; whole run 78.812 mW
058,12,release,18.7,0.0,8.3,0,64,35623,signoff --release of quetzal_dts_21 on the build of run 057: SIGNOFF FAIL on the pending drc row and the power goal (81.674 mW) alone, since --release allows nothing open; 28 passed, record passing
059,12,release,18.7,0.0,8.3,0,64,35623,make signoff THREADS=5 on a clean clone of 54ce82e (2 h 03 min, exit 0): 1.0 to 2.0 byte for byte; 2.1 base DEF equal to run 052 and round DEF equal to run 057; 1.0 1.1 2.0 OPEN on drc alone; 2.1 OPEN on drc and goals with 28 passed and record passing; r21-checks all PASS
060,12,signoff,5.5,0.0,5.8,0,62,35454,2.1 power rounds on the mended database of run 057 (threshold round: 683 clock buffers SLVT to LVT and 8056 data cells and clock gates to a higher threshold; hold trim: 2195 of 3882 hold buffers out and 1212 nets routed again; DEF 7725682b): whole sign-off of quetzal_dts_21 with --record SIGNOFF FAIL on goals alone (power_mw 80.273 under the goal of 80.5 and the pending power row holding nothing open) and OPEN on drc (62 M4.S.2 in the SRAM abstract); 27 passed; make r21-checks all PASS but margins (-4.7 ps of shift hold at cfg_clk_out on the router's timer; sign-off +15.9 ps); whole run 77.512 mW
061,12,signoff,5.5,0.0,5.8,0,62,35454,the build of run 060 with the power row taken out of signoff/pending: whole sign-off of quetzal_dts_21 with --record SIGNOFF OPEN on drc alone (62 M4.S.2 in the SRAM abstract); 28 passed; goals pass with power_mw 80.273
062,12,release,5.5,0.0,5.8,0,62,35454,signoff --release of quetzal_dts_21 on the build of runs 060 and 061 at 074120d: SIGNOFF FAIL on the pending drc row alone (62 M4.S.2 in the SRAM abstract), since --release allows nothing open; 29 passed, goals (power_mw 80.273) and record among them
