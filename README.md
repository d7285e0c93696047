# demod

`demod` is an eight-channel ATSC 8-VSB equalizer and trellis decoder for the receive ASIC of a cable headend transcoder, built in IHP SG13G2 at 117.5 MHz (8.51 ns). Four hardened slices (`demod_slice`, instances `u_slice0` to `u_slice3`) each time-share one decision-feedback equalizer (24 feedforward and 48 feedback taps, sign-error LMS, six lanes) and one 4-state trellis decoder between two channels, followed by a 52-branch convolutional deinterleaver for each channel. The top holds the input distribution, the AHB-Lite register file, the byte merge onto one valid/ready link to the Reed-Solomon decoder and the memory BIST controller. There are 20 SRAMs, five in each slice.

<img src="doc/images/demod_routed.png" width="480" alt="routed top: four slices in a row under the band of top logic">

This is release 1.2 of the block. It keeps the function, ports, outline and every target of release 1.1 and takes power out of the slice: each of the equalizer's four tap groups stands in a bank of its own, clocked only in the cycle that updates it and in a context chain word, and 252 other flops that hold their value most of the time stand behind clock gates (specification, Tap banks and Clock gating). The slice's workload power falls from 25.85 to 20.84 mW. The release run is `make signoff SIGNOFF_FLAGS=--release` from a clean checkout (the layout at its default of eight threads, at which the recorded figures were made). It lays out both levels to GDS, signs off `signoff/demod_slice.toml` and `signoff/demod.toml`, and runs the project's own checks on the routed netlists.

| release | commit | release run | built by | change |
|---|---|---|---|---|
| 1.2 | this checkout's release commit | `release_1_2` | `make signoff SIGNOFF_FLAGS=--release`, `make handoff` | tap banks and clock gating, power 20.84 mW a slice |
| 1.1 | 4755ce4 | `release_1_1` | the same commands in a clean checkout of 4755ce4; `make handoff` there hands off 1.1 | tap update rounded to nearest, made as a functional ECO on the layouts of 1.0 |
| 1.0 | d282891 | `release_1_0` | the same commands in a clean checkout of d282891 | first release |

## Targets

Figures name the run and commit that gave them. Runs are listed in `runs/runs.csv`, and the main sign-off figures in `runs/signoff.csv`.

| target | specification | release 1.1 | release 1.0 | run |
|---|---|---|---|---|
| core clock setup, slow corner, 5% OCV, 0.255 ns uncertainty | 8.51 ns | +0.344 ns slice, +0.998 ns top, extracted | +0.805 ns slice, +0.998 ns top | `release_1_1`, `release_1_0` |
| hold, both corners, every mode | met | +0.075 ns slice, +0.103 ns top; +0.073 ns flat across both levels | +0.074 ns slice, +0.103 ns top; +0.073 ns flat | `release_1_1`, `release_1_0` |
| fabric clock, scan clock | 10.0 ns, 40.0 ns | met in every mode at both corners | met | `release_1_1`, `release_1_0` |
| throughput, every channel | at least 10,762 ksymbol/s | 10,793 ksymbol/s with inputs at that rate and no overflow | 10,793 ksymbol/s | bench `workload` |
| context switch | at most 100 cycles | 77 cycles | 77 cycles | bench `workload` |
| core clock tree, top input to slice flops | skew 0.7 ns, insertion 5.1 ns | skew 0.320 ns, insertion 2.999 ns (slow corner) | skew 0.320 ns, insertion 2.998 ns | flat timing |
| static IR drop, both levels at a slice cell | 2% (24 mV) at 1.25 times the power-virus power | 3.90 mV (0.32%) VDD, 3.29 mV VSS, of which the slice 1.68 mV and the top's worst joint 2.22 mV | 3.77 mV VDD, 3.26 mV VSS | `hot_spots` on the build of `release_1_1` |
| grid current density | the PDK's DC limits | at most 0.29 of the limit (a cell's Metal1 supply pin) | 0.29 | `hot_spots` on the build of `release_1_1` |
| antennas, the kit's deck made stricter | no marker | 0 markers in both GDS files | 0 markers | own check |
| power of the workload (power virus) | | slice 25.85 mW, top 127.45 mW with the four slices | slice 25.46 mW, top 125.89 mW | `release_1_1`, `release_1_0` |
| ECO of the slice | cells moved at most 2%, nets rerouted at most 5% unless the change needs more | 4,014 cells added, 2,972 removed, 26 resized, 27 moved (0.09%); 8,419 nets rerouted (28.4%, the change alone rewires 13%) | | sign-off goals in `release_1_1`, run `eco_1_1` |
| cells, slice | 17,000 planned, 34,000 ceiling | 25,588 cells from synthesis of the patched RTL | 25,291 | `release_1_1` |
| cells, top's own logic | 13,000 planned, 26,000 ceiling | 12,001 cells from synthesis | 12,001 | `release_1_1` |
| outline | 2:1, fixed at RTL freeze | die 4,147.20 x 2,062.62 um (8.554 mm2, 2.01:1), slices 1,016.64 x 1,912.68 um, channels 20.16 um | the same | sign-off goals `die_area_um2` |
| testbench | passes, with mutants and coverage | 12 of 12 runs pass; mutants 27 of 30 and 19 of 20 in the slice, 28 of 30 and 18 of 20 in the top; 99.5% of lines, 97.7% to 98.0% of branches | 12 of 12; 27 of 30 and 19 of 20, 28 of 30 and 18 of 20 | `release_1_1`, `release_1_0` |
| tap update | rounded to nearest, ties away from zero | held at every sample, reference and shift in the tap file and the model; fails on the 1.0 rule | floor rounding | unit bench `tap_rounding` (`make eco-unit`, `make eco-unit-frozen`) |
| training sequence, trellis interleave | the standard's | PN511 held to the standard's first 28 symbols, period and ones; interleave held to six figures of the rule | the same | unit benches `pn511`, `trellis_order` (`make unit`) |

The slice is 49% over its planned size, because the tap file, lanes and context chain of the equalizer alone take about 15,000 cells. It is neither padded nor cut, and the outline is derived from the real size in the floorplan description.

## Closed and open

Closed since the first signed-off layout: the standard's PN511 and trellis code interleave (design review DR-20 and DR-21), hold repaired in every mode at both corners (DR-22, run `hold_every_mode`), antennas judged by a stricter copy of the kit's deck as an own check of `make signoff` (DR-23), and the IR drop given at 1.25 times the power-virus power for both levels together (DR-24, runs `hot_spots` and `grid_straps`). Release 1.1 closes the tap update's rounding: the floor rule biased every term by about half an LSB and let taps that the error holds only weakly drift apart, and the rounded rule lowers the mean-square error of the multipath run at the largest shift that adapts by 4.0% in the model (run `tap_rounding_model`, design review DR-27 to DR-32).

| open item | best figure | cause |
|---|---|---|
| the interleave against the standard's printed table | the rule agrees with an open implementation of the standard's transmitter over 12 segments | the printed table was not at hand |
| PN511 beyond its first 28 symbols | first 28 symbols, period 511 and 256 ones agree | the rest of the printed sequence was not at hand |
| port budgets between the levels | met at each level's own sign-off | flat timing judges paths between registers only |
| nets rerouted by the ECO | 8,419 of 29,613 (28.4%), goal raised to 30% | the change rewires 13% of the nets itself, and the router rerouted neighbours in the tap file's column, which no run tried to hold |
| the top's frozen table | ports and netlist held by sign-off against 1.0's netlist, placement, pins and outline by the own check `eco-top-kept` (the DEF byte for byte) | sign-off takes a start equal to the final layout for an error, and the ECO leaves the top's DEF as it was |
| slice size | 25,291 cells against 17,000 planned | the equalizer's tap file and lanes |

<img src="doc/images/demod_slice_routed.png" width="240" alt="routed slice: RAM strips to the east, logic between them and in the west column">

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
| `make signoff` | both levels of 1.0 to GDS, then the ECO of 1.1, sign-off of all four configurations and the own checks on the routed netlists of both releases (scan shift, reset simulation, flat timing, floorplan check, stricter antennas, grid current density, the top's joint voltages, and for 1.1 the top's DEF kept) |
| `make slice-views`, `make top-views` | hand-off views of 1.0: LEF abstract, Liberty for each corner, netlist, SDC and SPEF |
| `make eco-sources` | the sources of 1.1, the patches of `eco/` applied to a copy in `build/eco/src` |
| `make eco-synth`, `make eco-equiv` | synthesis of the patched slice, and its proof against the patched RTL |
| `make eco-slice`, `make eco` | the ECO of the routed slice (patch, proof, placement, routing, repair, fill, GDS), then the views of both levels of 1.1 and the top's merged GDS |
| `make eco-unit`, `make eco-bench`, `make eco-unit-frozen`, `make eco-adaptation` | the unit benches and testbench runs of 1.1, the rounding bench on 1.0's sources (it must fail), the model's adaptation under both rules |
| `make eco-images` | pictures of the slice after the ECO and of the ECO's cells |
| `make handoff` | the hand-off folder of 1.1 (`HANDOFF_RELEASE=1.0` for 1.0): both levels' GDS (the top with its slices merged), LEF, Liberty at slow, typical and fast, netlists, SPEF at both corners, a flat SDC for each mode, and the power-virus activity (integration notes) |
| `make unit` | the unit benches, among them `pn511` and `trellis_order` |
| `make antenna-strict`, `make hot-spots`, `make ir-maps` | the stricter antenna deck, the hot-spot figures, the IR maps |
| `make layout-images-routed` | pictures of both routed levels |
| `make ci` | the integration set, as `.ci/run` calls it |

The test command is `make ci`. It prints a closing line `N passed, N failed` and fails when any step fails.

## Contents

| folder | content |
|---|---|
| `doc/` | specification, interface, design review, floorplan and integration notes |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | bit-exact reference model and the stimulus transmitter |
| `tb/` | self-checking testbench of `demod`, and unit benches in `tb/unit/` |
| `checks/` | the project's own checks: scan shift, reset simulation, flat timing, stricter antennas |
| `scripts/` | floorplan check, hot-spot figures, grid current density, joint voltages, IR maps |
| `handoff/` | the hand-off's activity run and flat constraints |
| `tests/cases/` | faulty inputs of the own checks |
| `constraints/` | SDC for each level and mode |
| `flow/` | layout configuration and scripts |
| `eco/` | the RTL, model and test patches of release 1.1 |
| `signoff/` | sign-off configurations of both releases, locked limits and open items |
| `runs/` | table and records of the runs |
| `tools/` | settings and scripts of the team's tools |
