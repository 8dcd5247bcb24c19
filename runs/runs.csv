run,commit,stage,placed_cells,design_area_um2,utilisation_pct,clk_core_wns_ns,clk_core_tns_ns,clk_smp_wns_ns,clk_cfg_wns_ns,hold,overflow,drc,record
place_01,working tree before 0e355fa,place,,3148652,47,-2.031,-35.703,-0.072,7.292,met (ideal clocks),0,not routed,place_01_twiddle.rst
place_02,0e355fa,place,38288,,47.07,-0.019,-0.019,0.800,6.950,met (ideal clocks),0,not routed,place_01_twiddle.rst
place_03,1fb576f,place,38281,3154526,47.07,0.216,0.000,3.601,6.808,met (ideal clocks),0,not routed,
place_04,407b078,place,38100,3154139,47.06,-0.104,-0.104,1.756,6.932,met (ideal clocks),1 (met2),not routed,
place_05,working tree after 46cab62,place (scan stitched),,,,-0.243,-0.243,1.731,6.930,met (ideal clocks),2,not routed,
place_06,f57cec6,place,,3156665,47,-0.243,-0.243,1.731,6.930,met (ideal clocks),2,not routed,cts_01_structure.rst
cts_05,c944377,cts,,3191276,48,0.056,0.000,1.795,6.420,met (+0.099 ff),,not routed,cts_01_structure.rst
grt_01,c944377,grt (stopped),,,,,,,,,18 (met2 2 met3 12 met4 4),not routed,grt_01_read_edge.rst
place_07,5bd9ff4,place,,3156665,47.10,-0.139,-0.139,1.756,6.521,met (ideal clocks),0,not routed,grt_01_read_edge.rst
grt_02,5bd9ff4,grt,,3203137,48,0.035,0.000,1.396,5.503,met (+0.094 ff),0,not routed,grt_01_read_edge.rst
route_01,5bd9ff4 with the route.tcl of 6753384,route,44223,,47.79,,,,,,0,0 router; 61 antenna nets,signoff_01.rst
signoff_01,6753384 on route_01,signoff (whole),44223,479973,47.79,-0.800,-11.2,,,-0.048 (ff),0,0 DRC; LVS clean,signoff_01.rst
route_02,c8b80cf,route,44762,,47.89,,,,,,0,0 router; 0 antenna,signoff_02.rst
signoff_02,1f8da22 on route_02,signoff (whole),44762,486731,47.89,-1.844,-16.3,,,-0.012 (shift ff),0,0 DRC; LVS clean,signoff_02.rst
place_08,f4e02da,place,43366,3219368,48,-0.839,-1.222,0.487,5.619,met (ideal clocks),0 (estimate),not routed,wire_rc_01.rst
cts_06,working tree after 8bf0be9,cts,45152,3252806,49,0.097,0.000,0.535,5.172,+0.087 (ff),,not routed,cts_02_own_tree.rst
grt_03,78e8e2e with -allow_congestion on the incremental route,grt,45007,,,,,,,,about 1000 (stopped in antenna repair: GRT-0232),not routed,grt_03_congestion.rst
grt_04,working tree after 58e1a2f (antenna repair left to route),grt,45465,,,0.024,0.000,0.198,4.352,+0.028 (ff),about 1000 (allowed),not routed,grt_03_congestion.rst
route_03,6a2601f,route (stopped),45465,,,,,,,,about 1000 at grt,221 router violations after 41 rounds,grt_03_congestion.rst
grt_05,b49f7b2,grt,,3263600,49,0.038,0.000,0.157,4.327,+0.033 (ff),244 in the layer table; 20 gcells in the report,not routed,route_04.rst
route_04,b49f7b2,route,,,,,,,,,244 at grt,0 router; 1 antenna net in OpenROAD's check,route_04.rst
signoff_03,b49f7b2 on route_04,signoff (whole),48485,546890,48.79,-0.435,-0.774,,,-0.346 (ss),244 at grt,0 DRC; LVS clean; 1 antenna net,signoff_03.rst
eco_01,534f047 on route_04,eco (stopped),,,,0.218 (own estimate before routing),0.000,,,-0.039 (ff shift; own estimate),none reported,1 router violation before the antenna rounds; stopped in the second detailed route,eco_01.rst
eco_02,working copy of 534f047 with a clock balance,eco (failed),,,,,,,,+0.169 (ss func after the balance; own estimate),congested,DRT-0352 after the first antenna round,eco_01.rst
eco_03,working copy of 534f047 with a reroute limit of 2000,eco (failed),,,,0.218 (own estimate before routing),0.000,,,-0.039 (ff shift; own estimate),congested,DRT-1231 (pin without access point),eco_01.rst
eco_04,working copy of eco_03 with a retry,eco (failed),,,,,,,,,,DRT-1231 (retry found no pin in the log),eco_01.rst
eco_05,working copy of eco_03 with the committed retry,eco (stopped),,,,0.218 (own estimate before routing),0.000,,,-0.039 (ff shift; own estimate),congested,3541 router violations after 64 rounds,eco_01.rst
eco_06a,working copy before fe637f4 (retry inside one session) on route_04,eco (stopped),,,,0.218 (own estimate before routing),0.000,,,-0.039 (ff shift; own estimate),none in the check after the incremental route,DRT-1231; the retry routed every net afresh (37136 violations after round 0),eco_02.rst
eco_06b,working copy before fe637f4 (retry in a new session) on route_04,eco (stopped),,,,0.218 (own estimate before routing),0.000,,,-0.039 (ff shift; own estimate),none in the check,3994 router violations after round 2 (met3 spacing on tree nets with the non-default rule),eco_02.rst
eco_06e,working copy before fe637f4 with the rule taken off route_04's drawn trees,eco,,,,0.218 (own estimate before routing),0.000,,,-0.039 (ff shift; own estimate),none in the check,0 router; 0 antenna in OpenROAD's check; sign-off extraction found 21 tree nets open,eco_02.rst
place_09,f792307,place,,3212123,48,-1.118,-18.839,0.407,4.954,met (ideal clocks),0 (estimate),not routed,route_05.rst
cts_07,fe637f4,cts,,3245961,48,0.077,0.000,0.193,4.631,+0.093 (ff),,not routed,route_05.rst
grt_06,fe637f4,grt,,3251243,49,0.056,0.000,0.073,4.269,+0.089 (ff),361 in the layer table,not routed,route_05.rst
route_05,fe637f4,route,,,,,,,,,361 at grt,0 router; 0 antenna in OpenROAD's check,route_05.rst
eco_07,fe637f4 on route_05,eco,,,,0.349 (own estimate on the extraction),0.000,,,+0.057 (ff shift; own estimate),none in the check after the incremental route,0 router; 0 antenna in OpenROAD's check,route_05.rst
signoff_04,65aa64c on route_05 with eco_07 (flow fe637f4),signoff (whole),48552,537098,48.65,0.349,0.000,,,+0.067 (ff shift),361 at grt,0 DRC; LVS clean; 0 antenna,signoff_04.rst
cts_08,d0e5399,cts,,3260659,49,0.083,0.000,0.455,4.566,+0.085 (clk_core min),,not routed,clock_02_tree.rst
grt_07,d0e5399,grt,,3266472,49,0.034,0.000,0.287,4.539,+0.094 (clk_core min),222 in the layer table,not routed,clock_02_tree.rst
route_06,d0e5399,route,,,,,,,,,222 at grt,0 router; 0 antenna in OpenROAD's check,clock_02_tree.rst
eco_08,2688a4b on route_06,eco,,,,0.193 (own estimate on the extraction),0.000,,,+0.100 (ff; own estimate),none in the check after the incremental route,0 router; 0 antenna in OpenROAD's check,clock_02_tree.rst
signoff_05,1feab27 on route_06 with eco_08 (flow d0e5399 through routing),signoff (whole),50131,555370,48.92,0.302,0.000,,,+0.065 (ff shift),222 at grt,0 DRC; LVS clean; 0 antenna,signoff_05.rst
eco_09,d8feb04 on route_06,eco (first round),,,,0.233 (own estimate on the extraction),0.000,,,+0.100 (ff; own estimate),none in the check after the incremental route,0 router; 0 antenna in OpenROAD's check,clock_03_balance.rst
eco_10,d8feb04 on eco_09,eco2 (second round),,,,0.183 (own estimate on the extraction),0.000,,,+0.100 (ff; own estimate),none in the check after the incremental route,0 router; 0 antenna in OpenROAD's check,eco_03_electrical.rst
signoff_06,e9b9eb0 on route_06 with eco_09 and eco_10 (flow d8feb04 for the ECO rounds),signoff (whole),50549,557980,48.96,0.297,0.000,,,+0.085 (ff),222 at grt,0 DRC; LVS clean; 0 antenna,signoff_06.rst
route_07,60282a6,route,,,,0.035 (global route estimate),0.000,,,+0.031 (global route estimate),88 at grt,0 router; 2 antenna nets in OpenROAD's check (repaired by the ECO rounds),clock_04_trunk.rst
eco_11,60282a6 on route_07,eco (first round; second stopped),,,,,,,,,none in the check after the incremental route,0 router,clock_04_trunk.rst
eco_12,36130a2 on route_07,eco (first round),,,,0.414 (own estimate on the extraction),0.000,,,+0.100 (ff; own estimate),none in the check after the incremental route,0 router,clock_04_trunk.rst
eco_13,36130a2 on eco_12,eco2 (second round),,,,0.335 (own estimate on the extraction),0.000,,,+0.100 (ff; own estimate),none in the check after the incremental route,0 router; 0 antenna in OpenROAD's check,clock_04_trunk.rst
signoff_07,d7e2980 on route_07 with eco_12 and eco_13 (flow 60282a6 through routing; 36130a2 for the ECO rounds),signoff (whole),51363,564901,49.06,0.357,0.000,,,+0.097 (ff),88 at grt,0 DRC; LVS clean; 0 antenna,signoff_07.rst
eco_14,86ef78e scripts on the signoff_07 database (eco_13 result),eco3 (touch-up trial; sign-off parasitics slack clocks electrical only),,,,0.357,0.000,,,+0.097 (ff),none in the check after the incremental route,0 router; 0 antenna in OpenROAD's check,eco_04_touchup.rst
route_08,432cd51 (clean clone; empty build folder),route,,,,0.035 (global route estimate),0.000,,,+0.031 (global route estimate),88 at grt,0 router; database bit-identical to route_07,signoff_08.rst
eco_15,b1b0b75 on route_08,eco (first round),,,,0.414 (own estimate on the extraction),0.000,,,+0.100 (ff; own estimate),none in the check after the incremental route,0 router; database bit-identical to eco_12,signoff_08.rst
eco_16,b1b0b75 on eco_15,eco2 (second round),,,,0.335 (own estimate on the extraction),0.000,,,+0.100 (ff; own estimate),none in the check after the incremental route,0 router; database bit-identical to eco_13,signoff_08.rst
eco_17,b1b0b75 on eco_16,eco3 (touch-up round),,,,0.357 (own estimate on the extraction),0.000,,,+0.097 (ff; own estimate),none in the check after the incremental route,0 router; 0 antenna in OpenROAD's check,signoff_08.rst
signoff_08,91bf69c on route_08 with eco_15 eco_16 and eco_17 (432cd51 through routing; b1b0b75 for the ECO rounds and hand-off),signoff (whole; release 1.2),51365,564938,49.06,0.357,0.000,,,+0.097 (ff),88 at grt,0 DRC; LVS clean; 0 antenna,signoff_08.rst
eco_18,a5e84a6 on release 1.2's final database (signoff_08's build),advance ECO through incremental global route,51898,,,0.357 (own estimate on the release extraction and the changed nets' estimates),0.000,,,+0.097 (ff; own estimate),GRT-0115 congestion at the incremental global route,not routed,eco_05_advance.rst
eco_19,a5e84a6 on eco_18,advance detailed route (kept wires),,,,,,,,,,"50,203 after iteration 0, 43,953 after iteration 1; stopped",eco_05_advance.rst
eco_20,working tree after a5e84a6 on eco_18 with 5876 region nets off their wires,advance detailed route,,,,,,,,,,"54,221 after iteration 0, 52,849 after iteration 1; stopped",eco_05_advance.rst
signoff_09,working tree after a5e84a6 on signoff_08's build (release inputs unchanged),signoff (whole; release 1.2),51365,564938,49.06,0.357,0.000,,,+0.097 (ff),88 at grt,0 DRC; LVS clean; 0 antenna,eco_05_advance.rst
eco_21,working tree after a5e84a6 on release 1.2's final database,advance ECO through incremental global route (stops on overflow),51898,,,0.357 (own estimate),0.000,,,+0.097 (ff; own estimate),GRT-0115; stage stopped before the detailed route,not routed,eco_05_advance.rst
eco_22,working tree after a5e84a6 (trial; cells moved to 20 um bins under 55% full; not kept),advance ECO through incremental global route,52474,,,,,,,+0.09 (ff; own estimate),GRT-0115; stage stopped before the detailed route,not routed,eco_05_advance.rst
eco_23,working tree after a6cd8d2 on release 1.2's final database (equal nets and two-net rectifications),advance ECO through incremental global route,51718,,,0.357 (own estimate),0.000,,,+0.097 (ff; own estimate),"GRT-0115; 3,555 overflow on a global route of the 794 changed nets with the release's adjustments",not routed,eco_06_advance.rst
eco_24,working tree after a6cd8d2 on eco_23,advance detailed route,,,,,,,,,,"25,021 after iteration 0, 21,868 after iteration 1; stopped",eco_06_advance.rst
eco_25,working tree after a6cd8d2 (trial; free sites under release met1 wires blocked for the legaliser; not kept),advance ECO repair,,,,,,,,,,"not routed; 555 electrical violators after eight repair rounds",eco_06_advance.rst
eco_26,working tree after a6cd8d2 (cubes; new loads of release nets on buffers at their drivers),advance ECO and detailed route,51593,,,0.357 (own estimate),0.000,,,+0.097 (ff; own estimate),GRT-0115,"5,697, 3,627, 3,223, 2,698 after iterations 0 to 3; stopped",eco_06_advance.rst
eco_27,working tree after a6cd8d2 (scan-enable and scan-link buffers; zero global-route adjustments),advance ECO and detailed route,51604,,,0.357 (own estimate),0.000,,,+0.097 (ff; own estimate),"GRT-0115; 185 overflow on a global route of the 383 changed nets",,"5,351, 3,397 after iterations 0 and 1; stopped",eco_06_advance.rst
eco_28,working tree after a6cd8d2 (scan and test enables and resets ahead of their leaves),advance ECO and detailed route,51604,,,0.357 (own estimate),0.000,,,+0.097 (ff; own estimate),GRT-0115,"5,972, 4,009 after iterations 0 and 1; 4 slew misses on a reset net on estimates; stopped",eco_06_advance.rst
eco_29,7e9a2aa on release 1.2's final database (make; resets on their leaves),advance ECO and detailed route,51604,,,0.357 (own estimate),0.000,,,+0.097 (ff; own estimate),GRT-0115,"5,525 after iteration 0, 2,573 after 3, 946 after 10, 606 after 16, 82 after 41; not converged at the record",eco_06_advance.rst
eco_30,working tree after a6cd8d2 on eco_28 with 1378 release nets of the register file's hot area off their wires (trial; not kept),advance detailed route,,,,,,,,,,"7,464 at 80% of iteration 0; stopped",eco_06_advance.rst
eco_31,working tree after 79a210d (trial; new cells off the crowded tiles; one tap for each reset tree and one for the scan enables),advance ECO and detailed route,51601,,,0.357 (own estimate),0.000,,,+0.097 (ff; own estimate),GRT-0115,"4,769 after iteration 0, 1,677 after 3, 604 after 10, 378 after 16; stopped",eco_07_advance.rst
eco_32,working tree after 79a210d (trial; eco_31 with the wires of 2428 release nets on the most crowded tiles taken off),advance ECO and detailed route,51601,,,0.357 (own estimate),0.000,,,+0.097 (ff; own estimate),GRT-0115,"16,319 after iteration 0, 4,026 after 3; stopped",eco_07_advance.rst
eco_33,15810ca (trial; the release's adjustments on the crowded tiles; flow/eco_route.tcl),advance ECO and detailed route,51601,,,0.357 (own estimate),0.000,,,+0.097 (ff; own estimate),GRT-0115,"4,738 after iteration 0, 143 after 8, 0 after 16; 44 antenna violations, 58 diodes, then 4,513 and 29 after 31 more iterations in the same session; stopped",eco_07_advance.rst
eco_34,15810ca for the ECO and 6fde923 for the route steps (by hand with make's command lines),advance ECO and detailed route,51666,,,0.357 (own estimate),0.000,,,+0.097 (ff; own estimate),GRT-0115,"0 after the first route (16 iterations) and after each of three antenna rounds (58, 5 and 2 diodes); no antenna violation",eco_07_advance.rst
signoff_10,6fde923 on eco_34 (own output folder; not recorded),signoff (whole; prs_tx_advance),51666,567668,49.10,0.357,0.000,,,-0.127 (tt; held_shift[4]),GRT-0115,0 DRC; LVS clean; 0 antenna; 27 clock pins over 150 ps at tt; one net over slew and capacitance,eco_07_advance.rst
eco_35,44fb5cb (trial; new registers and clock gates not moved off the crowded tiles),advance ECO and detailed route,51602,,,0.357 (own estimate),0.000,,,+0.097 (ff; own estimate),GRT-0115,"5,378 after iteration 0, 431 after 8; stopped; six leaves over 145 ps at tt on estimates",eco_07_advance.rst
eco_36,working tree after c9710fe (trial; new registers moved to their leaves' sinks before legalisation; not kept),advance ECO,51615,,,0.357 (own estimate),0.000,,,+0.097 (ff; own estimate),GRT-0115,"not routed; six leaves over 145 ps at tt on estimates, registers moved up to 138 um by the legaliser",eco_07_advance.rst
eco_37,working tree after aefe7cc (trial; leaves picked again after legalisation; not kept),advance ECO,,,,0.357 (own estimate),0.000,,,-0.011 (ff; own estimate),,"not routed; stage stopped in the incremental global route (STA-0361, TypeError in estimate_parasitic_net)",eco_07_advance.rst
place_10,4ecf21f (release 1.3 laid out anew; empty build folder; flow inputs unchanged through cf57d53),place,,3321860,50,-1.036,-50.349,1.052,4.515,met (ideal clocks),0 (estimate),not routed,route_09.rst
route_09,4ecf21f (as place_10),route,,3398600,51,-0.096 (global route estimate),,0.213 (global route estimate),3.739 (global route estimate),+0.078 (ff; global route estimate),205 at grt,"0 router; antenna rounds of 1,009, 57 and 7 nets, 0 left; clock insertion 4.737 ns (clk_core) and 4.796 ns (clk_smp) at ss on the extraction, trunks detoured round the delay-line channel",route_09.rst
eco_38,4ecf21f (as place_10; first ECO round on route_09),ECO round 1,,,,0.056 (own estimate on the extraction),0.000,,,+0.373 (ss; own estimate),,"0 after a DRT-1231 retry and three antenna rounds; 32 pins over the 0.5 ns slew at ss on estimates; insertion at ss 4.595 (clk_core), 4.798 (clk_smp), 4.748 ns (clk_cfg), skew 0.377 and 0.346 ns",route_09.rst
eco_39,4ecf21f (as place_10; second ECO round on eco_38),ECO round 2,,,,0.044 (own estimate on the extraction),0.000,,,"+0.351 (ss), +0.100 (ff); own estimates",,"0 after antenna rounds; 31 pins over the 0.5 ns slew at ss on estimates; insertion at ss 4.603 (clk_core), 4.791 (clk_smp), 4.672 ns (clk_cfg), skew 0.295 and 0.259 ns",route_09.rst
eco_40,4ecf21f (as place_10; touch-up round on eco_39),touch-up round,,,,-0.018 (own estimate on the extraction; 1 endpoint),,,,"+0.374 (ss), +0.092 (ff); own estimates",,"stopped after 33 buffered nets: eco_drive_net47004 follows from a violating input of _31525_; 215 pins over the 0.5 ns slew at ss on the extraction; not routed",route_09.rst
cts_09,5c15fe1 (trial; trunks 40 um clear of the macros; route_09's placement),cts to detailed route,56851,,,-0.003 (global route estimate),,0.895 (global route estimate),3.393 (global route estimate),-0.026 (ff; clk_cfg; global route estimate),224 at grt,"routed clean after antenna rounds of 991, 49 and 4 nets; insertion at ss 4.602 (clk_core), 4.255 (clk_smp), 5.043 ns (clk_cfg) on the extraction, trunks detoured west of the delay lines; not kept",route_09.rst
place_11,61d2edd (release 1.3; no delay-cell repeaters; synthesis to power grid of place_10),place,,3321098,50,-1.051,-50.722,0.964,5.473,met (ideal clocks),0 (estimate),not routed,route_10.rst
route_10,61d2edd (as place_11; trunk nets routed alone before the other nets),route,,3400260,51,"-0.216 (global route estimate around the trunks)",,0.870 (global route estimate),4.585 (global route estimate),"-0.034 (ff; grt stage estimate, 1 endpoint)","252 at grt, 47 after the trunks","0 router; antenna rounds of 47 and 3 nets, 0 left; clock insertion 4.221 ns (clk_core), 4.241 ns (clk_smp), 4.391 ns (clk_cfg) at ss on the extraction; trunk nets straight, two tree nets detoured",route_10.rst
eco_41,61d2edd (as place_11; first ECO round on route_10),ECO round 1,,,,-0.046 (own estimate on the extraction; 1 endpoint),,,,+0.330 (ss; own estimate),,"0 after antenna rounds of 42 and 1 nets; 10 pins over the 0.5 ns slew at ss on estimates, 119 on the extraction; insertion at ss 4.241 (clk_core), 4.245 (clk_smp), 4.266 ns (clk_cfg), skew 0.297 and 0.549 ns",route_10.rst
eco_42,61d2edd (as place_11; second ECO round on eco_41),ECO round 2,,,,-0.015 (own estimate on the extraction; 1 endpoint),,,,+0.388 (ss; own estimate),,"0 after antenna rounds of 11 and 1 nets; 94 pins over the 0.5 ns slew at ss on the extraction; setup +0.044 ns on the extraction; insertion at ss 4.244 (clk_core), 3.823 (clk_smp), 4.260 ns (clk_cfg), skew 0.278 and 0.230 ns",route_10.rst
eco_43,61d2edd (as place_11; touch-up round on eco_42),touch-up round,,,,+0.044 (own estimate on the extraction),,,,"+0.385 (ss), +0.100 (ff); own estimates",,"stopped after 26 buffered nets and one split leaf: 46 pins still over the 0.5 ns slew at ss on estimates (a222oi_1 outputs, a trunk hub); not routed",route_10.rst
signoff_11,61d2edd on eco_41 (own output folder; trial before the flow's final stage; not recorded),signoff (whole; release 1.3 trial),,,,,,,,"passes (slack: 66 of 66 items)",,"0 DRC; LVS clean; 0 antenna; electrical fails (119 pins over 0.5 ns at ss, worst 0.856 ns); clocks fail (10 register clock pins over 150 ps at tt, worst 150.5 ps)",route_10.rst
cts_10,6d01532 (sink regions of up to 120/80/120 leaf cells within 900 um; place_11; 6 threads),clock stage to trunks stage,,,,"-0.160 (global route estimate around the trunks)",,1.053 (same),4.669 (same),+0.047 (ff; grt stage estimate),"208 at grt, 52 after the trunks","not routed; 38, 23 and 7 taps; latest leaf outputs 3.601, 3.763 and 3.394 ns on the clock stage estimate; slowest trunk edge 0.496 ns",route_10.rst
route_11,6d01532 (as cts_10; route on 8 threads),route,,,,"-0.160 (global route estimate around the trunks)",,1.053 (same),4.669 (same),+0.047 (ff; grt stage estimate),"208 at grt, 52 after the trunks","0 router; antenna rounds of 975, 48 and 3 nets, 0 left; clock insertion 3.719 ns (clk_core), 4.263 ns (clk_smp, behind the detoured tree net clk_smp_tree_2_19_clk), 3.463 ns (clk_cfg) at ss on the extraction",route_11.rst
eco_44,480cb1f (first ECO round on route_11),ECO round 1,,,,+0.202 (own estimate),,,,"+0.443 (ss), +0.100 (ff); own estimates",,"0 after one DRT-1231 retry and antenna rounds; 9 pins over the 0.5 ns slew at ss on estimates, all on clock nets; insertion at ss 3.730 (clk_core), 4.299 (clk_smp), 3.821 ns (clk_cfg), skew 0.399 and 0.790 ns on the extraction",route_11.rst
eco_45,480cb1f (second ECO round on eco_44),ECO round 2,,,,+0.180 (own estimate on the extraction),,,,"+0.428 (ss), +0.102 (ff); own estimates",,"0 after one DRT-1231 retry and antenna rounds; 60 pins over the 0.5 ns slew at ss on the extraction; insertion at ss 3.727 (clk_core), 4.152 (clk_smp), 3.736 ns (clk_cfg), skew 0.375 and 0.394 ns",route_11.rst
eco_46,163becd (touch-up round on eco_45; a first run on c5b86b5 stopped on a 14 ps hold miss at ff),touch-up round,,,,+0.212 (own estimate),,,,"+0.441 (ss), +0.101 (ff); own estimates",,"0 misses on its estimates; 20 data nets buffered, 3 clock nets split, 15 hold buffers, 163 nets routed again with one DRT-1231 retry; trunk net clk_smp_trunk_29_clk laid again on met2",route_11.rst
signoff_12,163becd (make signoff on route_11 with eco_44 to eco_46),signoff (whole; release 1.3),58475,,50.8,+0.220 (setup; every mode),,,,"+0.015 (shift, ff)",,"0 DRC; LVS clean; 0 antenna; electrical open (4 pins over 0.5 ns at ss, worst 0.724 ns, and 2 at tt, on clk_smp_trunk_29_clk's loads); every other check passes but the pending rows of clocks, rebuilt and record, which had nothing left to fail; own checks fail clock_tree only (clk_smp insertion 4.296 ns, skew 0.667 ns at ss)",route_11.rst
place_12,7f333f2 (release 1.3 with the register file's reset mend; empty build folder),place,,3320990,50,-1.700,-23.827,0.837,5.384,met (ideal clocks),0 (estimate),not routed,route_12.rst
cts_11,a830341 (clock stage to trunks stage on place_12; tree nets of at least 400 um span routed with the trunks),clock stage to trunks stage,,,,"-0.327 (global route estimate around the trunks)",,0.295 (same),3.619 (same),+0.041 (ff; grt stage estimate),"194 at grt, 57 after the trunks","not routed; 133 nets routed alone (112 trunk and 21 tree nets), each within its detour limit",route_12.rst
route_12,a830341 (as cts_11; route on 8 threads),route,,,,"-0.327 (global route estimate around the trunks)",,0.295 (same),3.619 (same),+0.041 (ff; grt stage estimate),"194 at grt, 57 after the trunks","0 router; antenna rounds of 1,018, 51 and 7 nets, 0 left; clock insertion 3.809 ns (clk_core, skew 0.709 ns), 3.726 ns (clk_smp, skew 0.501 ns), 3.542 ns (clk_cfg) at ss on the extraction",route_12.rst
eco_47,a830341 for the ECO session and 9bfffba for its detailed route (first ECO round on route_12),ECO round 1,,,,+0.230 (own estimate on the extraction),,,,"+0.101 (ff; own estimate)",,"not routed: the detailed route stayed at 9 violations from its 39th to its 46th iteration and was stopped; again with the 30-iteration end, 10 violations beside the north-east corner of u_fft.u_dl128.u_macro, and three repair rounds on their nets left 19, 22 and 22; stopped",route_12.rst
eco_48,"a830341 for route_12 rebuilt from an empty build folder (same figures) and the ECO session; 4694663, then 8826f23 for its detailed route (first ECO round on route_12)",ECO round 1,,,,+0.230 (own estimate on the extraction),,,,"+0.101 (ff; own estimate)",,"not routed: 11 violations at the 21st iteration beside the north-east corner of u_fft.u_dl128.u_macro, as eco_47; a repair round on the 320 nets within 10 um of them left 160; stopped",route_12.rst
eco_49,"fdbf7ec (first ECO round on route_12; met1 and met2 at 0.3 of their capacity within 15 um of each macro corner in the incremental global route)",ECO round 1,,,,+0.230 (own estimate on the extraction),,,,"+0.101 (ff; own estimate)",,"not routed: the cut moved no net off the corner of u_fft.u_dl128.u_macro (150 nets with guides within 14 um of it, against 148); detailed route stopped before its first iteration",route_12.rst
eco_50,"d589279 for the detailed route (every routed signal net but the unchanged trunk and tree nets routed afresh on its guides; 14 threads) of eco_49's globally routed database",ECO round 1,,,,+0.230 (own estimate on the extraction),,,,"+0.101 (ff; own estimate)",,"not routed: the router reported 33,743 violations first and 309 at its 13th count, where the route stage reached 0 at its 14th; stopped to land, markers not read",route_12.rst
eco_51,"57c165a (route_12 built a third time on a830341's stage inputs, same figures; first ECO round, detailed route in mode full on 14 threads)",ECO round 1,,,,+0.230 (own estimate on the extraction),,,,"+0.101 (ff; own estimate)",246 (the full mode's global route),"not routed: 0 violations at the 17th iteration, then the first antenna round's detailed route (741 diodes) stopped with DRT-0352, congested input guides",route_12.rst
eco_52,"01a0f9c (first ECO round on route_12 from eco_51's ECO session; mode full in two OpenROAD runs, global route then detailed route; 14 threads)",ECO round 1,,,,+0.230 (own estimate on the extraction),,,,"+0.101 (ff; own estimate)",246 (the full mode's global route),"0 router: 0 violations at the 12th iteration and after antenna rounds of 741, 18 and 5 diodes; 133 trunk and tree nets within their limits; database lost with its machine",route_12.rst
eco_53,"01a0f9c (second ECO round on eco_52; make signoff on 14 threads)",ECO round 2,,,,"+0.038 (own estimate; -0.303 on eco_52's extraction before it)",,,,"+0.101 (ff; own estimate)",,"not finished: the changed nets' route reached 0 violations at its 11th iteration and after its first antenna round (22 diodes); the session ended in the second antenna round and its build folder was lost",route_12.rst
eco_54,"244ad7e, flow of 01a0f9c (make signoff from a clean checkout on an empty build folder; route_12 built a fourth time with the same figures; first ECO round in mode full, 14 threads)",ECO round 1,,,,+0.230 (own estimate on the extraction),,,,"+0.101 (ff; own estimate)",246 (the full mode's global route),"0 router: 0 violations at the 12th iteration and after antenna rounds of 741, 18 and 5 diodes; check_placement passed; 133 trunk and tree nets within their limits",route_12.rst
eco_55,"244ad7e, flow of 01a0f9c (second ECO round in the same make signoff; mode changed)",ECO round 2,,,,"+0.038 (own estimate; -0.303 on eco_54's extraction before it)",,,,"+0.101 (ff; own estimate)",,"0 router: 0 violations at the 11th iteration and after antenna rounds of 22 and 4 diodes and a third with none; 133 trunk and tree nets within their limits; the build was then stopped in the touch-up round (eco_56)",route_12.rst
