# demod

`demod` is an eight-channel ATSC 8-VSB equalizer and trellis decoder for the receive ASIC of a cable headend transcoder, built in IHP SG13G2 at 117.5 MHz (8.51 ns). Four hardened slices (`demod_slice`, instances `u_slice0` to `u_slice3`) each time-share one decision-feedback equalizer (24 feedforward and 48 feedback taps, sign-error LMS, six lanes) and one 4-state trellis decoder between two channels, followed by a 52-branch convolutional deinterleaver for each channel. The top holds the input distribution, the AHB-Lite register file, the byte merge onto one valid/ready link to the Reed-Solomon decoder and the memory BIST controller. There are 20 SRAMs, five in each slice.

<img src="doc/images/demod.png" width="480" alt="placed top: four slices in a row under the band of top logic">

The design is not signed off. It has been carried through placement at both levels; the clock trees, routing, GDS and the full sign-off run are still to come. Open items stand in `signoff/pending`.

## Targets

Figures name the run that gave them; runs are listed in `runs/runs.csv`.

| target | specification | measured | run |
|---|---|---|---|
| core clock setup, slow corner, 5% OCV, 0.255 ns uncertainty | 8.51 ns | +1.04 ns slice, +1.39 ns top, at placement with ideal clocks | `place_final_slice`, `place_final_top` (7bb9e16 and the reset changes of 0acc594) |
| hold, both corners | met | not yet: clocks are ideal before the tree | |
| fabric clock, scan clock | 10.0 ns, 40.0 ns | timed in the mode SDCs, not yet after the tree | |
| throughput, every channel | at least 10,762 ksymbol/s | 10,793 ksymbol/s with inputs at that rate and no overflow | bench `workload`, 0b9feda |
| context switch | at most 100 cycles | 77 cycles | bench `workload`, 0b9feda |
| core clock tree, top input to slice flops | skew 0.7 ns, insertion 5.1 ns | not yet built | |
| static IR drop, each level | 0.8% at the workload's power | not yet analysed | |
| cells, slice | 17,000 planned, 34,000 ceiling | 25,064 logic cells, LANES = 6 | `place_final_slice` |
| cells, top's own logic | 13,000 planned, 26,000 ceiling | 12,049 logic cells | `place_final_top` |
| utilization, slice and band | 53%, 58% | 51.3%, 57.2% | `place_final_slice`, `place_final_top` |
| outline | 2:1 | die 4,147.20 x 2,062.62 um (2.01:1), slices 1,016.64 x 1,912.68 um, channels 20.16 um | `place_final_top` |
| testbench | passes, with mutants and coverage | 12 of 12 runs pass in 28 s; mutants: 28 of 30 and 17 of 20 caught; 99.5% of lines and 97.6% of branches | sign-off `bench`, `mutants` and `coverage`, bf1bc02 and 0acc594 |

Cell counts leave out buffers, ties and the RAMs. The slice is 47% over its planned size, because the tap file, lanes and context chain of the equalizer alone take about 15,000 cells. It is neither padded nor cut, and the outline is derived from the real size in the floorplan description.

## Building

The checkout builds with the installed tools alone. `tools/README.rst` names the team's tools, their versions and which one runs each step. Sign-off is the installed `signoff` command, which the project needs as well, configured in `signoff/` for each level.

| command | result |
|---|---|
| `make bench` | the twelve testbench runs in Verilator |
| `make synth` | netlists of the slice and the top in `build/synth/` |
| `make equiv` | proof of each synthesized netlist against the RTL |
| `make place` | the slice through placement, with its checks |
| `make floorplan-check` | both levels placed and held to the floorplan and scan rules |
| `make early` | sign-off's constraint checks on the placed slice and the synthesized top |
| `make scan-shift`, `make reset-sim`, `make flat-timing` | the project's own checks |
| `make signoff` | every level to GDS, then sign-off and the own checks |
| `make ci` | the integration set, as `.ci/run` calls it |

The test command is `make ci`. It prints a closing line `N passed, N failed` and fails when any step fails.

## Contents

| folder | content |
|---|---|
| `doc/` | specification, interface, design review, floorplan and integration notes |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | bit-exact reference model and the stimulus transmitter |
| `tb/` | self-checking testbench of `demod`, and unit benches in `tb/unit/` |
| `checks/` | the project's own checks: scan shift, reset simulation, flat timing |
| `constraints/` | SDC for each level and mode |
| `flow/` | layout configuration and scripts |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | table and records of the runs |
| `tools/` | settings and scripts of the team's tools |
