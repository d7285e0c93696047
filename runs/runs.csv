run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
synth_slice_lanes6,2026-12-22,3275831+,demod_slice,synth,-1.356,-187.1,,,,1161726,25222,"LANES = 6, chosen. Slack with ideal clocks and unbuffered fan-out, the layout estimate meets 8.51 ns by 0.04 ns. 8 s with 4 threads"
synth_slice_lanes8,2026-12-22,3275831+,demod_slice,synth,-1.233,-269.3,,,,1200697,29142,"LANES = 8 on a copy of the RTL in the build folder. Slack as above, the layout estimate meets 8.51 ns by 0.04 ns. 9 s"
synth_top,2026-12-22,3275831+,demod,synth,1.404,0.0,,,,236913,11180,"Slices as black boxes. The layout estimate meets 8.51 ns by 1.27 ns. 3 s"
place_slice_baseline,2026-12-22,3409e3f+,demod_slice,place,-0.96,-31.26,,,,1240583,,"Netlist with the BIST inputs registered beside each RAM, flow unchanged. Every miss is reset recovery: core_rst_n 17 buffers deep, 3.85 ns to the channel of u_dint_ram2"
place_slice_reset_tree,2026-12-22,3409e3f+,demod_slice,place,-2.55,-411.74,,,,1242296,,"Reset rebuilt as a tree by place ahead of the repair, which split it again to 24 stages. The tree is dont-touch from here on"
place_slice_tree_kept,2026-12-22,3409e3f+,demod_slice,place,-1.85,-2.89,,,,1240797,,"Tree of 5 levels kept, core_rst_n budget 3.5 ns: recovery +2.16. Worst is now a BIST collar, its pattern register on inverters of the smallest size"
place_slice_setup_repair,2026-12-22,3409e3f+,demod_slice,place,1.04,0.00,,24,,1244281,,"Setup repair after legalization, pins and logic kept. Global route over the adjusted capacity at 24 edges where the south strip's buses leave the column"
place_slice_thin_vias,2026-12-22,3409e3f+,demod_slice,place,0.52,0.00,,0,,1243042,,"Trial: single-cut rail vias of minimum width under the TopMetal1 straps. Pads under the minimum area of Metal2 to Metal4, tightest area still 115%. Not kept"
place_slice_column_density,2026-12-22,3409e3f+,demod_slice,place,0.39,0.00,,46,,1254443,,"Trial: column beside the south strip held to 40% density; placement emptied it and pushed the equalizer north. Not kept"
place_slice_lane60,2026-12-22,3409e3f+,demod_slice,place,1.03,0.00,,2,,1245861,,"Soft blockage 60 um wide beside the south strip: 2 edges over, above u_dint_ram0"
place_slice_lane90,2026-12-22,3409e3f+,demod_slice,place,1.04,0.00,,0,,1245838,,"Lane 90 um wide, from the 253 nets that climb it: no overflow. Kept"
place_slice_north_lane,2026-12-22,3409e3f+,demod_slice,place,1.02,0.00,,14,,1246509,,"Trial: a second lane at the mouth of the channel under u_ibuf_ram; its buses crossed the RAMs on TopMetal1 and overflowed there. Not kept"
place_slice_lane90_seed2,2026-12-22,0b9feda+,demod_slice,place,0.93,0.00,,3,,1246010,,"Lane 90 with another placement seed: 3 edges over by one track at the top of the lane"
place_slice_lane90_seed3,2026-12-22,0b9feda+,demod_slice,place,1.07,0.00,,0,,1246393,,"Lane 90 with a third placement seed: no overflow"
place_top_reset_tree,2026-12-22,57c266e+,demod,place,1.44,0.00,,,,8077538,,"Reset trees at the top. core_rst_n at the slice pins at 3.69 to 4.21 ns, past 3.5: the test-mode multiplexer drove the tree's top net. Estimate through the slice's placed views"
place_top_root_buffer,2026-12-22,57c266e+,demod,place,1.39,0.00,,,,8078627,,"Root buffer beside every tree's driver, no tree net over 800 um: slice pins at 3.01 to 3.29 ns. Estimate through the slice's placed views"
place_final_slice,2026-12-22,7bb9e16+,demod_slice,place,1.04,0.00,-0.55,0,,1245667,25064,"Final placement at 8.51 ns: worst is the lane terms. Hold with ideal clocks, every miss at a RAM input (-0.23 at fast). 35 s for make place"
place_final_top,2026-12-22,7bb9e16+,demod,place,1.39,0.00,0.09,0,,8078627,12049,"Final placement: worst is rs_ready into the merge. Area counts the four slices. Estimate through the slice's placed views"
signoff_mutants_partselect,2026-12-22,3c1b033,demod,signoff,,,,,,,,"Function checks with mutants. The mutation netlist failed 10 of 12 runs on a part-select write with a variable base, which Yosys writes wrongly; the RTL now writes such fields through constant positions"
