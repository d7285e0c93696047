# demod

`demod` is an eight-channel ATSC 8-VSB equalizer and trellis decoder for the receive ASIC of a cable headend transcoder, built in IHP SG13G2 at 117.5 MHz (8.51 ns). Four hardened slices (`demod_slice`, instances `u_slice0` to `u_slice3`) each time-share one decision-feedback equalizer and one trellis decoder between two channels. The top holds the input distribution, the AHB-Lite register file, the byte merge onto the link to the Reed-Solomon decoder and the memory BIST controller. The design has about 81,000 cells and 20 SRAMs.

The design is not signed off. Open items stand in `signoff/pending` and `tb/pending`.

## Targets

| target | specification | measured |
|---|---|---|
| core clock, slow corner with 5% OCV | 8.51 ns | not yet timed after layout |
| fabric clock, scan clock | 10.0 ns, 40.0 ns | not yet timed after layout |
| throughput, every channel | at least 10,762 ksymbol/s | not yet measured |
| context switch | at most 100 cycles | not yet measured |
| core clock tree, top input to slice flops | skew 0.7 ns, insertion 5.1 ns | not yet built |
| static IR drop, each level | 0.8% at the workload's power | not yet analysed |
| cells, slice | 17,000 planned, 34,000 ceiling | 25,222 logic cells after synthesis, LANES = 6 |
| cells, top's own logic | 13,000 planned, 26,000 ceiling | 11,180 logic cells after synthesis |

Cell counts leave out buffers, ties and macros.

## Building

The checkout builds with the installed tools alone. `tools/README.rst` names the tools and which one runs each step. Sign-off is the installed `signoff` command, which the project needs as well, configured in `signoff/` for each level.

| command | result |
|---|---|
| `make rtl-lint` | lint of the RTL of both levels |
| `make bench` | the testbench runs |
| `make synth` | netlists of the slice and the top in `build/synth/` |
| `make equiv` | proof of each synthesized netlist against the RTL |
| `make place` | the slice through global placement |
| `make early` | sign-off's constraint checks on the placed slice and the synthesized top |
| `make check` | sign-off's checks on the sources and the testbench |
| `make signoff` | full sign-off of the slice, then the top |
| `make ci` | the continuous integration set, as `.ci/run` calls it |

The test command is `make ci`. It prints a closing line `N passed, N failed` and fails when any step fails.

## Contents

| folder | content |
|---|---|
| `doc/` | specification, interface and design review |
| `rtl/` | SystemVerilog of both levels |
| `model/` | bit-exact reference model |
| `tb/` | self-checking testbench of `demod` |
| `constraints/` | SDC for each level and mode |
| `flow/` | layout configuration and scripts |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | table and records of the runs |
| `tools/` | settings and scripts of the team's tools |
