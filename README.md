# demod

`demod` is an eight-channel ATSC 8-VSB equalizer and trellis decoder for the receive ASIC of a cable headend transcoder, built in IHP SG13G2 at 117.5 MHz (8.51 ns), with a speed grade at 125 MHz (8.0 ns). Four hardened slices (`demod_slice`, instances `u_slice0` to `u_slice3`) each time-share one decision-feedback equalizer (24 feedforward and 48 feedback taps, sign-error LMS, six lanes) and one 4-state trellis decoder between two channels, followed by a 52-branch convolutional deinterleaver for each channel. The top holds the input distribution, the AHB-Lite register file, the byte merge onto one valid/ready link to the Reed-Solomon decoder and the memory BIST controller. There are 20 SRAMs, five in each slice.

<img src="doc/images/demod_routed.png" width="480" alt="routed top: four slices in a row under the band of top logic">

This is release 1.5 of the block, commit fdbc716, at 125 MHz (8.0 ns) like releases 1.3 and 1.4, with the same ports, registers, pin order, outline and RAMs. It clears the register file synchronously to `hclk`, one edge later than 1.4, so that no reset reaches the AHB outputs through a clear arc, and the new own check `make reset-arcs` times every reset's assertion through the clear arcs to every output port (design review R-6 and RC-1 to RC-3, run record `register_clear_1_5`). The slice's layout is that of 1.4 byte for byte, and the top is laid out again from synthesis. The release run is `make signoff SIGNOFF_FLAGS=--release` from a clean checkout (the layout at its default of eight threads, at which the recorded figures were made). It lays out both levels to GDS, signs off `signoff/demod_slice.toml` and `signoff/demod.toml`, and runs the project's own checks on the routed netlists.

**Release 1.5 is not signed off.** The top's band holds 65.6% of its area after scan insertion, against the 58% within 3 points for which the outline was fixed, because the merge FIFOs' latch arrays of 1.4 were sized after the outline. The miss stands open in `signoff/pending` under the goal `band_utilization_pct` (72.8% of the band with the routed cells). The requirements sign a design off only when sign-off gives SIGNOFF PASS and every own check passes, and a release run admits no open item. In run `release_1_5` the slice got SIGNOFF PASS, and the top SIGNOFF FAIL on that open goal alone, with its 29 other checks passed. Every own check passed, the new `make reset-arcs` among them, but the floorplan check, which fails a release on the same open item, so `make signoff` ended with exit status 2 after 4,682 s. A second clean clone of the same commit on a new machine gave the same verdicts and the same DEFs byte for byte (run `release_1_5_rerun`, 4,278 s), and `make handoff` there hands off 1.5 (run `handoff_1_5`). Meeting the target needs a larger band, which the locked outline does not allow, or a smaller merge store, which the link's rule does not allow; either is the customer's decision.

| release | commit | release run | built by | change |
|---|---|---|---|---|
| 1.5 | fdbc716 | `release_1_5` | `make signoff SIGNOFF_FLAGS=--release`, `make handoff` | the register file cleared synchronously, the reset clear arc check; the top laid out again; not signed off (band utilization open) |
| 1.4 | 41afe72 | `release_1_4` | the same commands in a clean checkout of 41afe72; `make handoff` there hands off 1.4 | the standard's trellis code, merge FIFOs of 43 bytes in latch arrays, the register file's reset synchronous to `hclk`; laid out again |
| 1.3 | 38a6fe4 | `release_1_3` | the same commands in a clean checkout of 38a6fe4; `make handoff` there hands off 1.3 | 125 MHz speed grade, laid out again; ready status held through a BIST run |
| 1.2.1 | 9a15f84 | `release_1_2_1` | the same commands in a clean checkout of 9a15f84; `make handoff` there hands off 1.2.1 | release 1.2 signed off at its release bars: RAM faults in the testbench, the DR-47 assertion, the skew traced; layouts of 1.2 byte for byte |
| 1.2 | b99eecc | `release_1_2` | the same commands in a clean checkout of b99eecc; `make handoff` there hands off 1.2 | tap banks and clock gating, power 20.84 mW a slice |
| 1.1 | 4755ce4 | `release_1_1` | the same commands in a clean checkout of 4755ce4; `make handoff` there hands off 1.1 | tap update rounded to nearest, made as a functional ECO on the layouts of 1.0 |
| 1.0 | d282891 | `release_1_0` | the same commands in a clean checkout of d282891 | first release |

## Targets

Figures name the run and commit that gave them. Runs are listed in `runs/runs.csv`, and the main sign-off figures in `runs/signoff.csv`.

| target | specification | release 1.5, at 8.0 ns | release 1.4, at 8.0 ns | release 1.3, at 8.0 ns |
|---|---|---|---|---|
| core clock setup, slow corner, 5% OCV, 0.255 ns uncertainty | 117.5 MHz (8.51 ns); speed grade 125 MHz (8.0 ns) | +0.349 ns slice; top met, its worst end a merge store latch that borrows 1.457 ns; flat across both levels +0.203 ns at flop ends | +0.349 ns slice; top met, its worst end a merge store latch that borrows 0.691 ns of 3.823; flat across both levels +0.203 ns at flop ends | +0.346 ns slice, +0.393 ns top; +0.299 ns flat |
| hold, both corners, every mode | met | +0.064 ns slice, +0.069 ns top; +0.052 ns flat | +0.064 ns slice, +0.079 ns top; +0.052 ns flat | +0.063 ns, +0.052 ns; +0.059 ns flat |
| fabric clock, scan clock | 10.0 ns, 40.0 ns | met in every mode at both corners | met in every mode at both corners | met |
| AHB outputs | 5 ns of the `hclk` period | met by sign-off, `ahb_hrdata` +1.232 ns at its worst; no register behind it has an asynchronous reset, and the AHB reset's clear, the only one that reaches it, is excepted (`make reset-arcs`) | met by sign-off; the register file's reset assertion, through clear arcs that sign-off leaves out, is 1.179 ns late (known problem below) | met |
| throughput, every channel | at least 10,762 ksymbol/s | 11,483 ksymbol/s | 11,483 ksymbol/s, the workload paced in cycles as in 1.2.1 and so compressed in time, with no overflow | 11,483 ksymbol/s |
| context switch | at most 100 cycles | 77 cycles | 77 cycles | 77 cycles |
| byte link | no byte dropped while `rs_ready` keeps the interface's rule | the same as 1.4 | none dropped in the rule's worst pattern and in random stalls (unit bench `link_stall`); FIFOs of 43 bytes derived for the worst fill of 42 | 16 bytes, drops under the rule |
| trellis code | ATSC A/53 | the same as 1.4 | the standard's encoder held to its figure (unit bench `trellis_encoder`), the locked testbench 12 of 12 with the corrected model | another code (known problems) |
| core clock tree, top input to slice flops | skew 0.7 ns, insertion 5.1 ns | skew 0.448 ns, insertion 3.749 ns (slow corner) | skew 0.467 ns, insertion 3.541 ns (slow corner) | 0.529 ns, 3.102 ns |
| static IR drop, both levels at a slice cell | 2% (24 mV) at 1.25 times the power-virus power | 2.86 mV (0.24%) VDD, 2.58 mV VSS, the slice's worst and the top's worst joint added (run `hot_spots_1_5`) | 2.86 mV (0.24%) VDD, 2.57 mV VSS, the slice's worst and the top's worst joint added (run `joints_1_4`) | 3.30 mV (0.28%) VDD, 2.67 mV VSS |
| grid current density | the PDK's DC limits | at most 0.24 of the limit (a cell's Metal1 supply pin in the top) | at most 0.20 of the limit (a cell's Metal1 supply pin in the top) | 0.35 |
| antennas, the kit's deck made stricter | no marker | 0 markers in both GDS files | 0 markers in both GDS files | 0 markers |
| power of the workload (power virus) | 1.2's goals as energy a cycle: slice at most 23.4 mW, top with its slices at most 120.2 mW at 125 MHz (22.0 and 113.0 mW at 117.5 MHz) | slice 22.28 mW, top 109.80 mW with the four slices (20.66 mW in its own logic) | slice 22.28 mW, top 110.05 mW with the four slices (20.91 mW in its own logic) | 22.38 mW, 114.91 mW (25.39 mW own) |
| cells, slice | 17,000 planned, 34,000 ceiling | 28,754 cells from synthesis | 28,754 cells from synthesis | 29,002 |
| cells, top's own logic | 13,000 planned, 26,000 ceiling | 15,440 cells from synthesis, 3,024 of them store latches | 15,421 cells from synthesis, 3,024 of them store latches | 12,030 |
| placed cells in the slice | 53% of the area that the RAMs leave, within 3 points | 55.8% | 55.8% | 55.9% |
| placed cells in the band | 58%, within 3 points | 65.6%, a miss open in `signoff/pending` (72.8% with the routed cells), so the release is not signed off | 65.9%, a listed miss of the floorplan check (design review R-1) | 57.0% |
| outline | 2:1, fixed at RTL freeze | the same as 1.4 | die 4,147.20 x 2,062.62 um (8.554 mm2, 2.01:1), slices 1,016.64 x 1,912.68 um, channels 20.16 um | the same |
| testbench | passes, with mutants and coverage at sign-off's bars | 12 of 12 runs pass; mutants with the testbench alone 27 of 30 and 20 of 20 in the slice, 26 of 30 and 18 of 20 in the top | 12 of 12 runs pass; mutants with the testbench alone 27 of 30 and 20 of 20 in the slice, 26 of 30 and 18 of 20 in the top | 12 of 12; 27 of 30 and 19 of 20, 27 of 30 and 18 of 20 |
| tap update | rounded to nearest, ties away from zero | the same | held at every sample, reference and shift in the tap file and the model | the same |
| training sequence, trellis interleave | the standard's | the same | PN511 held to the standard's first 28 symbols, period and ones; interleave held to six figures of the rule | the same |

Release 1.5's figures come from run `release_1_5`, the flat figures and the clear arcs from its own checks. Its clone was lost with its machine before the IR maps, pictures and hand-off were made, so a second clean clone of the same commit ran the same release command (run `release_1_5_rerun`, the same DEFs byte for byte, the same figures but the testbench's times), and the IR drop, current density, maps, pictures and hand-off come from that clone (runs `hot_spots_1_5` and `handoff_1_5`). Release 1.4's figures come from run `release_1_4`, the IR drop from `joints_1_4`, and the merge store's decisions are in run record `faults_1_4`. Release 1.3's figures come from run `release_1_3`, the flat figures from its own checks, the IR drop and current density from `hot_spots_1_3` in its clone, and the worst paths and clock paths are in run record `speed_grade_1_3`. Earlier releases' figures are in their run records.

### Known problem of releases 1.0 to 1.2.1

In releases 1.0 to 1.2.1 the slices drop their ready status for the whole of a BIST run. Once the status vector has crossed to the fabric clock, a few microseconds after the start, `STATUS.CORE_READY` reads 0 and every write to `CFG_c` is answered with ERROR and changes nothing, also one that leaves ENABLE at 0. The interface description keeps `CORE_READY` high through the run and answers such a write with OKAY. Software on those releases must write no `CFG_c` while `BIST_STATUS.BUSY` is set: configure the channels before the start or after DONE. Release 1.3 keeps the status high until the restart that ends the run (design review SG-4, unit bench `bist_cfg`).

### Known problems of releases 1.0 to 1.3

Releases 1.0 to 1.3 carry three faults that release 1.4 mends (design review CF-1 to CF-3).

| fault | effect | workaround on those releases |
|---|---|---|
| the trellis decoder follows a code that is not ATSC A/53's | a standard signal decodes with wrong bytes: the locked testbench with the standard's transmitter fails its workload, multipath and mbist runs on the decoder of 1.3 (commit b305556) | none: those releases decode only their own transmitter's code |
| the merge FIFOs hold 16 bytes | stalls of 120 cycles that follow each other within the link's rule drop bytes, counted in `EVENTS_c` 23:16 | none within the link's rule; `EVENTS_c` 23:16 counts every dropped byte |
| the register file's reset asserts asynchronously to `hclk` | a read 5 to 10 ns into its data phase when `core_rst_n` falls can see `ahb_hrdata` change, and `HREADYOUT` can go metastable | assert `core_rst_n` only while the register file sees no transfer |

### Known problem of release 1.4

In release 1.4 the register file's reset clears the read-back registers asynchronously, and timed through those clear arcs the assertion reaches `ahb_hrdata` up to 1.179 ns after its 5 ns output budget (24 bits, run `reset_arcs_1_4`). A read whose address phase is accepted at the second `hclk` edge after `core_rst_n` falls can be sampled with some bits old and some at their reset value. Workaround on 1.4: assert `core_rst_n` only while the register file sees no transfer, or discard a read that overlaps it. Release 1.5 mends it (design review R-6, RC-1).

### Power of the slice

Sums of sign-off's per-instance power table of the workload run (run records `power_1_2` and `speed_grade_1_3`, `scripts/power_table.py`). The 1.3 figures are at 125 MHz, where the workload is the 1.2.1 run compressed in time and every dynamic term grows by 8.51/8.0 = 1.064 (design review SG-1).

| class | 1.1 mW | 1.2 mW | 1.3 mW |
|---|---|---|---|
| flops | 12.03 | 7.35 | 7.84 |
| clock gates | 0.09 | 0.16 | 0.17 |
| clock buffers | 4.31 | 3.06 | 3.34 |
| other logic | 5.56 | 6.44 | 6.96 |
| RAMs | 3.83 | 3.83 | 4.08 |
| total | 25.83 | 20.84 | 22.38 |

<img src="doc/images/power_demod_slice.png" width="240" alt="power density of the slice at the workload, 20 um bins, the logic region west of the RAM strips">

Release 1.3 lies 0.21 mW above 1.2 times 1.064, 0.08 mW in the clock buffers and 0.11 mW in other logic, which holds the hold buffers. In 1.2 the tap file's flops fell from 5.80 to 2.31 mW. The read and update selections of the banks add about 0.9 mW of logic. 96.2% of the slice's flops stand behind a clock gate, against 89.8% in 1.1. In 1.3 the slice's worst power bin is 201.8 mW/mm2, 17.5 times the average (run `hot_spots_1_3`). In 1.2 it was 213.4 mW/mm2 at 19.9 times the average, 71% one leaf buffer of the clock tree (`sg13g2_buf_16`, 60.6 uW), which drives the read gates of `u_dint_ram1` and `u_ibuf_ram` and the clock tap buffers of `u_ibuf_ram` and `u_dint_ram0`, and 27% the tap buffer of `u_ibuf_ram` beside it, which the density report counts under that RAM by its name (run record `flat_skew_1_2`, Power hot spot).

The slice is 68% over its planned size, because the tap file, lanes, selections and context chain of the equalizer alone take about 17,000 cells. It is neither padded nor cut, and the outline is derived from the real size in the floorplan description.

## Closed and open

Closed since the first signed-off layout: the standard's PN511 and trellis code interleave (design review DR-20 and DR-21), hold repaired in every mode at both corners (DR-22, run `hold_every_mode`), antennas judged by a stricter copy of the kit's deck as an own check of `make signoff` (DR-23), and the IR drop given at 1.25 times the power-virus power for both levels together (DR-24, runs `hot_spots` and `grid_straps`). Release 1.1 closes the tap update's rounding: the floor rule biased every term by about half an LSB and let taps that the error holds only weakly drift apart, and the rounded rule lowers the mean-square error of the multipath run at the largest shift that adapts by 4.0% in the model (run `tap_rounding_model`, design review DR-27 to DR-32). Release 1.2 closes the slice's power: 20.84 mW against the goal of 22.0 mW, and 107.49 mW for the top with its slices against 113.0 mW (run `power_1_2`, design review DR-33 to DR-47). Release 1.2.1 closes what 1.2 left open on the same layouts: the slice's mutants reach the bar at a release with the testbench alone (27 of 30 and 20 of 20, run `release_1_2_1`), the update cycle and the chain word are held apart in every run of the testbench (DR-47), the skew's cause is traced (run record `flat_skew_1_2`), and the kit's extra DRC rules on the top of 1.2 find no marker, at the top (862 rules, 0 markers, run `drc_extra_top_1_2_1`) or in the slice (run `drc_extra_slice_release_1_2_1`, also 0), both on the release build (run record `release_1_2_1`). Release 1.4 closes the standard's trellis code and the link's rule without a dropped byte, and makes the AHB response free of the asynchronous reset only in part (design review CF-1 to CF-3, run record `faults_1_4`; known problem of release 1.4). Release 1.5 closes the register file's reset path into `ahb_hrdata`: no register behind it has an asynchronous reset, and `make reset-arcs` times every reset's assertion through the clear arcs to every output port (design review R-6, RC-1 and RC-2, run record `register_clear_1_5`), and the kit's extra DRC rules find no marker on either level of 1.5 (862 rules, runs `drc_extra_slice_1_5` and `drc_extra_top_1_5`). Release 1.3 closes the 125 MHz grade: `core_clk` at 8.0 ns at both levels and flat, the flat skew fix of run record `flat_skew_1_2` applied, the BIST enable nets buffered, and the ready status held through a BIST run as the interface description specifies (design review SG-1 to SG-4, run record `speed_grade_1_3`).

| open item | best figure | cause |
|---|---|---|
| band utilization | 65.6% after scan insertion (floorplan check) and 72.8% with the routed cells (goal `band_utilization_pct`) against 58% within 3 points; open in `signoff/pending`, so the release is not signed off | the merge FIFOs' latch store, derived after the outline was fixed (design review R-1, RC-3); a flip-flop store would not fit the band |
| reset falls within an edge's setup window | each outcome can come one edge later, as the documents state | not simulated (design review R-3); nor is the race of the held status word that RC-2 removes |
| merge FIFO fill in simulation | `link_stall` fills a FIFO to 36 of the derived 42 bytes | the worst fill needs a rare alignment of groups and stalls; `top_units` holds the depth exactly |
| store latches in test | on no chain; they follow the write registers in shift | observed only through the head registers by a pattern set |
| the interleave against the standard's printed table | the rule agrees with an open implementation of the standard's transmitter over 12 segments | the printed table was not at hand |
| PN511 beyond its first 28 symbols | first 28 symbols, period 511 and 256 ones agree | the rest of the printed sequence was not at hand |
| port budgets between the levels | met at each level's own sign-off | flat timing judges paths between registers only |
| slice size | 28,754 cells against 17,000 planned (releases 1.4 and 1.5) | the equalizer's tap file, lanes and the banks' selections |
| clock skew, top input to slice flops | 0.448 ns against 0.7 ns in 1.5 (0.529 ns in 1.3, 0.567 ns in 1.2.1, 0.34 ns estimated for the fix) | within the limit. Traced on 1.3: the channel RAMs' gates no longer set the late end (run record `speed_grade_1_3`). The tree builder's own balance of the 71 gates against the free branches now sets both ends, the BIST collars' gated flops early and the trellis metric gates late, 0.430 ns in every slice, and the flat worst path loses only 0.047 ns to it |
| metal density | not checked | sign-off's DRC leaves density out, at a release and outside one; the block has no metal fill, which chip integration adds |
| RC corners | the kit's nominal extraction, its capacitance scaled by 1.12 and 0.88 | the kit's RC deck has no max or min corner |
| glitch power | left out | sign-off's activity comes from a run without cell delays |
| testbench time | 66 s (slice) and 83 s (top) for all runs in run `release_1_5`, 62 s and 58 s in `release_1_5_rerun`, against the 40 s that sign-off asks for | a note, not a failure; the multipath run, about half the time, keeps every check that it made (testbench description, Results) |

<img src="doc/images/demod_slice_routed.png" width="240" alt="routed slice: RAM strips to the east, logic between them and in the west column">

## Building

The checkout builds with the installed tools alone. `tools/README.rst` names the team's tools, their versions and which one runs each step. Sign-off is the installed `signoff` command, which the project needs as well, configured in `signoff/` for each level.

| command | result |
|---|---|
| `make bench` | the twelve testbench runs in Verilator |
| `make synth` | netlists of the slice and the top in `build/synth/` |
| `make equiv` | proof of each synthesized netlist against the RTL |
| `make place` | the slice through placement, with its checks |
| `make floorplan-check` | both levels placed and held to the floorplan and scan rules; a failed rule whose goal row stands in `signoff/pending` leaves it open, and a release run fails on it |
| `make early` | sign-off's constraint checks on the placed slice and the synthesized top |
| `make scan-shift`, `make reset-sim`, `make flat-timing`, `make reset-arcs` | the project's own checks |
| `make signoff` | both levels to GDS, sign-off of both configurations and the own checks on the routed netlists (scan shift, reset simulation, flat timing, reset clear arcs, floorplan check, stricter antennas, grid current density, the top's joint voltages) |
| `make slice-views`, `make top-views` | hand-off views: LEF abstract, Liberty for each corner, netlist, SDC and SPEF |
| `make eco-sources` | for a functional ECO, the patches of `eco/` applied to a copy in `build/eco/src` (the main line holds none) |
| `make eco-synth`, `make eco-equiv`, `make eco-slice`, `make eco` | synthesis of the patched slice and its proof, the ECO of the routed slice and the views of both levels, as release 1.1 was made; they run at commit 4755ce4, and the layouts of 1.5 need none |
| `make handoff` | the hand-off folder of the checkout's release: both levels' GDS (the top with its slices merged), LEF, Liberty at slow, typical and fast, netlists, SPEF at both corners, a flat SDC for each mode, and the power-virus activity (integration notes) |
| `make unit` | the unit benches, among them `pn511`, `trellis_order`, `trellis_encoder`, `tap_rounding`, `tap_banks`, `bist_cfg`, `register_reset` and `link_stall` |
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
| `tb/` | self-checking testbench of `demod` with its RAM model for stuck bits, and unit benches in `tb/unit/` |
| `checks/` | the project's own checks: scan shift, reset simulation, flat timing, reset clear arcs, stricter antennas |
| `scripts/` | floorplan check, hot-spot figures, grid current density, joint voltages, IR maps, sums of the power table, gated flops, the ECO's patch search |
| `handoff/` | the hand-off's activity run and flat constraints |
| `tests/cases/` | faulty inputs of the own checks |
| `constraints/` | SDC for each level and mode |
| `flow/` | layout configuration and scripts |
| `signoff/` | sign-off configurations of both levels, locked limits and open items |
| `runs/` | table and records of the runs |
| `tools/` | settings and scripts of the team's tools |
