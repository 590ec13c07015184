run,design,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
first_synthesis,lisp_pipe,synth,,,,,not run,,"17534 standard cells, SLVT 5.7%, default ABC script"
first_synthesis,lisp_engine,synth,,,,,not run,,"38609 standard cells, SLVT 9.4%, partition black box"
lisp_pipe_mapping,lisp_pipe,synth,-134.1,-599.0,,,not run,,"default ABC script, OpenSTA without wires"
lisp_pipe_mapping,lisp_pipe,synth,263.7,0.0,,,not run,,"delay mapping, OpenSTA without wires"
lisp_pipe_mapping,lisp_pipe,global_place,-861.1,-1102080.0,-7.5,,not run,,"default ABC script; worst path scan_en, logic -478.4"
lisp_pipe_endcaps,lisp_pipe,place,,,,,not run,,"DPL-0033: 2016 endcaps inside pin keep-outs"
lisp_pipe_scan_enable,lisp_pipe,place,-721.0,-1004158.9,-7.5,,not run,18725,"scan_en buffered as a 21-buffer chain"
lisp_pipe_scan_enable,lisp_pipe,place,111.6,0.0,-7.5,0.099,not run,18675,"fanout limit 24"
lisp_pipe_place,lisp_pipe,place,88.9,0.0,-7.5,0.099,not run,18698,"present flow and RTL; utilization 50.7% of the core"
lisp_engine_floorplan,lisp_engine,global_place,,,,0.766,not run,,"did not converge in 1200 iterations; stopped"
lisp_pipe_scan,lisp_pipe,scan,,,,,not run,,"16 chains of 350 to 351 flops; flush passed on all 16, broken chain rejected"
lisp_pipe_cts,lisp_pipe,cts,42.8,0.0,-279.1,,not run,,"first tree, before repair; skew 300 ps SS, SRAM lead -268 ps SS; hold repair stopped at RSZ-0060"
lisp_pipe_cts,lisp_pipe,cts,57.3,0.0,9.2,,not run,19157,"gates moved and sized, fixed tap; SRAM lead -19 ps FF; 4538 hold buffers"
lisp_pipe_cts,lisp_pipe,cts,10.7,0.0,7.5,,not run,19145,"measured tap; SRAM lead +62 ps FF, skew 95 ps SS; 2279 hold buffers"
lisp_pipe_cts,lisp_pipe,cts,14.2,0.0,10.0,,not run,19137,"north strip floorplan; SRAM lead +52.5 ps FF, skew 64 ps SS; 4406 hold buffers"
lisp_pipe_cts,lisp_pipe,cts,18.3,0.0,7.4,,not run,19120,"final floorplan; SRAM lead +46 ps FF (RLOC), skew 99 ps SS; 4088 hold buffers"
lisp_pipe_route,lisp_pipe,global_route,,,,1429,not run,,"first floorplan after tree, adjustment 0.10, 10 iterations; trial"
lisp_pipe_route,lisp_pipe,global_route,,,,709,not run,,"north strip at placement, adjustment 0.25, 10 iterations; trial"
lisp_pipe_route,lisp_pipe,global_route,,,,135,not run,,"north strip after tree, adjustment 0.05, 30 iterations; trial"
lisp_engine_place,lisp_engine,global_place,,,,0.096,not run,,"fences for north, south and channels 1, 3 and 5; converged at iteration 371, 1 min"
lisp_engine_place,lisp_engine,place,-1070.4,-143085.8,41.6,,not run,311364,"estimate; merged reset register drives every pipe; north region 64.4%"
lisp_pipe_route,lisp_pipe,global_route,10.1,0.0,5.9,0,not run,19280,"final floorplan (north strip, gaps of 12 um), adjustment 0.10; after repair, SS and FF; 1015 hold buffers"
lisp_engine_reset,lisp_engine,synth,,,,,not run,,"38520 standard cells, four reset_stage modules kept apart"
lisp_engine_reset,lisp_engine,global_place,,,,0.098,not run,,"reset stages fenced in their own channels; converged at iteration 367, 1 min"
lisp_engine_reset,lisp_engine,place,-444.4,-118273.1,41.6,,not run,311346,"estimate; placement parasitics; test_mode net left unbuffered"
lisp_engine_reset,lisp_engine,place,-292.7,-23360.4,40.3,,not run,311346,"estimate; global-route parasitics without clk, 5 extra iterations, route overflow 51"
lisp_engine_reset,lisp_engine,place,-172.4,-11627.4,40.4,,not run,311351,"estimate on global-route parasitics; test_mode buffered; placement estimate -338.4 ps"
lisp_pipe_pins,lisp_pipe,global_route,11.3,0.0,-9.9,0,not run,19307,"north pins over 190 um; after repair, SS and FF in one session; eight threads"
lisp_pipe_pins,lisp_pipe,route,,,,0,0,,"16 iterations allowed, 0 violations after 52 min"
lisp_engine_paths,lisp_engine,place,-234.8,-112162.2,40.7,,not run,311258,"placement estimate; reset from channel stages, registered occupancy and pointer mask, precomputed credits"
lisp_engine_paths,lisp_engine,place,-334.7,-6679.4,40.7,52,not run,311258,"global-route estimate; pass-through segments on M3 in the estimate"
lisp_pipe_clock,lisp_pipe,cts,13.6,0.0,9.9,,not run,19162,"SRAM clock feeds only; clock-pin slew 158.4 ps at SS on 69 pins, skew 64.4 ps, SRAM lead 22.2 ps FF"
lisp_pipe_clock,lisp_pipe,cts,9.8,0.0,9.7,,not run,19255,"gate clones over 80 um and split leaves; slew 53.9 ps, skew 105.8 ps, SRAM lead -9.5 ps FF"
lisp_pipe_clock,lisp_pipe,global_route,-15.7,-74.4,-67.1,0,not run,19447,"gate clones: hold repair stopped (RSZ-0064) on update bus registers; route stopped"
lisp_pipe_clock,lisp_pipe,cts,22.9,0.0,9.9,,not run,19174,"split leaves without clones; slew 67.4 ps SS, 8 pins over 60 at TT, skew 87.3 ps, SRAM lead 22.2 ps FF"
lisp_pipe_clock,lisp_pipe,global_route,14.7,0.0,-23.8,0,not run,19309,"after repair, SS and FF in one session"
lisp_pipe_clock,lisp_pipe,route,,,,0,2,,"16 iterations allowed, 2 violations left (M4 short and spacing at the level-5 SRAM) after 53 min"
lisp_engine_place_repair,lisp_engine,place,-151.0,-6505.2,40.7,,not run,311176,"layer-aware global-route estimate; placement estimate -235.7 ps"
lisp_engine_place_repair,lisp_engine,place,-142.1,-7298.7,40.7,,not run,311176,"setup repair at placement; placement estimate -231.2 ps"
lisp_engine_place_repair,lisp_engine,place,-207.8,-37669.9,40.0,,not run,311215,"has_token registered; worst path the bucket reset fanout; placement estimate -230.4 ps"
lisp_engine_scan,lisp_engine,scan,,,,,not run,,"24 chains (20 on clk, 4 on apb_clk) of 172 to 476 flops; flush passed on 152 chains, broken chain 130 rejected"
lisp_pipe_signoff,lisp_pipe,signoff,28.1,0.0,-38.5,0,2,3884.6,"second routed run, commit 60302f5: 24 checks pass; open hold, clocks (slew 289.6 ps TT), slew, IR 1.196%, routing (2)"
lisp_engine_clock,lisp_engine,place,-232.3,-88087.6,,,not run,311120,"estimate; placement against the routed partition's views (second routed run)"
lisp_engine_clock,lisp_engine,cts,,,,,not run,,"stock builder with partition pins as sinks: register path 1940 ps, partition pin 969 ps, setup skew 959 ps; rejected"
lisp_engine_clock,lisp_engine,cts,-2622.8,,-93.2,,not run,,"spine with pads: 13188 hold buffers, legalisation with padding stopped after 50 min"
lisp_engine_clock,lisp_engine,cts,-2574.1,-74179.5,-66.0,,not run,312352,"bands fed by a tree, partition lead 370 to 411 ps; 10122 hold buffers; worst setup on scan-out ports"
lisp_pipe_eco,lisp_pipe,eco,-94.8,-525.3,-9.6,,2,,"47 clock drivers resized, hold margin 15 ps at three corners, 2288 hold buffers; input-port setup lost"
lisp_pipe_eco,lisp_pipe,eco,18.8,0.0,7.7,,0,19313,"no clock sizing, hold margin 8 ps, 61 hold buffers, every net routed again from its guides"
lisp_pipe_signoff,lisp_pipe,signoff,-1.0,-1.0,7.7,0,0,3889.0,"ECO run, commit 61fc49b: 22 checks pass with lvs, drc and routing; open setup (-1.0 ps, 1 endpoint), clocks (slew 285.5 ps TT), slew, IR 1.196%"
lisp_engine_clock,lisp_engine,global_route,-683.7,-23297.2,-43.4,,not run,,"bands fed by a tree; setup after setup repair, hold before hold repair; repair not finished"
lisp_engine_route,lisp_engine,place,-232.3,-88113.5,,,not run,311120,"partition views after its ECO; north fence 63.8%"
lisp_engine_route,lisp_engine,cts,-549.6,-35508.2,-49.1,,not run,312321,"chains as stripes north to south; 10353 hold buffers, about half on scan shift paths; legalised at 300 x 40 um"
lisp_engine_route,lisp_engine,global_route,-349.0,-7114.4,-32.1,1,not run,,"before the stage's repair; one gcell with an overflow of 1 left to the detailed router"
lisp_pipe_outline,lisp_pipe,global_place,,,,,not run,,"outline 281.2 x 130 um at RTL freeze; utilization 52.3%, floorplan check passes"
lisp_pipe_outline,lisp_pipe,cts,23.1,0.0,9.8,,not run,19150,"flow unchanged at 281.2 um; slew 195.9 ps TT, 31 pins over 60, skew 103.8 ps SS, SRAM lead 19.7 ps FF (RLOC), drop 1.19% by grid analysis"
lisp_pipe_outline,lisp_pipe,global_route,15.7,0.0,9.9,0,not run,19274,"flow unchanged at 281.2 um, after repair; before repair -120.0/-36.8 ps; slew 251.3 ps TT on 98 pins at the global-route estimate"
lisp_pipe_outline,lisp_pipe,cts,10.4,0.0,9.8,,not run,19235,"ungated registers taken off before the tree: slew 46.6 ps TT, skew 192.6 ps SS, 564 port registers over 45 ps, SRAM lead 23.4 ps FF"
lisp_pipe_outline,lisp_pipe,global_route,-175.7,-30582.3,-54.5,,not run,,"same tree, before repair; stopped during hold repair"
lisp_pipe_outline,lisp_pipe,cts,10.5,0.0,9.8,,not run,19157,"ungated registers moved to taps after the tree: slew 46.6 ps TT, 0 pins over 60, skew 103.2 ps SS, 12 port registers over 45 ps, SRAM lead 29.8 ps FF (RLOC), drop 0.84%"
lisp_pipe_outline,lisp_pipe,global_route,15.3,0.0,7.0,0,not run,19294,"after repair, before repair -95.5/-71.7 ps; global-route estimate: slew 53.0 ps TT, 0 pins over 60, 3 port registers over 45 ps, SRAM lead 22.7 ps FF (locator)"
lisp_engine_route,lisp_engine,global_route,-352.2,-6657.4,-19.8,1,not run,,"short clock nets without the double-spacing rule; before the stage's repair"
lisp_engine_route,lisp_engine,global_route,-67.1,-313.0,-3.6,1,not run,,"the repair's own figures before the last incremental route; 48 buffers removed, 185 cells resized, 26 hold buffers"
lisp_pipe_outline,lisp_pipe,route,,,,0,2,,"frozen outline rebuilt from synthesis at 3be7833; detailed route 26.4 min at 8 threads, 2 violations"
lisp_pipe_outline,lisp_pipe,eco,12.9,0.0,5.9,,0,19304,"137 hold buffers, every net routed again, 0 violations"
lisp_pipe_outline,lisp_pipe,signoff,12.9,0.0,5.9,0,0,3879.7,"SIGNOFF OPEN, 26 passed: open clocks (slew 60.44 ps on 1 pin, port skew 54.9 ps on 12), electrical (9 pins); IR 0.73%"
lisp_engine_first_pass,lisp_engine,place,-230.3,-88112.5,,,not run,,"291.2 um die on the partition's views after its tree; north fence 65.7%"
lisp_engine_first_pass,lisp_engine,cts,-379.7,-43672.4,-55.8,,not run,303314,"setup with scan_en low, hold with it free; 12680 hold buffers at a cap of 22% (15% stopped at 10772 and -111.4 ps)"
lisp_engine_first_pass,lisp_engine,global_route,-451.5,-26317.0,-25.9,2252,not run,303314,"ten congestion iterations, 1538 gcells over in the north region; no repair"
lisp_engine_first_pass,lisp_engine,route,,,,,164592,,"two detailed-route iterations at 14 threads, 71 min; 177292 violations after the first"
lisp_engine_first_pass,lisp_engine,gds,,,,,not run,,"filled and streamed with the partition's GDS merged in, 196 cells"
lisp_engine_first_pass,lisp_engine,signoff,-553.1,,-229.2,,78284,10332,"whole run without drc at 9c48bb7's configuration: 50030 shorts, IR 12.51%/8.18%, 20 checks pass or fail on stale pending rows"
lisp_engine_routed_views,lisp_engine,place,-296.8,-90574.4,,,not run,,"routed partition views, 45 um north region (die 1167 um); north fence 43.1%"
lisp_engine_routed_views,lisp_engine,cts,-137.4,-33225.7,-40.7,,not run,303253,"spine repeated at band centres: bands 1265.4-1283.3 ps, pins 876.5-897.3 ps; 11592 hold buffers"
lisp_engine_routed_views,lisp_engine,global_route,-67.6,-3628.3,-14.8,0,not run,303253,"ten congestion iterations, no repair; no congestion report written"
lisp_engine_routed_views,lisp_engine,route,,,,,1,,"17 detailed-route iterations at 14 threads, 79 min; 35420 after the first, one M3 spacing marker left"
lisp_pipe_closure_1,lisp_pipe,eco,18.5,0,-106.8,0,7,36556,"commit df11d57; ECO resized 26 clock drivers; SRAM clock feed rerouted 527 um; sign-off FAIL (slack, lvs, routing)"
lisp_pipe_closure_2,lisp_pipe,eco,14.2,0,6.7,0,7,36556,"commit 6405764; clock drivers kept; sign-off FAIL (routing 7, lvs 1 short, drc 2 M4.S.1), port skew 81.7 ps"
lisp_engine_third_pass,lisp_engine,global_route,-31.6,-507.8,-18.9,0,,339830.4,"commit 6405764; stages in channels 2 and 6, new grid, 3605 hold buffers after the tree; estimates on the partition's first closure-run views"
lisp_pipe_closure_3_preeco,lisp_pipe,route,15.1,0,-7.6,0,1,36556,"commit d6626f1; routed database judged without the ECO; sign-off: port skew 66.7 ps on 2, slew 2 pins at 0.3227 ns, 1 route short; lvs, drc, sram_hold pass"
lisp_pipe_closure_3,lisp_pipe,eco,4.2,0,7.3,0,3,36556,"commit d6626f1; feed repeaters, port groups in rounds, pin-column adjustment, 64 route iterations; sign-off open: routing 3, lvs 1 short, port skew 67.0 ps on 2"
lisp_engine_third_pass_sl,lisp_engine,global_route,-15.6,-716.3,-21.9,0,,339830.4,"commit d893cbd; super-low port-leg repeaters; estimates on the partition's second closure-run views; -23.0 ps before the swap"
lisp_pipe_closure_4,lisp_pipe,eco,6.6,0,4.8,0,0,36556,"commit ca136d8; ECO on the third run's routed database: port registers judged as sign-off counts them, own clock buffers, M5 kept out inside SRAM pin edges, 5% slew margin; SIGNOFF PASS"
lisp_engine_third_pass_routed,lisp_engine,route,-64.6,-2722,-86.7,0,1,339830.4,"commit ec8fc82; routed on the partition's third closure-run views, sign-off before the ECO: IR 50.7% on one channel row (1.70% elsewhere), port skew 50.5 ps on 78, 56 slew pins; lvs, gatesim pass"
lisp_engine_fourth_views_grt,lisp_engine,global_route,-33.5,-1285.8,-21.8,0,,339830.4,"commit f6b8a0f; rebuilt on the partition's signed-off fourth closure-run views, grid halo 0.5 um; worst class scan_in to partition scan_in; no pass-through path failing"
lisp_pipe_closure_5,lisp_pipe,eco,40.8,0,5.8,0,0,36556,"commit 7c10708; fourth run's ECO with the port-path steps (three of scan_in[13]'s hold buffers off, 24 cells sized to 60 ps at SS); SIGNOFF PASS"
lisp_engine_spine_rule_routed,lisp_engine,route,-53.2,-733.8,-34.6,0,1,339830.4,"commit 7c10708; spine under a spacing rule, fourth closure-run views, sign-off before the ECO: IR within 2.0%, port skew 46.2 ps on 12, 54 slew pins, 1 M2 short; levels, drc pass"
lisp_engine_fifth_views_grt,lisp_engine,global_route,-17.3,,-25.1,0,,339830.4,"commit 7c10708; rebuilt on the partition's fifth closure-run views with the spine rule; worst class scan_in into partition scan_in pins"
lisp_engine_fifth_views_routed,lisp_engine,route,-65.3,-1220.9,-35.4,0,3,339830.4,"commit 7c10708; routed on the partition's fifth closure-run views with the spine rule (16 iterations, 2 h 11 min, 14 threads); the ECO stage's extraction before its edits, worst over SS TT FF; worst class pt_in, whose west-edge bits took M3 hops in the side strip (review case T4)"
lisp_engine_fifth_views_eco,lisp_engine,eco,-128.0,-2408.8,-24.6,0,1,339830.4,"commit a7402ac; 1,208 hold buffers, 85 repair cells, every net routed again (1 h 58 min, 14 threads), 1 M6 spacing marker; the ECO's own figures, no sign-off run; worst scan_in[128] to a policer chain head behind five ECO hold buffers at the far end of a 192 um port wire"
lisp_pipe_margin_trial,lisp_pipe,eco,42.0,0,-0.7,0,0,36556,"port-path margin 95 ps by sizing, not taken (flow changes not kept); whole sign-off with drc: SIGNOFF FAIL on hold at FF (scan_in[15], -0.73 ps); hdr_ready setup +48.4 ps against +61.0 in the fifth run"
lisp_engine_t4_grt,lisp_engine,global_route,-13.6,-602.9,-37.4,0,,339830.4,"commit d7ee7a7; fifth closure-run views, repeaters kept off the side strips (T4), reset multiplexer homed whole (T5), band offsets 29/21/10 (T6); worst class scan_in into partition scan_in pins; hold worst pt_in at FF -18.7 ps on 496 (one corner loaded)"
lisp_pipe_rebuild,lisp_pipe,eco,40.8,0,5.8,0,0,36556,"commit 04cff7b (the partition's flow as at 7c10708), rebuilt from an empty build folder at eight threads in 2 h 8 min; whole sign-off with drc: SIGNOFF PASS, recorded again on c223e46 with the same 17 figures"
lisp_engine_t7_grt,lisp_engine,global_route,-17.7,-531.0,-41.9,1,,339830.4,"commit 9e2e064; rebuilt partition views, scan ports over their chains' ends (T7); worst setup hdr_ready into partition pins, then scan_in and desc_data port paths behind hold buffers; hold pt_in at SS -41.9 ps on 512; one gcell over by one (net12898 over partition 0)"
lisp_pipe_closure_6,lisp_pipe,eco,35.7,0,4.1,0,0,36556,"commit 3a3cb56; fifth run's ECO with 60 ps of hold at FF on the input ports' branches that spare the setup (448 buffers); SIGNOFF PASS, recorded on 9276fd1; hdr_ready hold +57.9 ps (+23.3), desc_data setup +50.2 ps (+114.9)"
lisp_engine_t9_grt,lisp_engine,global_route,-13.9,-375.0,-31.0,0,,339830.4,"commit 3a3cb56; sixth closure-run views (input port hold, T9), edge pins at the partition pins (T8), scan ports over their chains (T7); 1,808 hold buffers after the tree (4,467 on the fifth run's views); worst scan_in to a top chain head; hold pt_in at SS on 512"
