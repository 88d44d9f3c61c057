run,level,commit,stage reached,WNS (ns),TNS (ns),hold WNS (ns),overflow,DRC,logic cells,area,record
trial-1,fec_part,working tree before c72814c,placement,-0.328,-2.305,--,--,--,"48,952","1.04 mm2 cells, 58% util",trial_1.rst
trial-1,fec_top,working tree at e51e3e9,global placement + repair_design,-9.751,"-34,763",--,--,--,"79,129",--,trial_1.rst
trial-2,fec_part,RTL 0be0520 with the flow of 7fac1c7,placement,+0.109,0,--,--,--,"28,923","0.80 mm2 cells, 59% util, 1137 x 1244 um",trial_2.rst
trial-2,fec_top,RTL 332a805 with the flow of 7fac1c7,placement,-0.776,-764.9,--,--,--,"56,532","8.73 mm2 with macros, 77% util, 4820 x 2408 um",trial_2.rst
route-1,fec_part,RTL 0be0520 with the flow of 7fac1c7 and flow/route.mk,global route (detailed route stopped),-0.175,-0.687,-0.036 (fast),0,--,"28,923","0.82 mm2 cells after the tree",part_route_1.rst
trial-3,fec_top,39fd27f,placement,-1.820,"-2,026.9",--,--,--,"57,130","8.74 mm2 with macros, 77% util",trial_3.rst
trial-4,fec_top,21c29af,placement,-0.363,-7.4,--,--,--,"62,460","5920 x 2960 um, 51% util",trial_4.rst
trial-5,fec_top,706516d,placement,-0.132,-1.1,--,--,--,"62,622","5920 x 2960 um, 51% util",top_route_1.rst
route-2,fec_part,"051fb6a (to detailed route), 92dd2cb to 17ccdcd (ECO, finish)",GDS and full sign-off run,-0.559 (sign-off),-10.61,-0.101 (shift fast),0,0,"28,918","898,003 um2 cells, 66% util, 1412 x 1002 um",part_route_2.rst
top-route-1,fec_top,"706516d RTL, flow 92dd2cb and 7442b52",global route (stopped),-7.123 (tree),"-2,422.7",-1.420 (tree),"20,509",--,"62,622","8.99 mm2 with blocks, 52% util",top_route_1.rst
top-route-2 (equal fields),fec_top,"706516d RTL, flow 33f6a3a to 3040168",detailed route (stopped),-9.821 (global route estimate),"-1,381.2",-1.309 (global route estimate),149,"5,749 (pass 7)","62,622","banks on end, three 1,564 um fields",top_route_2.rst
top-route-2,fec_top,"706516d RTL, flow 349bac5 to b610634, final database reconnected as b324ae3 does",one-pass route to GDS and a partial sign-off run,-7.429 (sign-off),"-3,224",-1.886 (sign-off slow),22,"49,719 (one pass; full route stalled at 5,614)","62,622","9.04 mm2 with blocks, 52% util, 600 um side fields",top_route_2.rst
route-3,fec_part,"26f9dcd (make part-views from a clean clone, 7 threads), views at 2e1aa4e",GDS and full sign-off run,-0.204 (sign-off),-1.70,-0.065 (shift fast),0,0,"33,127 synthesized","896,762 um2 cells, 66% util, 1412 x 998 um (one row under the frozen outline)",part_route_3.rst
top-route-3,fec_top,"706516d RTL, top-route-2 placement and tree, global route 8d743d3 and d0be8a6, detailed route 80225e5 (11 threads)",GDS and sign-off runs (drc and lvs not finished),-9.112 (flow extraction),"-4,550",-5.135 (global route estimate),6,0,"62,622","9.05 mm2 with blocks, 52% util, route-2 partition",top_route_3.rst
route-4,fec_part,"3c88763 (make part-views from a clean clone, 7 threads)",GDS and full sign-off run,-0.468 (sign-off),-2.34,-0.082 (shift fast),0,0,"33,127 synthesized","901,922 um2 cells, 66% util, 1412 x 1002 um (frozen outline)",part_route_4.rst
top-route-4,fec_top,"706516d RTL, flow 3c88763 with the floorplan of 9814523 (8 threads), route-4 partition",GDS and full sign-off run,-5.932 (sign-off),"-1,602",-3.153 (shift output hold),115,"0 (flow); 2 in sign-off's drc","62,622","9.07 mm2 with blocks, 53% util, bank columns 190 um apart",top_route_4.rst
make-signoff-1,fec_part,"aa4ea00 (make signoff from a clean clone, 13 flow threads)",GDS and full sign-off run,-0.468 (sign-off),-2.34,-0.082 (shift fast),0,0,"33,127 synthesized","901,922 um2 cells, 66% util, 1412 x 1002 um (frozen outline); the same layout as route-4",make_signoff_1.rst
make-signoff-1,fec_top,"aa4ea00 (make signoff from a clean clone, 13 flow threads), make-signoff-1 partition",GDS and full sign-off run,-4.668 (sign-off),"-1,953",-2.944 (shift output hold),530,"0 (flow); 1 in sign-off's drc","62,622","9.07 mm2 with blocks, 53% util, bank columns 190 um apart",make_signoff_1.rst
buffer-1,fec_part,"35dcd20 (RTL of db1d043, make part-synth, 3 threads)",synthesis,--,--,--,--,--,"30,771 (35,998 synthesized)","593,147 um2 cells without buffers and SRAM, about 54% util at the frozen outline (estimate)",partition_buffer.rst
top-trunk-1,fec_top,"working tree before 428dc5f, tree step alone on make-signoff-1's placement (3 to 4 threads)",clock tree (estimate),--,--,--,--,--,"62,622","registers at a mean of 2.35 to 3.15 ns by trunk variant; partition pins within 0.012 ns (Metal5 wire model)",top_trunk_1.rst
top-trial-15,fec_top,"0ad9f4f flow on trial 14's placement (guide region, fanout trees; 5 and 6 threads), route-4 partition views",global route,-3.160 (global-route estimate),"-1,945",-1.049,2,--,"62,622","9.27 mm2 with blocks, 54% util; tree step -0.620 ns",top_trial_15.rst
top-trial-16,fec_top,"5c073af flow from trial 14's global placement (6 threads), route-4 partition views",global route,-3.366 (global-route estimate),-749,-0.590,0,--,"62,622","registers p10/p50/p90 2.45/2.76/3.16 ns, partition pins 1.738 to 1.760 ns (global-route estimate)",top_trial_16.rst
top-trial-17,fec_top,"a26c80f flow from trial 14's global placement (7 threads), route-4 partition views",global route with an antenna round,-3.074 (global-route estimate),-475,-0.417,0,--,"62,622","registers p10/p50/p90 2.50/2.86/3.33 ns, partition pins 1.828 to 1.850 ns; 1,561 jumpers and 596 diodes at global route",top_trial_16.rst
route-5a,fec_part,working tree before 5cad6b8 on route 4's placed database (5 threads),global route,-0.260,-4.201,+0.048,0,--,"33,127 synthesized","933,066 um2 cells, 69% util",part_route_5.rst
route-5b,fec_part,"working tree before 5cad6b8, without the ring tree levelled",global route,-0.139,-0.428,+0.050,0,--,"33,127 synthesized","940,844 um2 cells, 69% util",part_route_5.rst
route-5c,fec_part,5cad6b8 on route 4's placed database (5 threads),global route,-0.546,-30.595,+0.052,0,--,"33,127 synthesized","940,050 um2 cells, 69% util",part_route_5.rst
route-5d,fec_part,"working tree with an SRAM port tap at the root, nets over 400 um split",tree and repair,+0.207,0,+0.050,--,--,"33,127 synthesized","982,668 um2 cells, 72% util",part_route_5.rst
route-5e,fec_part,"flow of 35dadb9 on route 4's placed database (5 threads), one incremental ECO round","GDS; sign-off slack, clocks, electrical, equiv, routing, lvs",-0.112 (sign-off),-0.182,+0.031 (sign-off),0,"0 (flow); 46 unrouted nets (routing, lvs)","33,127 synthesized","971,067 um2 cells, 71% util, 1412 x 1002 um (frozen outline)",part_route_5.rst
route-5e-2,fec_part,"route 5e's final database and the same ECO round once more by hand (5 threads)","GDS and sign-off slack, clocks, electrical",+0.051 (sign-off),0,+0.031 (sign-off),0,"0 (flow); route 5e's 46 unrouted nets and its own new ones not checked","33,127 synthesized","971,125 um2 cells, 71% util",part_route_5.rst
route-5f,fec_part,"e69b316's ECO round on route 5e's routed database (5 threads)","6_final.odb; sign-off slack, electrical",-0.942 (sign-off),-40.76,--,0,"0 (flow), every net routed","33,127 synthesized","971,094 um2 cells, 71% util",part_route_5.rst
part-trial-6,fec_part,"0925e84 from a clean clone (RTL of c5ae4d3, partition tree of the partition strand, 10 threads)",global route (failed),+0.192 (after the tree),0,+0.071,634,--,"735,203 um2 synthesized","77% util after the tree at the frozen outline, 518 gate copies",part_trial_6.rst
part-trial-7,fec_part,f92843f from a clean clone (8 threads) to the tree's repair; global and detailed route with the derating of 2735236; fill and stream-out without the routed ECO,"GDS and sign-off groups (--only, no bench)",-0.414 (sign-off),-13.24,+0.004 (shift fast),0,0 (sign-off drc and lvs pass),"735,203 um2 synthesized","878,750 um2 cells, 72% util at the frozen outline; clock latency 1.823 ns, skew 0.581 ns",part_trial_7.rst
top-trial-18,fec_top,"placement 4ddec41, tree and global route c07b38a (6 threads), route-4 partition views",global route,-2.340 (global-route estimate),-336,-0.876,0,--,"62,622","rebuffer chains taken out (73 cells at placement, 54 after the tree); partition pins 2.485 to 2.507 ns",top_trial_16.rst
top-trial-19,fec_top,"4ff778d global route on trial 18's tree (6 threads), route-4 partition views",global route,-1.805 (global-route estimate),-373,-0.375,0,--,"62,622","worst tenth of nets kept off detours; partition pins 2.076 to 2.098 ns",top_trial_16.rst
top-trial-20,fec_top,"7b5d176 from the grid (6 threads), route-4 partition views",global route,-1.334 (global-route estimate),-731,-1.244,0,--,"62,622","bank port cells beside their pins; partition pins 1.598 to 1.620 ns; 38 pins over limits",top_trial_16.rst
part-trial-7-eco1,fec_part,"first incremental ECO round (eco_round.tcl of 254950e, from a clone of 8499357, 6 threads) on part-trial-7's routed database","GDS; full sign-off run",-0.157 (sign-off),-0.426,+0.044 (sign-off),0,"0 (sign-off drc, lvs and routing pass)","35,997 synthesized","880,730 um2 cells, 72% util; 604 nets routed again; 8 slew and 14 capacitance pins",part_trial_7.rst
part-trial-7-eco2,fec_part,"second incremental ECO round (254950e) on part-trial-7-eco1","GDS; full sign-off run",-0.021 (sign-off),-0.021,pass (sign-off),0,"0 (sign-off drc, lvs and routing pass)","35,997 synthesized","881,080 um2 cells, 72% util; 132 nets routed again; 8 slew, 8 capacitance and 5 clock pins (151.5 ps)",part_trial_7.rst
top-trial-22,fec_top,"tree step of 6b8b695 on top-trial-20's placement (4 threads), route-4 partition views; detailed route 8 threads, no routed ECO","GDS; sign-off groups (--only)",-2.915 (sign-off; -1.725 at global route),"-2,301",-1.167 (sign-off),0,0 (flow),"62,622","no clock driver copies; 610 antenna nets; 13 slew and 9 capacitance pins",top_trial_16.rst
top-trial-23,fec_top,"6b8b695 from the floorplan (6 threads) on part-trial-7-eco1's views",global route,-1.099 (global-route estimate),-210,-0.686,0,--,"62,622","partition pins 1.681 to 1.694 ns",top_trial_16.rst
part-trial-7-eco3,fec_part,"third incremental ECO round, resizing only (eco_size.tcl and eco_round.tcl of 0a3d6ae), on part-trial-7-eco2; repair 4 threads, route 6","GDS; full sign-off run with --record",+0.154 (sign-off),0.000,+0.050 (sign-off),0,"0 (sign-off drc, lvs and routing pass)","35,997 synthesized","881,169 um2 cells, 72% util; 68 nets routed again, 13 on guides over their pins; SIGNOFF PASS (29 groups)",part_trial_7.rst
top-trial-23-route,fec_top,"top-trial-23 detail-routed (route step of d5384e8, 8 threads) on part-trial-7-eco3's views, no routed ECO","GDS; sign-off groups (--only)",-1.501 (sign-off),-561.8,-0.978 (sign-off; functional -0.429),0,"0 (flow); lvs without edge faults","62,622","16.55 m of wire; 585 antenna nets; 18 slew, 6 capacitance and 158 clock pins",top_trial_16.rst
top-trial-23-eco1,fec_top,"one routed round that only resizes, in sign-off's view (eco_round.tcl and eco_size.tcl of 7596ff8; repair 4 threads, route 8) on top-trial-23-route","GDS; sign-off groups (--only)",-0.920 (sign-off),-298.4,-0.501 (sign-off; functional -0.477 fast),0,0 (flow),"62,622","4,826 nets routed again, 754 diodes, 39 antenna nets; 20 slew, 1 capacitance and 161 clock pins",top_trial_16.rst
top-trial-23-guides,fec_top,"the route session of top-trial-23-eco1 again on its repair database, unchanged nets kept on their guides (eco_round.tcl of e91161d, 7 threads)","GDS; sign-off groups (--only)",-0.866 (sign-off),-285.0,+0.014 (sign-off; every hold passes),0,"0 (flow); sign-off drc clean","62,622","61 unchanged nets put back on their guides (9 clock nets); 18 slew, 0 capacitance and 162 clock pins; 25 antenna nets",top_trial_16.rst
top-trial-24,fec_top,"e91161d from the floorplan (6 threads) on part-trial-7-eco3's views; sizing at global route (def5437's grt_size.tcl) in a session of its own on the step's database","global route; detailed route (def5437, 8 threads)",-0.989 (global-route estimate after the sizing; -1.794 as routed),-538,-0.138,0,"0 after 10 passes (flow)","62,622","791 placer buffers off the bank pins, 2,796 bank port cells moved; 1,058 gate copies; 68 cells resized at global route",top_trial_16.rst
top-trial-24-eco1,fec_top,"one routed size round, guides kept (eco_round.tcl and eco_size.tcl of def5437; 8 threads) on top-trial-24","GDS; sign-off groups (--only, levels among them)",-1.066 (sign-off),-630.4,+0.042 (sign-off; every hold passes),0,"0 (flow); lvs and levels pass; sign-off drc clean","62,622","no slew or capacitance pin; 7 clock pins over 150 ps; port skew core_clk 0.850 ns; 42 antenna nets",top_trial_16.rst
top-trial-24-eco2,fec_top,"second routed round, the resizer's full repair in sign-off's view, guides kept, detours boxed (eco_round.tcl of def5437; repair 6 threads, route 8) on top-trial-24-eco1",route session; no sign-off run,-0.869 (the flow's extraction in the next round; -0.586 at the end of its repair),-69.2,+0.053 (flow),0,"0 after 8 passes (flow)","62,622","103 buffers, 506 cells resized, 114 pin swaps; 5 antenna nets",top_trial_16.rst
top-trial-24-eco3,fec_top,"third routed round: size only, shift delay cells off the functional side of scan links, links split, up to three antenna rounds (eco_round.tcl and scan_links.tcl of 310ebcc, route session of 92ba641; 8 threads) on top-trial-24-eco2","GDS; sign-off groups (--only), drc",-0.551 (sign-off),-43.8,+0.050 (sign-off; every hold passes),0,"0 (flow); sign-off drc clean","62,622","301 setup endpoints; 0 antenna nets; no slew or capacitance pin; 7 clock pins over 150 ps; port skew core_clk 0.848 ns",top_trial_16.rst
top-trial-24-eco4,fec_top,"fourth routed round, full repair again, links fed from their first non-repeater driver (scan_links.tcl and eco_round.tcl of 6aa2c54; 8 threads) on top-trial-24-eco3, own build folder","GDS; sign-off groups (--only); no drc",-1.612 (sign-off),-30.5,+0.049 (sign-off; every hold passes),0,"0 (flow); drc not run","62,622","155 setup endpoints; 37 buf_1 rebuffer cells in series on the worst path; 0 antenna nets",top_trial_16.rst
top-trial-26,fec_top,"trial 24's tree, then the repair after the tree, shift hold with the scan links split and global route of 310ebcc (6 threads)",global route,-0.953 (global-route estimate after the sizing),-337.8,-0.050,0,not routed,"62,622","590 scan links missing hold, 368 split; 751 hold buffers (821 in trial 24)",top_trial_16.rst
top-trial-25,fec_top,"trial 24's flow with ABC's speed script (ABC_AREA = 0 in a copy of the configuration, not committed; 6 threads)",placement,-0.614 (placement repair; +0.018 in trial 24),-24.1,--,--,not routed,--,"104,381 synthesized cells against 129,535; stopped after placement",top_trial_16.rst
top-trial-27a,fec_top,"fourth routed round: size repair with clock offsets at clock gates and a leaf buffer (clock_offsets.tcl of d356d74's first form; 6 threads) on top-trial-24-eco3, own build folder",repair (route session stopped),+0.037 (round's own view),--,--,--,not routed,"62,622","143 of 163 gates with a failing input took delay cells (0.12 to 0.73 ns); settings went into trial 28",top_trial_16.rst
top-trial-27b,fec_top,"as 27a with the full repair (6 threads)",repair (route session stopped),-0.067 (round's own view),-0.176,+0.051,--,not routed,"62,622","75 buffers; stopped for 27a's size repair",top_trial_16.rst
top-trial-28,fec_top,"fourth routed round: size repair, clock offsets at clock gates, port registers aligned, leaf buffer (clock_offsets.tcl and eco_round.tcl of d356d74; 6 and 7 threads) on top-trial-24-eco3, own build folder","GDS; sign-off groups (--only); no drc, lvs or levels",-0.666 (sign-off),-22.3,-0.028 (sign-off; shift fast),0,"0 (flow); drc not run","62,622","79 setup endpoints; core_clk port skew and clock-pin slew pass; scan_clk port skew 1.392 ns; fanout 9, 395 fF and one 2.618 ns slew from the round's scan links",top_trial_16.rst
top-trial-29,fec_top,"fifth routed round: size repair, chains' first registers aligned, round 4's link buffers moved (eco_round.tcl, clock_offsets.tcl and scan_links.tcl of 94893c8 with unique names; 8 and 10 threads) on top-trial-28, own build folder","GDS; sign-off groups (--only); no drc, lvs or levels",-0.007 (sign-off),-0.007,+0.001 (sign-off; every hold passes),0,"0 (flow); drc not run","62,622","1 setup endpoint; every clock item passes; 2 registers at 610 fF against 600, a fanout of 9",top_trial_16.rst
top-trial-30,fec_top,"sixth routed round: size repair, link buffers beside their drivers, gate-copy enables off full nets (scripts of ae867bc; 8 and 10 threads) on top-trial-29, own build folder","GDS; full sign-off run with --record (d6558a1)",+0.094 (sign-off),0,-0.088 (sign-off; shift fast; functional hold passes),0,"1 TM1.b marker (sign-off drc)","62,622","SIGNOFF FAIL, 26 groups pass; open: shift hold on 4 links, gate-level test_mode runs, one TopMetal1 spacing fault",top_trial_16.rst
top-trial-31,fec_top,"dfc8515's RTL from synthesis, the top's flow as committed (6 threads), on partition trial 8's placed views",global route (stopped there by design),-1.472 (flow),-207.7,-0.290 (flow),0,not routed,"131,690 synthesized","53% placed, 55% after the tree; 364 antenna nets before 487 diodes",top_trial_31.rst
part-trial-8,fec_part,"dfc8515's partition from synthesis, the flow as committed (8 threads; detailed route again at 12)","global route; detailed route stopped twice (session end in its antenna round, then for the input restart and codeword buffer changes to the RTL)",+0.070 (flow; global route),--,+0.071 (flow; after the tree),0,"0 after about 4 h 40 min at 8 threads, before the antenna round (no database kept)","36,052 synthesized","72% at global route, 5.30 m",part_trial_8.rst
part-trial-9,fec_part,"b84053f's partition (shared blocks) from synthesis, the flow as committed (14 threads to the tree, 7 at global route, 12 in detailed route)","global route; detailed route at 107 violations after 20 passes, still running at landing",-0.013 (flow; global route),-0.036 (flow; global route),+0.053 (flow; global route),0,"107 after pass 20 (no routed database)","37,526 synthesized","75% at global route, 5.66 m",part_trial_9.rst
part-trial-10,fec_part,"6108c68's partition (checkout of 6251485) from synthesis, the flow of b26c065 with narrow supply stacks (14 threads to placement, 12 after; run s18)","detailed route and two antenna rounds; final and GDS without the routed rounds, sign-off groups (--only, no bench, coverage, mutants, record); routed rounds running at landing",-0.907 (sign-off; -0.647 flow at global route),-22.19 (sign-off),+0.018 (sign-off; shift fast),0,"0 (flow); sign-off drc passes","37,477 synthesized","75% at global route, 5.60 m; SIGNOFF FAIL 23 groups pass, open: setup on 96 endpoints, 10 slew and 15 capacitance pins",part_trial_10.rst
top-trial-32,fec_top,"6251485's top from synthesis on partition trial 10's placed views, the top's flow with the fanout-tree bar of 8530566 (3 threads; run s18)",global route (not routed),-2.221 (flow),-761.1,-0.864 (flow),0,not routed,"133,357 synthesized","53% placed (-0.294 ns), 55% after the tree (-0.596 ns); 32a with beat_tag[2] on an H-tree: -2.280 ns placed, -2.811 ns at global route",top_trial_32.rst
