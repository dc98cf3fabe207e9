run,rtl_commit,design,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,utilization,record
part_synth_1,fcb33ac,subarray_corr N_LANES=2,synthesis,,,,,,402502,25275,,part_synth_1.rst
part_lanes_1,1130053,subarray_corr N_LANES=1,synthesis,,,,,,337051,19683,,part_synth_1.rst
part_lanes_2,1130053,subarray_corr N_LANES=2,synthesis,,,,,,400525,25019,,part_synth_1.rst
part_lanes_3,1130053,subarray_corr N_LANES=3,synthesis,,,,,,400525,25019,,part_synth_1.rst
part_lanes_4,1130053,subarray_corr N_LANES=4,synthesis,,,,,,640177,39352,,part_synth_1.rst
part_place_1,1130053,subarray_corr N_LANES=2,placement,0.201,0.000,-0.582,0,not run,490704,28684,0.483,part_place_1.rst
top_synth_1,77dc98f,compass_acq,synthesis,,,,,,367813,19935,,top_place_1.rst
top_place_1,36ba888,compass_acq,placement,0.285,0.000,,not run,not run,,,,top_place_1.rst
top_place_2,77dc98f,compass_acq,placement,0.623,0.000,-0.529,0,not run,456837,23178,0.681,top_place_1.rst
part_route_1,c1b35e1,subarray_corr N_LANES=2,routed,0.310,0.000,0.086,0,0,505452,29584,0.492,part_route_1.rst
part_signoff_1,c1b35e1,subarray_corr N_LANES=2,sign-off,0.200,,0.077,,0,505452,29584,0.492,part_route_1.rst
part_eco_1,c1b35e1,subarray_corr N_LANES=2,sign-off,0.200,,0.085,,0,506011,29647,0.493,part_eco_1.rst
top_cts_1,c1b35e1,compass_acq,clock tree,0.607,0.000,0.100,,,,,,top_route_1.rst
top_route_1,c1b35e1,compass_acq,final,0.285,0.000,0.061,0,0,,,,top_route_1.rst
top_signoff_1,c1b35e1,compass_acq,sign-off,0.317,,0.047,0,59,485878,,,top_route_1.rst
top_signoff_2,c1b35e1,compass_acq,sign-off,0.113,,0.046,0,not run,,,,top_route_1.rst
part_resize_1,c1b35e1,subarray_corr N_LANES=2,final,0.255,0.000,0.091,0,0,,28692,0.542,part_resize_1.rst
part_route_2,c1b35e1,subarray_corr N_LANES=2,sign-off,0.177,,0.080,0,0,503514,29595,0.542,part_route_2.rst
top_route_2,c1b35e1,compass_acq,sign-off,0.305,,0.061,0,0,481966,25250,,top_route_2.rst
part_eco_2,c1b35e1,subarray_corr N_LANES=2,sign-off,0.177,,0.080,0,0,503507,29594,0.542,part_eco_2.rst
top_route_3,4fabf17,compass_acq,sign-off,0.151,,0.066,0,0,495450,,,top_route_3.rst
part_close_1,c1b35e1,subarray_corr N_LANES=2,sign-off,0.177,,0.080,0,0,503507,29594,0.542,close_1.rst
top_close_1,4fabf17,compass_acq,sign-off,0.151,,0.066,0,0,495500,26274,,close_1.rst
handoff_1,fcbcbb8,compass_acq and subarray_corr,hand-off views,,,,,,,,,handoff_1.rst
release_1,fcbcbb8,compass_acq and subarray_corr,release sign-off,0.151,,0.066,0,0,,,,release_1.rst
taps_0,4fabf17,compass_acq 1.0,supply-tap check,,,,,,,,,taps_0.rst
taps_1,4fabf17,compass_acq tap ECO,sign-off without bench,0.151,,0.066,0,0,495500,26274,,taps_1.rst
taps_drc_1,4fabf17,compass_acq tap ECO,DRC with the extra rules,,,,,0,,,,taps_drc_1.rst
part_close_2,c1b35e1,subarray_corr N_LANES=2,sign-off,0.177,,0.080,0,0,503507,29594,0.542,close_2.rst
top_close_2,4fabf17,compass_acq,sign-off,0.151,,0.066,0,0,495500,26274,,close_2.rst
taps_close_2,4fabf17,compass_acq tap ECO,sign-off,0.151,,0.066,0,0,495500,26274,,close_2.rst
release_2,9483dab,subarray_corr and compass_acq tap ECO,release sign-off and hand-off views,0.151,,0.066,0,0,,,,release_2.rst
part_framed_1,aca7c08,subarray_corr framed ECO,ECO routed (router's extraction),-2.058,-30.590,0.092,0,0,,,,framed_1.rst
part_framed_2,aca7c08,subarray_corr framed ECO,ECO routed (router's extraction),0.215,0,0.092,0,0,,,,framed_1.rst
part_framed_signoff,aca7c08,subarray_corr framed ECO,sign-off,0.101,,0.081,0,0,509055,29911,0.545,framed_1.rst
top_framed_1,aca7c08,compass_acq framed ECO,ECO routed (router's extraction),-4.637,-179.931,-0.054,0,0,,,,framed_1.rst
top_framed_3,aca7c08,compass_acq framed ECO,ECO routed (router's extraction),-1.760,-93.745,0.050,0,0,,,,framed_1.rst
top_framed_7,aca7c08,compass_acq framed ECO,slack in sign-off,-0.318,,0.066,0,0,,,,framed_1.rst
top_framed_8,aca7c08,compass_acq framed ECO,slack in sign-off,-0.180,,0.066,0,0,,,,framed_1.rst
top_framed_9,aca7c08,compass_acq framed ECO,slack in sign-off,0.004,,0.066,0,0,,,,framed_1.rst
framed_drc_1,b1fb9c5,compass_acq framed ECO,DRC with the extra rules,,,,,0,,,,close_4.rst
part_close_3,b1fb9c5,subarray_corr framed ECO,sign-off,0.101,,0.081,0,0,509055,29911,0.545,close_3.rst
top_close_3,b1fb9c5,compass_acq framed ECO,sign-off,0.025,,0.066,0,0,509389,27365,,close_3.rst
part_close_4,d81d16e,subarray_corr framed ECO,sign-off,0.101,,0.081,0,0,509055,29911,0.545,close_4.rst
top_close_4,d81d16e,compass_acq framed ECO,sign-off,0.025,,0.066,0,0,509389,27365,,close_4.rst
release_3,d81d16e,subarray_corr and compass_acq framed ECO,release sign-off and hand-off views,0.025,,0.066,0,0,,,,release_3.rst
part_close_5,4c6f04e,subarray_corr framed ECO,sign-off,0.101,,0.081,0,0,509055,29911,0.545,close_5.rst
top_close_5,4c6f04e,compass_acq framed ECO,sign-off,0.025,,0.066,0,0,509389,27365,,close_5.rst
mutant_proof_1,d81d16e,subarray_corr framed RTL,port proofs of mutants 99 and 105,,,,,,,,,mutant_proof_1.rst
framed_model_1,d81d16e,compass_acq model,framed tracking before and after the window and gate,,,,,,,,,framed_model_1.rst
lp_r12_part,4c6f04e,subarray_corr framed (release 1.2),power goal,,,,,,,,,lp_power_1.rst
lp_r12_top,4c6f04e,compass_acq framed (release 1.2),power goal,,,,,,,,,lp_power_1.rst
lp_ports_1,93f91dc,subarray_corr and compass_acq RTL (release 1.2 against build/lp),port trace against release 1.2,,,,,,,,,lp_ports_1.rst
lp_layout_1,a974793,subarray_corr and compass_acq 1.3 layout attempts,layout attempts with power by group,,,,,,,,,lp_layout_1.rst
part_lp_close_1,ac9c1b4,subarray_corr 1.3,sign-off,0.203,,0.076,0,0,507651,30125,0.544,lp_close_1.rst
top_lp_close_1,ac9c1b4,compass_acq 1.3,sign-off,0.309,,0.088,0,0,505009,26594,,lp_close_1.rst
lp_release_1,ac9c1b4,subarray_corr and compass_acq 1.3,release sign-off and hand-off views,0.203,,0.076,0,0,,,,lp_release_1.rst
lp_drc_1,998b5a0,compass_acq 1.3,DRC with the kit's extra rules,,,,,0,,,,lp_release_1.rst
r12_check_1,6c05cdd,subarray_corr and compass_acq framed (release 1.2),make signoff-1.2 from a clean clone,0.025,,0.066,0,0,,,,lp_close_1.rst
via_em_1,ac9c1b4,subarray_corr and compass_acq 1.3,current density of the vias per cut,,,,,,,,,via_em_1.rst
area_flow_1,7d5c188,subarray_corr and compass_acq 1.3 layouts with the 1.4 RTL,own checks hand-off N_LANES and CI of release 1.4's targets,,,,,,,,,area_flow_1.rst
area_r13,ac9c1b4,subarray_corr and compass_acq 1.3 layouts,area goals (failing),,,,,,,,,area_1.rst
area_compare_1,136b5ef,subarray_corr and compass_acq 1.4 against 1.3,release comparison on own stimulus,,,,,,,,,area_compare_1.rst
part_area_layout_1,5edf134,subarray_corr 1.4 attempt 1,sign-off,0.292,,0.099,0,0,436138,25762,0.549,area_layout_1.rst
top_area_layout_1,5edf134,compass_acq 1.4 attempt 1,sign-off,0.160,,0.068,0,0,508892,26620,,area_layout_1.rst
top_area_layout_2,a707bcd,compass_acq 1.4 attempt 2,sign-off,0.193,,0.023,0,0,508966,27004,,area_layout_1.rst
part_area_close_1,0bb3db2,subarray_corr 1.4,sign-off,0.292,,0.099,0,0,436138,25762,0.549,area_close_1.rst
top_area_layout_3,ab1ca20,compass_acq 1.4 attempt 3,sign-off,0.218,,0.075,0,0,506459,26915,,area_layout_1.rst
top_area_close_1,0bb3db2,compass_acq 1.4,sign-off,0.218,,0.075,0,0,506459,26915,,area_close_1.rst
area_release_1,0bb3db2,subarray_corr and compass_acq 1.4,release sign-off and hand-off views,0.218,,0.075,0,0,,,,area_release_1.rst
area_drc_1,ab1ca20,compass_acq 1.4,DRC with the kit's extra rules,,,,,0,,,,area_release_1.rst
r13_check_2,3d39b42,subarray_corr and compass_acq 1.3,make signoff-1.3 from a clean clone,0.203,,0.076,0,0,,,,area_close_1.rst
g160_r14,0bb3db2,subarray_corr and compass_acq 1.4 layouts,160 MHz grade (failing),-0.6012 / -0.6598,-59.68 / -54.88,0.0988 / 0.0747,,,436138 / 506459,,,g160_1.rst
part_g160_a1,394c8d7,subarray_corr 1.5 at 6.25 ns,final (sign-off timing and power),0.015,,0.088,0,,448760,,0.530,g160_layout_1.rst
part_g160_a2,394c8d7,subarray_corr 1.5 at 6.25 ns,global route (stopped),-0.124,,,,,,,,g160_layout_1.rst
part_g160_a3,707c656,subarray_corr 1.5 at 6.25 ns,final (sign-off timing and power),0.172,,0.088,0,,448860,,0.530,g160_layout_1.rst
top_g160_a1,394c8d7,compass_acq 1.5 at 6.25 ns,global route (stopped),-0.229,,,,,,,,g160_layout_1.rst
top_g160_a2,707c656,compass_acq 1.5 at 6.25 ns,global route (stopped),-0.203,,,,,,,,g160_layout_1.rst
top_g160_a3,89386d9,compass_acq 1.5 at 6.25 ns,final (sign-off timing),0.171,,0.080,0,,510950,,,g160_layout_1.rst
top_g160_b2,dbb9b49,compass_acq 1.5 at 6.25 ns,global route (stopped),-0.462,-1.155,,,,,,,g160_layout_1.rst
top_g160_b3,dbb9b49,compass_acq 1.5 at 6.25 ns,global route (stopped),-0.088,-0.198,,,,,,,g160_layout_1.rst
top_g160_b4,dbb9b49,compass_acq 1.5 at 6.25 ns,final (flow),0.054,,0.082,0,,,,,g160_layout_1.rst
top_g160_b5,dbb9b49,compass_acq 1.5 at 6.25 ns,final (sign-off timing),-0.073,-0.123,0.072,0,,,,,g160_layout_1.rst
top_g160_b6,481b4b4,compass_acq 1.5 at 6.25 ns,final (sign-off timing and power),0.149,,0.077,0,,511973,,,g160_layout_1.rst
g160_close_1,cbdb927,subarray_corr and compass_acq 1.5,make signoff from a clean clone,0.172 / 0.149,,0.088 / 0.077,0,0,448861 / 511973,26994 / 27802,0.530,g160_close_1.rst
r14_check_1,25ca987,subarray_corr and compass_acq 1.4,make signoff-1.4 from a clean clone,0.292 / 0.218,,0.099 / 0.075,0,0,,,,g160_close_1.rst
r14_check_2,481b4b4,subarray_corr and compass_acq 1.4,make signoff-1.4 from a clean clone,0.292 / 0.218,,0.099 / 0.075,0,0,,,,g160_close_1.rst
r11_check_1,25ca987,subarray_corr and compass_acq 1.0 and the tap ECO,make signoff-1.1 from a clean clone,,,,0,0,,,,g160_close_1.rst
g160_release_1,cbdb927,subarray_corr and compass_acq 1.5,release runs and make handoff,0.172 / 0.149,,0.088 / 0.077,0,0,,,,g160_release_1.rst
g160_drc_1,cbdb927,compass_acq 1.5,DRC with the kit's extra rules,,,,,0,,,,g160_release_1.rst
top_mend_m1,2dd80d0,compass_acq 1.5.1 at 6.25 ns,final (sign-off timing),-0.204,-0.495,0.048,0,,,,,mend_layout_1.rst
top_mend_m2,eda8f9b,compass_acq 1.5.1 at 6.25 ns,final (sign-off timing) after the ECO's hold trim,0.105,,0.048,0,,,,,mend_layout_1.rst
top140_mend_m1,2dd80d0,compass_acq 1.4.1 at 7.1428 ns,final (sign-off timing),0.287,,0.082,0,,,,,mend_layout_1.rst
part_r151_close_1,d41b821,subarray_corr 1.5.1,sign-off,0.172,,0.088,0,0,448861,26994,0.530,mend_close_1.rst
top_r151_close_1,d41b821,compass_acq 1.5.1,sign-off,0.105,,0.048,0,0,520809,27998,,mend_close_1.rst
r151_close_1,d41b821,subarray_corr and compass_acq 1.5.1,make signoff from a clean clone,0.172 / 0.105,,0.088 / 0.048,0,0,448861 / 520809,26994 / 27998,0.530,mend_close_1.rst
part_r141_close_1,d41b821,subarray_corr 1.4.1,sign-off,0.292,,0.099,0,0,436138,25762,0.549,mend_close_1.rst
top_r141_close_1,d41b821,compass_acq 1.4.1,sign-off,0.287,,0.082,0,0,513003,27276,,mend_close_1.rst
r141_close_1,d41b821,subarray_corr and compass_acq 1.4.1,make signoff-1.4 from a clean clone,0.292 / 0.287,,0.099 / 0.082,0,0,436138 / 513003,25762 / 27276,0.549,mend_close_1.rst
r151_release_1,d41b821,subarray_corr and compass_acq 1.5.1,release runs and make handoff,0.172 / 0.105,,0.088 / 0.048,0,0,,,,mend_close_1.rst
r141_release_1,d41b821,subarray_corr and compass_acq 1.4.1,release runs and make handoff HANDOFF_RELEASE=1.4,0.292 / 0.287,,0.099 / 0.082,0,0,,,,mend_close_1.rst
noisy_1,3d82fa4,compass_acq 1.5.1 and 1.4.1 RTL,framed tracking with weak noise on the other beams (and release 1.5 at 160 MHz),,,,,,,,,mend_close_1.rst
r151_drc_1,d41b821,compass_acq 1.5.1,DRC with the kit's extra rules,,,,,0,,,,mend_close_1.rst
r141_drc_1,d41b821,compass_acq 1.4.1,DRC with the kit's extra rules,,,,,0,,,,mend_close_1.rst
r13_mend_1,cccd821,subarray_corr and compass_acq 1.3 on the mended RTL,make signoff-1.3 from a clean clone (top failed record: wire length),0.203 / 0.172,,0.076 / 0.047,0,0,,,,mend_close_1.rst
directed_2,0747ab4,compass_acq 1.5.1 and 1.4.1 RTL (and release 1.5 at 160 MHz),clk_stop_reset_tb with write and early-request trials: passes on both mended grades and fails before the mend,,,,,,,,,directed_2.rst
r12_mend_1,f73751b,subarray_corr and compass_acq framed (release 1.2) on the mended RTL,make signoff-1.2 from a clean clone (framed top failed: the framed ECO no longer fits),0.101 / -0.180,,0.081 / 0.087,0,0,,,,mend_close_1.rst
directed_3,9ee835d,compass_acq RTL at 160 and 140 MHz from f9689b1 (and from 8fe71e2 before the floor mend),floor_rise_tb (floor seeded on zeros or weak noise then noise of -300 to 299): no detection in the window on both mended grades and 24 to 31 a variant before the mend,,,,,,,,,directed_3.rst
top_floor_f1,f9689b1,compass_acq 1.5.2 at 6.25 ns,final (sign-off slack alone),0.066,,0.066,0,,,,,floor_layout_1.rst
top140_floor_f1,f9689b1,compass_acq 1.4.2 at 7.1428 ns,final (sign-off slack alone),-0.035,,0.048,0,,,,,floor_layout_1.rst
top_floor_f2,f9689b1,compass_acq 1.5.2 at 6.25 ns,final (sign-off slack alone) with the slew limit at global route,0.091,,0.040,0,,,,,floor_layout_1.rst
top140_floor_f2,f9689b1,compass_acq 1.4.2 at 7.1428 ns,final (sign-off slack alone) with the slew limit and repair rounds,0.197,,0.093,0,,,,,floor_layout_1.rst
top_floor_f3,6ca827a,compass_acq 1.5.2 at 6.25 ns,final (sign-off slack alone),0.006,,0.078,0,,,,,floor_layout_1.rst
top140_floor_f3,6ca827a,compass_acq 1.4.2 at 7.1428 ns,final (sign-off slack alone),0.277,,0.082,0,,,,,floor_layout_1.rst
top_floor_f4,bf6e4ee,compass_acq 1.5.2 at 6.25 ns,whole sign-off with the reset branch kept (slack alone +0.137),0.043,,0.046,0,0,,,,floor_layout_1.rst
top140_floor_f4,bf6e4ee,compass_acq 1.4.2 at 7.1428 ns,final (sign-off slack alone) with the reset branch kept,0.449,,0.034,0,,,,,floor_layout_1.rst
top_floor_f5,5bed9ee,compass_acq 1.5.2 at 6.25 ns,whole sign-off with the branch from a copy of the reset gate,0.153,,0.070,0,0,536003,28638,,floor_layout_1.rst
top140_floor_f5,5bed9ee,compass_acq 1.4.2 at 7.1428 ns,whole sign-off with the branch from a copy of the reset gate,0.183,,0.088,0,0,,,,floor_layout_1.rst
top140_floor_f6,5bed9ee,compass_acq 1.4.2 at 7.1428 ns,sign-off parasitics and slack with buf_4 pin buffers (taken back),0.098,,0.080,0,,,,,floor_layout_1.rst
beam_order_1,0161d15,compass_acq 1.5.2 and 1.4.2 RTL of e888c6e with the partitions at N_LANES 4,beam_order_tb (random beam tags at 2 and at 2 or 3 cycles against the model): fails on 6 of 15 runs a tree through floor_read_after_update and differing detections; the controls at 4-cycle beam spacing pass,,,,,,,,,beam_order_1.rst
beam_order_2,642d4f9,compass_acq 1.5.2 and 1.4.2 RTL with the floor forward and the partitions at N_LANES 4,beam_order_tb: 15 of 15 runs pass on each tree with no assertion fired,,,,,,,,,beam_order_1.rst
comb_lanes4_synth,642d4f9,combiner N_LANES=4 alone at 6.25 ns,synthesis (layout estimate) with the floor forward,0.023,,,,,107945,6599,,beam_order_1.rst
comb_lanes2_synth,642d4f9,combiner N_LANES=2 alone at 6.25 ns,synthesis (layout estimate),0.066,,,,,104778,6041,,beam_order_1.rst
r152_close_2,1d89336,compass_acq 1.5.2 and subarray_corr at 6.25 ns,make signoff from a clean clone (layouts equal r152_close_1),0.153,,0.070,0,0,536003,28638,,beam_order_1.rst
r142_close_2,1d89336,compass_acq 1.4.2 and subarray_corr at 7.1428 ns,make signoff-1.4 from a clean clone (layouts equal r142_close_1),0.183,,0.088,0,0,,,,beam_order_1.rst
loop_step_1,b360537,compass_acq 1.5.2 and 1.4.2 RTL,loop_step_tb: 3 of 3 seeds pass on each tree and every seed fails on each of the two loop faults,,,,,,,,,loop_step_1.rst
