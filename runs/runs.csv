run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
synth_slice_lanes6,2026-12-22,3275831+,demod_slice,synth,-1.356,-187.1,,,,1161726,25222,"LANES = 6, chosen. Slack with ideal clocks and unbuffered fan-out, the layout estimate meets 8.51 ns by 0.04 ns. 8 s with 4 threads"
synth_slice_lanes8,2026-12-22,3275831+,demod_slice,synth,-1.233,-269.3,,,,1200697,29142,"LANES = 8 on a copy of the RTL in the build folder. Slack as above, the layout estimate meets 8.51 ns by 0.04 ns. 9 s"
synth_top,2026-12-22,3275831+,demod,synth,1.404,0.0,,,,236913,11180,"Slices as black boxes. The layout estimate meets 8.51 ns by 1.27 ns. 3 s"
