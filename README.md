# demod

`demod` is an eight-channel ATSC 8-VSB equalizer and trellis decoder for the receive ASIC of a cable headend transcoder, built in IHP SG13G2 at 117.5 MHz (8.51 ns). Four hardened slices (`demod_slice`, instances `u_slice0` to `u_slice3`) each time-share one decision-feedback equalizer (24 feedforward and 48 feedback taps, sign-error LMS, six lanes) and one 4-state trellis decoder between two channels, followed by a 52-branch convolutional deinterleaver for each channel. The top holds the input distribution, the AHB-Lite register file, the byte merge onto one valid/ready link to the Reed-Solomon decoder and the memory BIST controller. There are 20 SRAMs, five in each slice.

<img src="doc/images/demod_routed.png" width="480" alt="routed top: four slices in a row under the band of top logic">

The RTL is frozen as of commit 0d99ede, and both levels are laid out to GDS on the outline fixed on it (specification, Utilization and outline). `make signoff` from a clean checkout of commit 99eccf2 gave SIGNOFF PASS for the slice and for the top, and the own checks passed (run `make_signoff_clean`). `signoff/pending` is empty.

## Targets

Figures name the run that gave them; runs are listed in `runs/runs.csv`, and sign-off figures in `runs/signoff.csv`.

| target | specification | measured | run |
|---|---|---|---|
| core clock setup, slow corner, 5% OCV, 0.255 ns uncertainty | 8.51 ns | +0.687 ns slice, +0.945 ns top, extracted; +0.619 ns flat across both levels | sign-off of each level, `flat_routed` |
| hold, both corners, every mode | met | +0.095 ns slice, +0.013 ns top; +0.060 ns flat | sign-off of each level, `flat_routed` |
| fabric clock, scan clock | 10.0 ns, 40.0 ns | met in every mode at both corners | sign-off of the top |
| throughput, every channel | at least 10,762 ksymbol/s | 10,793 ksymbol/s with inputs at that rate and no overflow | bench `workload` |
| context switch | at most 100 cycles | 77 cycles | bench `workload` |
| core clock tree, top input to slice flops | skew 0.7 ns, insertion 5.1 ns | skew 0.505 ns, insertion 3.225 ns (slow corner) | flat timing in `make_signoff_clean` |
| RAM clock lead on read data | 0.5 to 0.8 ns | 0.59 to 0.69 ns | `cts_slice_ram_clocks` |
| static IR drop, each level | 0.8% at the workload's power | 0.098% slice (fed at the top's joints only), 0.148% top | sign-off `ir` of each level |
| cells, slice | 17,000 planned, 34,000 ceiling | 24,243 logic cells, LANES = 6 | sign-off of the slice |
| cells, top's own logic | 13,000 planned, 26,000 ceiling | 11,180 logic cells | sign-off of the top |
| utilization, slice and band | 53%, 58% | 53.1% routed slice, 57.1% placed band | sign-off of the slice, `make floorplan-check` |
| outline | 2:1 | die 4,147.20 x 2,062.62 um (8.554 mm2, 2.01:1), slices 1,016.64 x 1,912.68 um, channels 20.16 um | `make floorplan-check` |
| testbench | passes, with mutants and coverage | 12 of 12 runs pass; mutants 26 of 30 and 17 of 20 caught in the slice, 28 of 30 and 17 of 20 in the top; 99.5% of lines and 97.6% to 97.9% of branches | sign-off `bench`, `mutants`, `coverage` |
| scan shift, reset simulation | every chain shifts; no control output unknown after reset | 20 chains, 20,298 flops; reset passes | `make scan-shift`, `make reset-sim` on the routed netlists |

Sign-off figures come from the whole runs of `make signoff` on commit 99eccf2, both with SIGNOFF PASS. Cell counts leave out buffers, ties and the RAMs. The slice is 43% over its planned size, because the tap file, lanes and context chain of the equalizer alone take about 15,000 cells. It is neither padded nor cut, and the outline is derived from the real size in the floorplan description.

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
| `make signoff` | every level to GDS, then sign-off and the own checks on the routed netlists |
| `make slice-views`, `make top-views` | hand-off views: LEF abstract, Liberty for each corner, netlist, SDC and SPEF |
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
| `checks/` | the project's own checks: scan shift, reset simulation, flat timing |
| `constraints/` | SDC for each level and mode |
| `flow/` | layout configuration and scripts |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | table and records of the runs |
| `tools/` | settings and scripts of the team's tools |
