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
cts_slice_ram_ancestors,2026-12-22,24122c7+,demod_slice,cts,0.92,0.00,0.10,,,1260400,,"RAM clocks hung only on the tree points between the read data clock gate and the root: the three channel RAMs led their read data by 0.93 to 1.23 ns, outside 0.5 to 0.8. 749 clock buffers, skew 121 ps"
cts_slice_ram_clocks,2026-12-22,24122c7+,demod_slice,cts,0.72,0.00,0.10,,,1259241,,"RAM clocks on branches of their own from any free tree point, with delay stages: leads 0.59 to 0.69 ns. 729 clock buffers, flops from 1.95 to 2.11 ns at slow. 132 hold buffers at a margin of 0.1. Estimated wires"
route_slice_grt_repair,2026-12-22,24122c7+,demod_slice,route,-0.41,,0.04,1461,0,,,"Global route with repair at layer adjustments of 0.65, 0.5 and 0.15: 1,461 tracks over, detailed route clean in 72 s. Sign-off: setup -0.41 and slew 1.07 ns at u_dint_ram2 A_DIN, RAM clock nets unreadable in the netlist"
route_slice_fenced,2026-12-22,24122c7+,demod_slice,route,-0.51,,0.00,1469,0,1263109,,"Global route repair off, repair cells fenced with their loads, one repair on the nominal extraction: +0.19 there, -0.51 at slow with 12% more capacitance"
route_slice_slew_margin,2026-12-22,24122c7+,demod_slice,final,0.63,0.00,0.06,1469,0,1262554,,"Two rounds of repair on the extraction scaled per corner: slow +0.63 / +0.23, fast +1.68 / +0.06. Sign-off: slack passes, slew over at A_ADDR of u_dint_ram1 and u_dint_ram2 (0.79 ns against 0.595), scan_in without port buffers"
final_slice,2026-12-22,24122c7+,demod_slice,final,0.62,0.00,0.07,1481,0,1262594,,"Own input buffers in each channel RAM's fence for the 20 nets that reach two channel RAMs, scan_in buffered: slow +0.62 / +0.22, fast +1.70 / +0.07. Router and antennas clean, IR 0.10% from the 38 joints a net"
route_top_unbalanced,2026-12-22,24122c7+,demod,final,0.89,0.00,0.07,29,0,,,"Top with the routed slice views: slice pins at 0.65 ns, band flops at 3.0 to 3.3 ns, fabric tree at 0.8 ns. Flat timing: capture and shift hold -1.89 ns (slow) from core_clk to hclk flops. Estimate through the slice views"
final_top,2026-12-22,24122c7+,demod,final,1.05,0.00,0.06,37,0,8094661,,"Fabric tree delayed by 18 buffers to meet the core tree behind the muxes; 506 antenna diodes at slice pins; 183 hold buffers. Estimate through the slice views; area counts the four slices"
signoff_slice,2026-12-22,30fb29f+,demod_slice,signoff,0.687,0.00,0.095,,0,1262594,24243,"Whole sign-off run with --record: SIGNOFF PASS. IR 0.098% fed at the 38 joints a net, 25.35 mW, clock latency 1.86 ns and skew 0.41 ns in the slice, cells at 53.1% of the area left for them. DRC took 1,333 s of the run"
signoff_top_first,2026-12-22,5c15125+,demod,signoff,1.04,0.00,-0.006,,,8094661,11180,"First whole run of the routed top: structure (unused register bits), crossings (reset entry on every load), scan_in port buffers, removal -0.006 ns in capture at the fabric's reset_sync, and LVS waiting for the slice's own run"
flat_routed,2026-12-22,30fb29f,demod,signoff,0.619,0.00,0.060,,,,,"Flat timing of both routed levels, both corners, every mode, paths between registers: insertion 3.260 ns and skew 0.508 ns from the top's clock input to the 17,020 slice flops. Before the fix its hold misses were all port paths"
signoff_top_drc,2026-12-22,51d6a6b+,demod,signoff,1.043,0.00,0.003,,12,8094686,11180,"Whole run with --record: every check but drc passes. Twelve Slt.c.TM2 at the 40 um TopMetal2 spines of the six taps a net. Hold +0.003 ns in shift and capture at a scan input of the top's own chains. IR 0.135% with each slice at 25.35 mW. DRC took 3,001 s"
make_signoff_ee5d49c,2026-12-22,ee5d49c,demod,signoff,,,,,3,,,"make signoff from a clean clone: slice SIGNOFF PASS; top failed only drc, three TM2.b notches of 1 um between the solid end of the south VSS spines and their first finger; the own checks did not run after the failure"
make_signoff_clean,2026-12-22,99eccf2,demod,signoff,0.945,0.00,0.013,,0,8094686,11180,"make signoff from a clean clone in 88 min: SIGNOFF PASS for demod_slice (setup +0.687, hold +0.095, IR 0.098%) and demod (setup +0.945, hold +0.013 in shift and capture at the fast corner, IR 0.148%); scan shift, reset simulation, flat timing (insertion 3.225 ns, skew 0.505 ns) and the floorplan check pass"
hold_every_mode,2026-12-22,ad0bace,demod_slice,signoff,0.908,0.00,0.078,,,,,"Timing groups only, after hold repair in every mode: hold +0.078 ns in every mode at the fast corner (+0.095 before), setup +0.908 ns"
hold_every_mode,2026-12-22,ad0bace,demod,signoff,0.819,0.00,0.059,,,,,"Timing groups only, after hold repair in every mode: shift and capture hold +0.059 ns at the fast corner (+0.013 before), on smp_data[38] into u_input_dist"
antenna_strict_99eccf2,2026-12-22,cbd173c,demod,signoff,,,,,0,,,"Stricter copy of the kit's antenna deck on the final GDS files of commit 99eccf2: no marker in the slice (8 min) or the top with its slices (14 min); the faulty inverter case gave 14 markers"
grid_uniform,2026-12-22,eac6e48,demod_slice,signoff,0.565,0.00,0.072,143,0,,,"Uniform TopMetal1 grid (SLICE_DENSE_WIDTH = 0), power, IR and timing groups: VDD 1.96 mV, VSS 1.82 mV at the tap file's ring clock buffers; 25.22 mW"
grid_dense,2026-12-22,eac6e48,demod_slice,signoff,0.908,0.00,0.078,1420,0,,,"The grid as it stands, with the extra pairs over the equalizer: VDD 1.18 mV, VSS 1.15 mV; 25.41 mW. Extra pairs kept"
route_slice_buffer_removal,2026-12-22,9cfa01a+,demod_slice,signoff,0.480,0.00,0.092,,,,,"Timing groups on the new RTL: slew fails at the channel RAMs' A_ADDR pins (0.762 ns against 0.595 ns); setup repair had removed 13 of their 24 input buffers"
route_slice_buffer_removal,2026-12-22,e9f4765,demod_slice,signoff,0.805,0.00,0.074,,,,,"No buffer removal behind the tree or on the routed wires, and a third routed round for slew: timing groups pass"
record_e9f4765,2026-12-22,e9f4765,demod_slice,signoff,0.805,0.00,0.074,,,517060,25291,"Figure groups with --record (bench, size, placement, routing, power, timing) from a clean clone; 25.46 mW; written to runs/signoff.csv"
record_e9f4765,2026-12-22,e9f4765,demod,signoff,0.998,0.00,0.103,,,326030,12001,"Figure groups with --record from the same clone; the top's own 24.07 mW, with the slices counted once the slice's whole run exists"
hot_spots,2026-12-22,99eccf2,demod,signoff,,,,,,,,"make hot-spots on the build of make_signoff_clean: both levels at 1.25 times 3.65 mV VDD, 3.09 mV VSS against 24 mV; current density at most 0.26 of the PDK's limit"
handoff_release,2026-12-22,a0f8403,demod,final,,,,,,,,"make handoff on the build of make_signoff_clean: 319 MB; one segment period of activity, 25.09 mW slice and 124.45 mW top at the typical corner in OpenROAD"
handoff_full,2026-12-22,a0f8403,demod,final,,,,,,,,"Activity of the whole workload window (61,183 cycles, 1,676 s to count): 25.57 mW slice and 126.06 mW top"
grid_uniform_ea09714,2026-12-22,ea09714,demod_slice,signoff,-0.0004,-0.0004,0.060,628,0,,,"Uniform TopMetal1 grid (SLICE_DENSE_WIDTH = 0, 4 threads) on the changed RTL, power, IR, timing and routing groups: VDD 2.06 mV, VSS 2.00 mV; 25.44 mW; setup 0.4 ps short at one RAM input, one RAM pin over the slew limit. Extra pairs kept"
record_ea09714,2026-12-22,ea09714,demod_slice,signoff,0.805,0.00,0.074,1786,0,517064,25291,"make signoff SIGNOFF_FLAGS=--record from a clean clone, eight layout threads: SIGNOFF PASS, figures written to runs/signoff.csv; VDD 1.27 mV, VSS 1.27 mV; 25.46 mW; drc 1,400 s"
record_ea09714,2026-12-23,ea09714,demod,signoff,0.998,0.00,0.103,,,326028,12001,"Figure groups with --record (bench, size, placement, routing, power, timing) on a copy of that clone's build, since the whole run was still in drc; 125.89 mW with the slices"
release_29990f2,2026-12-23,29990f2,demod_slice,signoff,0.805,0.00,0.074,1786,0,517064,25291,"make signoff SIGNOFF_FLAGS=--release from a clean clone: SIGNOFF PASS, record 18 of 18; VDD 1.27 mV, VSS 1.27 mV; 25.46 mW; drc 506 s"
release_29990f2,2026-12-23,29990f2,demod,signoff,0.998,0.00,0.103,,0,326028,12001,"Same run: SIGNOFF PASS, record 19 of 19, levels PASS; own checks all pass (scan shift, reset, flat timing +0.735 / +0.073 ns, floorplan, stricter antennas 0 markers, current density, joints); 2,374 s for the whole make signoff"
mutants_switch_check,2026-12-23,a0c44ce,demod_slice,signoff,,,,,,,,"signoff run -j 4 signoff/demod_slice.toml --only lock,design,bench,mutants with the workload's check of the switch length: 27 of 30 and 19 of 20 caught; the top's configuration still 28 of 30 and 18 of 20"
release_1_0,2026-12-23,d282891,demod_slice,signoff,0.805,0.00,0.074,1786,0,517064,25291,"Release 1.0. make signoff SIGNOFF_FLAGS=--release from a clean clone: SIGNOFF PASS, record 18 of 18, mutants 27 of 30 and 19 of 20; final DEF identical to release_29990f2"
release_1_0,2026-12-23,d282891,demod,signoff,0.998,0.00,0.103,,0,326028,12001,"Same run: SIGNOFF PASS, record 19 of 19, levels PASS; every own check passes; 2,437 s for the whole make signoff; hot spots, maps, pictures and hand-off unchanged"
tap_rounding_function,2026-12-23,f57697f+,demod,signoff,,,,,,,,"Release 1.1, signoff run -j 8 signoff/demod_eco.toml --only lock,design,bench,mutants,coverage on the patched copy: bench 12 of 12, mutants 27 of 30 and 18 of 20, lines 99.49%, branches 97.70%; a mutant of the feedback round bit at shifts 9 to 14 in slice 3 survived"
tap_rounding_function,2026-12-23,9b13482+,demod,signoff,,,,,,,,"Same groups at -j 4 after the mbist run's channel 6 went on through echoes at MU_FB 9: mutants 28 of 30 and 18 of 20 as in 1.0, that mutant caught by mbist; coverage unchanged; channel_ksps 10,793, switch_cycles 77"
eco_place_mean,2026-12-23,9b13482+,demod_slice,route,,,,21731,4556,,25291,"ECO of 1.1, new cells at the mean place of their neighbours, legalized alone: 514 cells moved over 12 rows, detailed route left 4,556 violations after nine passes; stopped (record eco_1_1)"
eco_cone_mean,2026-12-23,9b13482+,demod_slice,route,,,,34790,,,25291,"Same with the old cone taken out first: overflow 34,790; stopped at the first passes of detailed route"
eco_round_shift,2026-12-23,9b13482+,demod_slice,route,-0.188,-2.3,0.07,2473,0,,26294,"First RTL patch (increment ahead of the adder), cells spread by the placer: routed clean, 18 ring[0] endpoints missed setup after three repair rounds (design review DR-28)"
eco_false_match,2026-12-23,9b13482+,demod_slice,signoff,,,,2535,0,,25588,"Carry form, 4,096 patterns: sign-off failed equiv on 15 registers of tap slot 1 and gate simulation on every run (DR-27)"
eco_repair_as_flow,2026-12-23,9b13482+,demod_slice,route,0.04,0.00,0.07,2535,0,,25588,"Flow's repair as it stands: 31 start cells moved, 238 made smaller, lane term path at +0.06 ns (DR-29)"
eco_1_1,2026-12-23,b3d4b81,demod_slice,signoff,0.497,0.00,0.076,2488,0,527047,25588,"ECO of release 1.1 on the routed slice of 1.0: SIGNOFF PASS; 3,049 cells added by the patch and 987 by the repair, 2,972 removed, 28 resized, 24 moved; 8,443 nets rerouted; 25.83 mW"
eco_1_1,2026-12-23,b3d4b81,demod,signoff,0.998,0.00,0.103,,0,326028,12001,"Top of release 1.1: its DEF of 1.0 byte for byte, GDS with the ECO's slice merged, timing on the slice's new views: SIGNOFF PASS, levels PASS, 127.39 mW with the four slices; DRC 3,000 s with the kit's extra rules"
handoff_1_0_request,2026-12-23,f39f25a,demod,final,,,,,,,,"make handoff HANDOFF_RELEASE=1.0 on this checkout's build of 1.0: bench PASS, 25.22 mW slice and 124.83 mW top, as in handoff_release; folder build/handoff-1.0"
release_df019f6,2026-12-23,df019f6,demod_slice,signoff,,,,,,,,"Release run stopped in the ECO's sign-off: 1.0 passed (both DEFs byte for byte those of release_1_0), but the ECO's DEF differed from that of run eco_1_1, since the patch's starting places followed the string hash order of the search script; sorted, and the search runs with a fixed hash seed, which gives setup +0.344 ns against +0.497 ns (re-recorded)"
release_1_1,2026-12-23,4755ce4,demod_slice,signoff,0.344,0.00,0.075,2473,0,527031,25588,"Release 1.1, make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=14 from a clean clone: demod_slice_eco SIGNOFF PASS, frozen 4 of 4, goals 4 of 4, record 18 of 18, mutants 27 of 30 and 19 of 20; 1.0 passed too, its DEFs byte for byte those of release_1_0; ECO DEF as in eco_1_1 (MD5 7a8b8a80)"
release_1_1,2026-12-23,4755ce4,demod,signoff,0.998,0.00,0.103,,0,326028,12001,"Same run: demod_eco SIGNOFF PASS, levels PASS, record 19 of 19, 127.45 mW; every own check of both releases passes; 4,321 s for the whole make signoff"
handoff_1_1,2026-12-23,4755ce4,demod,final,,,,,,,,"make handoff of release 1.1 in the clone of release_1_1: bench PASS on both routed netlists of 1.1 (0 byte errors), power of one segment period 25.67 mW slice and 126.65 mW top, 97.4% and 98.4% of pins annotated; 6.1 min"
power_banks,2026-12-23,64426d1+,demod_slice,signoff,0.631,0.00,0.080,,0,,,"Release 1.2, tap banks alone on a trial layout (signoff --only power and --only slack): 22.669 mW against 25.85 in 1.1; tap file flops 5.80 to 2.34 mW, clock buffers 4.31 to 3.65 mW, other logic 5.56 to 6.58 mW (the selections); 513,247 um2 movable at placement, lane terms +0.80 ns there"
power_isolation_tree,2026-12-23,64426d1+,demod_slice,signoff,0.645,0.00,0.069,,0,,,"Trial: each bank's inputs ANDed with its enable, the equalizer's control registers gated, and no sg13g2_buf_16 in the tree: 22.723 mW; the banks fell to 1.73 mW but the AND gates added 0.49 mW and 9,000 um2, and the tree grew from 798 to 955 buffers at 3.96 mW. Not kept"
power_gates_isolation,2026-12-23,64426d1+,demod_slice,route,,,,,25,,,"Trial: every new gate with the bank input ANDs: 541,190 um2 after the tree, detailed routing left 14 spacing and 8 short violations on TopMetal1 at the channel RAMs' read data and stopped at extraction. Not kept"
power_gates,2026-12-23,64426d1+,demod_slice,signoff,0.656,0.00,0.066,,0,,,"Tap banks without the input ANDs and every new gate, stock tree: 20.841 mW (clock buffers 3.06 mW, flops 7.35 mW); clocks pass. Kept as commits b1b5876 and 0578cec"
record_1_2,2026-12-23,3152a6d,demod_slice,signoff,0.656,0.00,0.066,,0,554435,28590,"Sources of the release commit, signoff run --record of the slice: SIGNOFF PASS outside a release (mutants 27 of 30 and 20 of 20 with the BIST fault bench), electrical 37 of 37 after the RAM slew buffer, 20.841 mW; floorplan check 55.4% of 964,303 um2"
record_1_2,2026-12-23,3152a6d,demod,signoff,0.991,0.00,0.117,,,326959,12001,"Same build, top laid out again with the new slice views, signoff run --record without drc and mutants: 28 checks pass, 107.49 mW with four slices (24.12 mW in the top's own logic); flat timing setup +0.509, fast hold +0.060, insertion 3.596, skew 0.567 ns"
release_1_2,2026-12-23,b99eecc,demod_slice,signoff,0.656,0.00,0.066,,0,554435,28590,"Release 1.2, make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=14 from a clean clone: demod_slice SIGNOFF FAIL on mutants alone (25 of 30 with the locked testbench, listed in signoff/pending), record 18 of 18, 20.841 mW; DEF the same byte for byte as record_1_2"
release_1_2,2026-12-23,b99eecc,demod,signoff,0.991,0.00,0.117,,0,326959,12001,"Same run: demod SIGNOFF FAIL on levels alone (the slice's verdict), goals 5 of 5, record 19 of 19, mutants 27 of 30 and 18 of 20, 107.49 mW; every own check passes (antennas 0 markers, floorplan 55.4% and 57.1%, flat setup +0.509, fast hold +0.060, skew 0.567 ns); 2,404 s, exit 2"
hot_spots_1_2,2026-12-23,b99eecc,demod,final,,,,,,,,"make hot-spots and make ir-maps in the clone of release_1_2: combined drop at 1.25 times 3.008 mV VDD (0.251%) and 2.520 mV VSS; current density at most 0.331 of the limit; slice power density worst bin 213 mW/mm2 (19.9 times the average, clock tree 71%)"
handoff_1_2,2026-12-23,b99eecc,demod,final,,,,,,,,"make handoff in the clone of release_1_2: bench PASS on both routed netlists (0 byte errors), one segment period 20.17 mW slice and 104.72 mW top, 97.9% and 98.5% of pins annotated; 10.8 minutes"
release_1_2_1,2026-12-23,9a15f84,demod_slice,signoff,0.656,0.00,0.066,,0,554435,28590,"Release 1.2.1, make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=14 from a clean clone: SIGNOFF PASS, 29 checks; mutants 27 of 30 and 20 of 20 with the testbench alone (mbist_faults run), record 18 of 18, 20.841 mW; DEF d2cd9b05... as release 1.2"
release_1_2_1,2026-12-23,9a15f84,demod,signoff,0.991,0.00,0.117,,0,326959,12001,"Same run: SIGNOFF PASS, 30 checks, levels and goals pass, mutants 27 of 30 and 18 of 20, 107.49 mW; every own check passes (antennas 0 markers, floorplan 55.4% and 57.1%, flat setup +0.509, fast hold +0.060, skew 0.567 ns); DEF 544e2ea6... as release 1.2; 6,105 s on a shared machine, exit 0"
hot_spots_1_2_1,2026-12-23,9a15f84,demod,final,,,,,,,,"make hot-spots, make ir-maps and make layout-images-routed in the clone of release_1_2_1: combined drop at 1.25 times 3.008 mV VDD and 2.520 mV VSS, current density at most 0.331 of the limit, as hot_spots_1_2; the committed pictures rebuilt byte for byte"
equiv_final_1_2_1,2026-12-23,9a15f84,demod_slice,final,,,,,,,,"make equiv-netlist on the routed slice netlist of the clone of release_1_2_1: EQUIVALENT (exit 0), registers free, scan_en at 0, 43 s; covers the 219 of 14368 points that sign-off's rtl check left to random cycles"
mutants_1_2_1,2026-12-23,9a15f84+,demod_slice,signoff,,,,,,,,"signoff run -j 6 signoff/demod_slice.toml --only lock,design,bench,mutants,coverage on the sources of 9a15f84 before its commit: 27 of 30 and 20 of 20 with no extra bench, coverage 99.728% lines, 98.152% branches; bench notes 79 s for all runs on the loaded machine; 11.4 minutes"
mutants_1_2_1,2026-12-23,9a15f84+,demod,signoff,,,,,,,,"The same for signoff/demod.toml: 27 of 30 and 18 of 20, coverage 99.648% and 97.841%; 27.6 minutes beside the release run"
drc_extra_slice_1_2_1,2026-12-23,9a15f84,demod_slice,signoff,,,,,,,,"signoff run -j 3 signoff/demod_slice.toml --only drc with the extra rules: stopped by hand after 50 minutes, before any verdict, to free memory for the release run (2 GB left); the slice's extra rules stand on record_1_2, the same DEF"
handoff_1_2_1,2026-12-23,9a15f84,demod,final,,,,,,,,"make handoff in the clone of release_1_2_1, with the bench's RAM model: bench PASS on both routed netlists (0 byte errors), one segment period 20.17 mW slice and 104.72 mW top as handoff_1_2; 99.1% and 99.5% of pins annotated against 97.9% and 98.5% there, a difference not traced; 11.6 minutes"
ci_1_2_1,2026-12-23,9a15f84,demod,place,,,,,,,,".ci/run in a clean clone with an empty home folder: 8 passed, 0 failed (ci-function with the new testbench, place, equiv, early checks, floorplan, unit benches), 22.7 minutes beside the top's extra DRC run"
drc_extra_1_2_1,2026-12-23,9a15f84,demod,signoff,,,,,20480,,,"signoff run -j 4 signoff/demod.toml --only drc outside a release, on the top GDS of a build of 9a15f84 (DEFs as release 1.2) without the slice's report, so the slices and their RAMs were checked too: wells, back and extra rule files 1 and 5 ended; every one of the 20,480 markers (metal1_pin_Offgrid) lies on an off-grid Metal1 pin vertex of the kit's RAM GDS (make drc-macro-markers); extra files 0, 2 and 3 and the front table were killed by the kernel for lack of memory, so the run is incomplete"
handoff_annotation_1_2_1,2026-12-24,8b4494f,demod_slice,final,,,,,,,,"the slice's power of handoff_1_2_1 recounted by kind of pin: 1,410 of the 1,740 RAM macro pins annotated, and with the five RAM scopes cut from the activity file 118,572 of 121,092 (97.9%, as handoff_1_2) at the same 20.168 mW; a one-RAM bench shows that the simulator writes no scope for the kit's celldefine model and one for the bench's RAM model"
ci_111628a,2026-12-24,111628a,demod,place,,,,,,,,".ci/run in a clean clone with an empty home folder: 8 passed, 0 failed, about 22 minutes beside the top's extra DRC run"
drc_extra_top_1_2_1,2026-12-24,9a15f84,demod,signoff,,,,,0,,,"signoff run -j 4 signoff/demod.toml --only drc outside a release, in the clone of release_1_2_1 with its slice report, so demod_slice a black box as at the release: PASS, 862 rules (590 at the release), 0 markers in every table and extra rule file, 5,722 s, under 1.5 GB a KLayout process; extra rule file 4 (latch-up) took 5,129 s"
drc_extra_slice_release_1_2_1,2026-12-24,9a15f84,demod_slice,signoff,,,,,0,,,"signoff run -j 4 signoff/demod_slice.toml --only drc outside a release, in the clone of release_1_2_1 on its slice GDS, the RAM macro a black box: PASS, 862 rules, 0 markers in every table and extra rule file, 2,999 s, 2.4 GB at most a KLayout process"
ci_5ba0015,2026-12-24,5ba0015,demod,place,,,,,,,,".ci/run in a clean clone with an empty home folder: 8 passed, 0 failed, 26 minutes on an idle machine"
flat_1_2_1_at_8_0,2026-12-24,4c395ac,demod,final,-0.001,,0.060,,,,,"make flat-timing (func) with the constraints at 8.0 ns on the routed views of the release_1_2_1 build (layouts of 1.2): setup -0.001 ns on u_slice1/bist_read_q to u_slice1/u_dint_ram2.u_bist_gate (the BIST enable net, inverters of 1.7 ns slew), hold +0.158 slow and +0.060 fast, skew 0.567 ns, insertion 3.596 ns"
slice_base80,2026-12-24,a16f1e1,demod_slice,signoff,0.383,,0.065,,,,,"Slice laid out from synthesis at 8.0 ns with the flow of 1.2.1, signoff --only slack,electrical and --only clocks: setup +0.383 ns (u_dfe.phase to u_dfe.terms, the lane terms), tap update +0.62, BIST gate +0.45 (bist_write_q through sg13g2_inv_1 of 1.76 ns slew); clocks FAIL: u_dint_ram1's BIST gate flops 1.05 ns after the mean and 224 ps of clock slew, slice skew 1.137 ns"
slice_channel_gates_1,2026-12-24,a16f1e1+,demod_slice,signoff,0.417,,0.052,,,,,"Channel gates' tree buffers joined their fence and each gate was hung from a balanced tree point before legalization: clocks PASS (slice skew 0.508 ns, slew 70 ps) but electrical FAIL on u_dint_ram1 A_BM[56:57] (0.80 ns against 0.595), a repair buffer thrown 521 um out of the pin channel fence by legalization in the last routed round"
slice_channel_gates_2,2026-12-24,a16f1e1+,demod_slice,signoff,0.232,,0.071,,,,,"The same with BIST port trees: the gates were balanced on arrivals from before the buffers were legalized into the channel, which brought the read data flops about 0.3 ns early (CTS log 1.69 to 2.13 ns); setup +0.232 ns, slice skew 0.488 ns"
slice_channel_gates_3,2026-12-24,63c92eb,demod_slice,signoff,0.346,,0.063,,,,,"Buffers legalized into the channel first, then each gate balanced, with BIST trees and the fourth routed round: slack, electrical and clocks PASS, setup +0.346 ns (a BIST collar's gate enable), lane terms +0.383, tap update +0.754, BIST gate +1.458, slice skew 0.371 ns, clock slew 125 ps; this layout is the build of 63c92eb"
flat_1_3,2026-12-24,63c92eb,demod,final,0.299,,0.059,,,,,"make flat-timing on the routed views of 63c92eb's build: setup +0.299 ns on u_slice1/u_dfe.phase[3] to u_slice1/u_dfe.terms[70], hold +0.151 slow and +0.059 fast, skew 0.529 ns and insertion 3.102 ns at slow (earliest a BIST collar flop of u_slice2 at 2.574, latest a trellis metric flop of u_slice1 at 3.102, make clock-paths)"
record_1_3,2026-12-24,28bb8a4,demod_slice,signoff,0.346,0.00,0.063,,0,559352,29002,"Sources of the release commit on the build of 63c92eb: signoff run --record --only bench,size,placement,routing,power,slack,constrained,exceptions,sdc, then signoff run --release of the slice on the same build: SIGNOFF PASS, 30 checks, record 18 of 18, mutants 27 of 30 and 19 of 20, lines 99.73% and branches 98.16%, 22.38 mW; testbench 73 s (note)"
record_1_3,2026-12-24,28bb8a4,demod,signoff,0.393,0.00,0.052,,,323297,12030,"Same build: signoff run --record --only bench,size,placement,routing,power,slack,constrained,exceptions,sdc of the top wrote its own logic's 25.39 mW alone, since the slice had only a partial run; once the slice had passed, --record --only power gave 114.91 mW with the four slices. Setup +0.393 ns on rs_ready into the merge's output registers"
own_checks_1_3,2026-12-24,28bb8a4,demod,final,,,,,,,,"make scan-shift reset-sim floorplan-check on the build of 63c92eb: SCAN PASS at both levels (4,292 and 20,446 flops), RESET PASS, floorplan check 0 failed (55.9% and 57.0% utilization)"
ci_38a6fe4,2026-12-24,38a6fe4,demod,place,,,,,,,,".ci/run in a clean clone with an empty home folder: 8 passed, 0 failed, about 29 minutes beside the release run"
release_1_3,2026-12-24,38a6fe4,demod_slice,signoff,0.346,0.00,0.063,,0,559352,29002,"Release 1.3, make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12 from a clean clone: SIGNOFF PASS, 29 checks, record 18 of 18, mutants 27 of 30 and 19 of 20, 22.38 mW at 125 MHz; DEF e73c8bc1... as record_1_3"
release_1_3,2026-12-24,38a6fe4,demod,signoff,0.393,0.00,0.052,,0,323297,12030,"Same run: SIGNOFF PASS, 30 checks, levels, goals and record 19 of 19 pass, mutants 27 of 30 and 18 of 20, 114.91 mW; every own check passes (flat setup +0.299, fast hold +0.059, skew 0.529 ns, insertion 3.102 ns, floorplan 55.9% and 57.0%, antennas 0 markers, current density 0.347); DEF 59c06ca8...; 6,303 s, exit 0"
hot_spots_1_3,2026-12-24,38a6fe4,demod,final,,,,,,,,"make hot-spots, make ir-maps and make layout-images-routed in the clone of release_1_3: combined drop at 1.25 times 3.300 mV VDD (0.275%) and 2.668 mV VSS, current density at most 0.347 of the limit, slice power density worst bin 201.8 mW/mm2 (17.5 times the average)"
handoff_1_3,2026-12-24,38a6fe4,demod,final,,,,,,,,"make handoff in the clone of release_1_3: bench PASS on both routed netlists (0 byte errors), one segment period at 125 MHz 21.73 mW slice and 112.15 mW top, 99.1% and 99.5% of pins annotated; 825 s"
drc_extra_slice_1_3,2026-12-24,63c92eb,demod_slice,signoff,,,,,0,,,"signoff run -j 3 signoff/demod_slice.toml --only drc outside a release on the build of 63c92eb (DEF as release_1_3): PASS, 862 rules, 0 markers, 3,554 s, the RAM a black box"
drc_extra_top_1_3,2026-12-24,63c92eb,demod,signoff,,,,,0,,,"signoff run -j 4 signoff/demod.toml --only drc outside a release on the same build, demod_slice a black box on its passing report: PASS, 862 rules, 0 markers, 6,217 s"
run_spacing,2026-12-25,a8df600,demod_slice,rtl,,,,,,,,"runs/probes/run_spacing_tb.sv on the RTL at LANES = 6 and 8 (the simulator, -GLANES, file list runs/probes/run_spacing.f): one channel fed at 0.97 C cycles a sample, so its runs follow back to back; run ends 3,337 cycles apart at LANES = 6 (11 of 11) and 2,505 at LANES = 8 (10 of 11, the first 2,506 while the buffer filled), 832 C + 9 at both"
synth_top_merge49,2026-12-25,412f759+,demod,synth,0.18,,,,,436675,23929,"make synth-top with the merge FIFOs at 49 flip-flop entries: 5,736 registers against 3,278, area 436,675 um2 against 236,920 (16 entries); at the 1.27 of 1.3 from synthesis to placement about 555,000 um2, more than the band's 525,372, so the store became a latch array (run record faults_1_4)"
synth_top_latch_cell,2026-12-25,412f759+,demod,synth,0.63,,,,,307605,15488,"make synth-top with the store as the kit's latch cell instantiated in the RTL (3,024 latches, 344 clock gates): fits, but the testbench took 640 s in the simulator against 70 s, so the store is written as a plain latch that synthesis maps"
synth_top_1_4,2026-12-25,1c4983a,demod,synth,0.78,,,,,295740,15425,"make synth-top with the latch store written as a plain latch (sg13g2_dlhrq_1) and the arbiter's pop only enabling the head register: estimate +0.78 ns at rs_valid, as in 1.3; the grant had fed the head's data select and the write at -0.09 ns before"
top_1_4_cts_stop,2026-12-25,1c4983a,demod,cts,,,,,,,,"make top-final: the clock tree step stopped in top_clock_balance.tcl (reset delay: no pin of the fabric reset_sync is driven from core_rst_n), since the register file's reset is now the OR of the port and its hclk copy; the search now passes the test-mode reset select (2 pins)"
slice_1_4,2026-12-25,76a1442,demod_slice,signoff,0.349,0.00,0.064,,0,556510,28754,"Slice with the standard's trellis code laid out from synthesis (make slice-abstract slice-views, eight threads) and signoff run --record signoff/demod_slice.toml on that build: SIGNOFF PASS, 29 checks, 22.28 mW, mutants 27 of 30 and 20 of 20, coverage 99.73/98.16%"
record_1_4,2026-12-25,76a1442,demod,signoff,0.000,0.00,0.079,,0,388180,15421,"Top on the same build, signoff run --record signoff/demod.toml: SIGNOFF PASS, 30 checks, 110.05 mW with the four slices, setup 0.000 at a store latch that borrows time, mutants 26 of 30 and 18 of 20 (new survivor 13, merge_fifo line 105, answered in the testbench description), coverage 99.65/97.75%; placed band 65.9%, a listed miss of the floorplan check"
flat_1_4,2026-12-25,76a1442,demod,final,0.203,,0.052,,,,,"make signoff-own on the same build: SCAN PASS at both levels, RESET PASS, flat setup -0.000 ns at all ends (store latch borrowing 0.691 ns of 3.823) and +0.203 ns at flop ends (u_slice0 tap file pointer to the lane terms), hold +0.174 slow and +0.052 fast, skew 0.467 ns, insertion 3.541 ns; floorplan check 0 failed, band utilization a listed miss at 65.9%"
reset_clear_1_4,2026-12-25,76a1442,demod,final,-0.140,,,,,,,"runs/probes/reset_clear_arcs.tcl on the routed top of the build of 76a1442 (DEF as release_1_4), slow corner, the func constraints with the tree built: with the clear arcs timed, the register file's reset assertion (u_reset_ctrl.u_register_reset.stage2 through the reset tree and the clear of u_cfg_sync.status_hclk[351]) reaches ahb_hrdata[15] at 8.406 ns against 8.266 required, 0.140 ns past the 5 ns output budget; no path reaches ahb_hreadyout or ahb_hresp; the same output from its register has +1.155 ns. Sign-off times no clear arc, so it passes"
ci_41afe72,2026-12-25,41afe72,demod,place,,,,,,,,".ci/run in a clean clone with an empty home folder: 8 passed, 0 failed (ci-function, place, equiv, early checks, floorplan with the band's listed miss, unit benches with trellis_encoder, register_reset and link_stall), about 34 minutes beside the release run"
release_1_4,2026-12-25,41afe72,demod_slice,signoff,0.349,0.00,0.064,,0,556509,28754,"Release 1.4, make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12 from a clean clone: SIGNOFF PASS, 29 checks, record 18 of 18, mutants 27 of 30 and 20 of 20, 22.28 mW at 125 MHz; DEF fd0169d1... as slice_1_4"
release_1_4,2026-12-25,41afe72,demod,signoff,0.000,0.00,0.079,,0,388182,15421,"Same run: SIGNOFF PASS, 30 checks, levels, goals and record 19 of 19 pass, mutants 26 of 30 and 18 of 20, 110.05 mW; own checks: scan, reset, flat (+0.203 ns at flop ends, fast hold +0.052, skew 0.467, insertion 3.541), floorplan (band 65.9% a listed miss), antennas and current density pass, joint voltages FAIL on VDD (10.8% against 10%), so make signoff exit 2 after 3,849 s; DEF 8fb7b7a6... as record_1_4"
hot_spots_1_4,2026-12-25,41afe72,demod,final,,,,,,,,"make hot-spots and make ir-maps in the clone of release_1_4: both exit 2 at the same VDD joint check; power density, tap density, current density (at most 0.200 of the limit) and the four level IR maps ran (worst at 1.25 times: slice 1.189 mV VDD and 1.123 mV VSS, top 1.936 and 1.551); the VSS joint check by hand PASS at 9.7%; the combined maps from the written joint files give 3.105 mV VDD (on the failed rebuild) and 2.592 mV VSS"
handoff_1_4,2026-12-25,41afe72,demod,final,,,,,,,,"make handoff in the clone of release_1_4: bench PASS on both routed netlists (0 byte errors), one segment period at 125 MHz 21.58 mW slice and 107.01 mW top (slices 21.58 to 21.61 mW), 99.1% and 99.5% of pins annotated; 813 s"
joints_1_4,2026-12-25,16efe3f,demod,final,,,,,,,,"make joint-voltages, make ir-maps and make hot-spots in the clone of release_1_4 with scripts/joint_voltages.py of 16efe3f (directions solved, drops from the nodes' net currents): JOINTS PASS VDD at 6.5% and VSS at 4.1% of the run's worst drop (10.8% and 9.7% with the path sums), both targets exit 0; joints 0.306 to 1.671 mV VDD and 0.444 to 1.451 mV VSS at 1.25 times; combined 2.859 mV VDD (0.238%) and 2.574 mV VSS; the check fails at 32.4% with the VDD currents scaled by 1.5"
release_1_4_rerun,2026-12-25,16efe3f,demod,signoff,0.000,0.00,0.079,,0,388182,15421,"make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12 in a clean clone of 16efe3f (the corrected joint check, the layouts' sources unchanged): SIGNOFF PASS at both levels (29 and 30 checks) and every own check passed, JOINTS PASS on both nets; exit 0 after 4156 s; machine shared with the CI run of 16efe3f"
reset_arcs_1_4,2026-12-25,09f484a,demod,final,-1.179,,,,,,,"make reset-arcs on the routed views of the clone of release_1_4 (commit 41afe72's layout): RESET_ARCS FAIL at the slow corner in func and mbist, 25 late paths, worst -1.179 ns from u_reset_ctrl.register_delay[1] to ahb_hrdata[15] and -0.190 ns from the reset_sync's second stage; fast corner PASS; with the first exceptions file (two entries) also 16 late scan_out bits at worst -0.619 ns; OpenSTA gives -1.130 ns on the same path"
pending_row_probe,2026-12-25,16efe3f+,demod_slice,signoff,,,,,,,,"signoff run --release of the slice in the clone of release_1_4 with a row demod_slice:floorplan:utilization in signoff/pending: SIGNOFF ERROR, the row must name one check of the configuration; no check ran"
goal_probe,2026-12-25,16efe3f+,demod,signoff,,,,,,388182,,"signoff run --only placement,goals on the routed top of release_1_4 with the goal band_utilization_pct: 73.887% against at most 61, the row demod:goals:band_utilization_pct/max accepted"
layout_1_5,2026-12-25,c7cbb16,demod_slice,final,,,,,0,,28754,"synthesis and layout on the sources of c7cbb16: the slice's sources unchanged, DEF fd0169d1... as release_1_4"
layout_1_5,2026-12-25,c7cbb16,demod,final,0.000,0.00,,5459,0,377803,15444,"top from synthesis on the sources of c7cbb16 (register file cleared synchronously, held status word without reset): band 65.6% placed (65.9% in 1.4), global route overflow 5,459 (8,726 in 1.4), detailed route clean, final worst slack 0.00 at a store latch; area is routed cells without fill; 4 min for the slice and the top"
reset_arcs_1_5,2026-12-25,09f484a,demod,final,-0.093,,,,,,,"make reset-arcs on the views of layout_1_5: RESET_ARCS PASS in func and mbist at both corners; launching flops ahb_delay[1] and core_delay[2] only; excepted worst -0.093 ns ahb_hrdata[12] (AHB reset), -1.394 ns rs_data[1] and -0.727 ns scan_out[5] (core reset)"
floorplan_1_5,2026-12-25,0e205a4,demod,place,,,,,,,,"make floorplan-check on the top of layout_1_5: FAIL utilization 65.6% with no pending row; OPEN with the goal's row (exit 0); FAIL with SIGNOFF_FLAGS=--release (0 failed, 1 open); the slice passes at 55.8%"
signoff_top_1_5a,2026-12-25,c7cbb16+,demod,signoff,0.000,0.00,,,,,,"full sign-off of the top of layout_1_5 outside a release: every check it reached passed (crossings 9 of 9 with the synchronous clear, equiv, rtl, slack 90 of 90, gatesim, mutants with survivors 2, 5, 13, 27, 103 and 108) but lvs (inside/demod_slice: the slice's GDS was rewritten and not yet signed off); stopped after 75 min in the extra DRC rules"
signoff_slice_1_5,2026-12-25,0e205a4,demod_slice,signoff,,,,,0,,28754,"full sign-off of the slice of layout_1_5 outside a release: SIGNOFF PASS, 30 checks, 27 min"
record_1_5,2026-12-25,0e205a4+,demod,signoff,0.000,0.00,0.069,,,382437,15440,"signoff --only size,placement,routing,slack,power,exceptions,constrained,goals --record on the top of layout_1_5: figures written to runs/signoff.csv, 109.80 mW with the slices, band goal 72.794% against at most 61 (open)"
release_1_5,2026-12-25,fdbc716,demod_slice,signoff,0.349,0.00,0.064,,0,556509,28754,"Release 1.5, make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12 from a clean clone: SIGNOFF PASS, 29 checks, mutants 27 of 30 and 20 of 20 (survivors 6, 8, 20), coverage 99.73% and 98.35%, bench 66 s, 22.28 mW at 125 MHz; DEF fd0169d1... as release_1_4; the clone was lost with its machine before the IR maps, pictures and hand-off"
release_1_5,2026-12-25,fdbc716,demod,signoff,0.000,0.00,0.069,,0,382437,15440,"Same run: SIGNOFF FAIL (not signed off) on goals alone, band_utilization_pct/max 72.794 against at most 61, open in signoff/pending; 29 checks passed, mutants 26 of 30 and 18 of 20 (survivors 2, 5, 13, 27, 103, 108), coverage 99.65% and 98.06%, bench 83 s, 109.80 mW; worst end a store latch borrowing 1.457 ns; own checks: scan, reset, flat (+0.203 ns at flop ends, fast hold +0.052, skew 0.448, insertion 3.749), reset-arcs in all four sessions, antennas, current density (0.243) and joint voltages (6.6% VDD, 3.4% VSS) pass; floorplan FAIL at a release (band 65.6%, 0 failed, 1 open); exit 2 after 4,682 s; DEF d076ba4a..."
ci_fdbc716,2026-12-25,fdbc716,demod,place,,,,,,,,".ci/run in a clean clone with an empty home folder on a new machine: 8 passed, 0 failed (ci-floorplan: floorplan OPEN, the band's miss listed in signoff/pending), 1,108 s, beside the post steps of release_1_5_rerun"
release_1_5_rerun,2026-12-25,fdbc716,demod_slice,signoff,0.349,0.00,0.064,,0,556509,28754,"make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12 in a second clean clone of fdbc716 on a new machine: SIGNOFF PASS, 29 checks, the same figures, mutants and coverage as release_1_5, bench 62 s; DEF fd0169d1..."
release_1_5_rerun,2026-12-25,fdbc716,demod,signoff,0.000,0.00,0.069,,0,382437,15440,"Same run: SIGNOFF FAIL on goals alone (band_utilization_pct 72.794, open), 29 checks passed, the same figures, survivors and coverage as release_1_5, bench 58 s; every own check as in release_1_5, floorplan FAIL at a release on the open band; exit 2 after 4,278 s; DEF d076ba4a... byte for byte as release_1_5"
hot_spots_1_5,2026-12-25,fdbc716,demod,final,,,,,,,,"make hot-spots and make ir-maps in the clone of release_1_5_rerun: worst power bin 202.8 mW/mm2 (17.7 times the average) in the slice and 264.0 mW/mm2 (20.6 times) in the top; current density at most 0.243 of the limit (top, Metal1 VSS), 0.151 in the slice; combined drop 2.856 mV (0.238%) VDD and 2.575 mV VSS at 1.25 times the workload, joints 0.304 to 1.667 mV VDD and 0.444 to 1.453 mV VSS; 452 s"
handoff_1_5,2026-12-25,fdbc716,demod,final,,,,,,,,"make handoff in the clone of release_1_5_rerun: bench PASS on both routed netlists (0 byte errors), one segment period at 125 MHz 21.58 mW slice and 106.84 mW top (slices 21.58 to 21.61 mW), 99.1% and 99.5% of pins annotated; 701 s"
drc_extra_slice_1_5,2026-12-25,fdbc716,demod_slice,signoff,,,,,0,,,"signoff run -j 4 signoff/demod_slice.toml --only drc outside a release, in the clone of release_1_5_rerun on its slice GDS, the RAM macro a black box: PASS, 862 rules, 0 markers, 1,510 s, beside drc_extra_top_1_5"
drc_extra_top_1_5,2026-12-25,fdbc716,demod,signoff,,,,,0,,,"signoff run -j 4 signoff/demod.toml --only drc outside a release, in the same clone with its slice report, so demod_slice a black box as at the release: PASS, 862 rules, 0 markers, 1,492 s"
ci_7a7a769,2026-12-25,7a7a769,demod,place,,,,,,,,".ci/run in a clean clone with an empty home folder: 8 passed, 0 failed (ci-floorplan: floorplan OPEN on the listed band), 1,016 s, the machine to itself"
