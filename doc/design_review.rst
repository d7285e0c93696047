Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below was fixed in the plan before design work, or
is given the reason why not. The last column names the test or run that
covers it. Findings DR-1 to DR-13 come from the first round, and DR-14 to DR-19
from a second reading of the plan. Findings DR-20 to DR-24 come from a reading
of the signed-off design against the standard and the specification's limits.
Findings DR-27 to DR-32 come from a reading of the rounded tap update of
release 1.1, its RTL patch, the patch search and the first layouts of the ECO,
by a reader who had no part in them. Findings DR-33 to DR-37 come from a
reading of the plan of release 1.2 (tap banks and clock gating), DR-38 to
DR-44 from a reader who had no part in it and worked its cases through the
sources of 1.1 before the RTL was written, and DR-45 to DR-47 from the first
runs of the new RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - serious
     - Strict alternation in the scheduler lets a silent partner stop its channel, and two channels 10 ppm apart drift until one overflows.
     - The scheduler runs any channel with a complete segment, the other first on a tie, with no switch when the same channel runs again. Wait bound 3,428 cycles, peak 245 words of 256.
     - Bench run ``partner``: one channel silent, and a pair 0.5% apart. Slice unit bench: occupancy never above 256 words.
   * - DR-2
     - serious
     - BIST started during traffic touches a RAM next to a change of ``A_BIST_EN``, sends test patterns as bytes and clears live contexts.
     - Start only with every channel disabled, the slices idle and the RAM clear finished, ERROR otherwise. The wrapper holds ``A_MEN`` low around each change. Slices restart after.
     - Bench runs ``mbist`` and ``bist_drain``.
   * - DR-3
     - serious
     - A reset of one domain alone breaks the configuration handshake, or loses a write answered OKAY.
     - Configuration, status and both sides of ``cfg_sync`` on ``core_rst_n``; writes during core reset get ERROR.
     - Bench runs ``core_reset`` and ``fabric_reset``.
   * - DR-4
     - serious
     - A release synchronizer on ``hresetn`` misses a transfer in the first cycle after release.
     - Both resets are released synchronously by the chip, and taken directly, timed by recovery checks.
     - Bench run ``first_access``.
   * - DR-5
     - serious
     - Registered reset and ``scan_en`` ports of the slice sit in the scan chains and turn capture into shift.
     - ``core_rst_n``, ``scan_en`` and ``test_mode`` enter the slice unregistered.
     - Scan shift simulation through every chain; shift mode timing.
   * - DR-6
     - serious
     - Stacked RAMs face each other with no room for their pins, and fail global route.
     - An 80 um pin channel for each RAM that does not face the logic.
     - Slice floorplan and global route with no overflow at the RAMs.
   * - DR-7
     - serious
     - A slice IR run fed at all its pins treats its straps as ideal, so the north-south drop is never seen.
     - The slice's run is fed only where the top's TopMetal2 buses join its straps. Split 0.8% a level.
     - First IR maps of both levels.
   * - DR-8
     - serious
     - RAM data out arrives 6.4 to 6.7 ns after the clock at slow, and the RAM inputs need about 1 ns of hold.
     - Data out straight into a flop beside the RAM, compare a cycle later; RAM clocks 0.5 to 0.8 ns early.
     - Placed and routed timing of the RAM paths; hold buffer count.
   * - DR-9
     - minor
     - Seven lanes take four cycles a symbol, like six.
     - ``LANES`` is 6 or 8.
     - Cell count at first synthesis.
   * - DR-10
     - minor
     - The context RAM is never cleared, so first restores read unknowns.
     - Context and deinterleaver RAMs are cleared after reset.
     - Four-state reset simulation; gate simulation from random starts.
   * - DR-11
     - minor
     - An asynchronous clear of ``rs_valid`` can land in the decoder's setup window.
     - The link's output stage is cleared synchronously; a cut block is specified as incomplete.
     - Bench run ``core_reset``.
   * - DR-12
     - minor
     - Holding the BIST enable constant in both modes leaves its paths untimed.
     - ``func`` leaves it free.
     - ``func`` timing reports.
   * - DR-13
     - minor
     - The byte link budget left out the setup uncertainty.
     - 2.75 ns inside the block.
     - Timing of the ``rs_*`` paths.
   * - DR-14
     - serious
     - A TopMetal2 strap across the slices, taken as an ideal source in the slice run, hides most of the drop along the slice straps.
     - Slice IR sources only at joints that the top's metal connects to a tap (the strap ends); other straps are conductors.
     - Slice IR configuration and the first IR maps.
   * - DR-15
     - serious
     - Asynchronous assertion of ``core_rst_n`` just before an edge can leave ``rs_valid`` high with a mixed byte.
     - The assertion is sampled on ``core_clk``, the output stage is cleared synchronously from it, and the rest is reset one cycle later.
     - Bench run ``core_reset``; top unit bench.
   * - DR-16
     - serious
     - ``hresetn`` falling during a write clears address and write flops at different times and can write another channel's register.
     - The data-phase flops are reset by ``hresetn`` ORed with its synchronized copy, so their reset asserts after a clock edge.
     - Bench run ``fabric_reset``.
   * - DR-17
     - serious
     - Scan capture (test mode, no shift) was in no timing mode, so hold between the former clock domains was never checked.
     - A ``capture`` mode on ``scan_clk``, closed for setup and hold at both corners.
     - Capture mode timing at both corners.
   * - DR-18
     - serious
     - An early segment sync left the channel split at the wrong place or hung.
     - An incomplete segment is discarded at the new sync; samples after 832 are ignored; the decoder restarts at the next field sync.
     - Bench run ``early_sync``; slice unit bench.
   * - DR-19
     - serious
     - BIST accepted right after the channels are disabled takes the RAMs while a segment still runs.
     - The BIST enable stays low until every slice reports idle and drained, and enables are refused during a run.
     - Bench run ``bist_drain``.
   * - DR-20
     - serious
     - The training generator (pre-load ``9'b010000000``, feedback ``p[8]^p[6]^p[5]^p[3]^p[2]^p[0]``) was not the standard's PN511, which begins 0000 0001 0111 1111 1100 1010 1010. On an aired signal the equalizer trains on 511 wrong symbols every field, and the bench could not see it because the transmitter shared the generator.
     - The standard's generator (ATSC A/53 Part 2, field synchronization) in the specification, model, transmitter and ``dfe_training``: ``p`` loaded with ``9'b000000010``, feedback ``p[8]^p[7]^p[5]^p[4]^p[2]^p[1]``.
     - Unit bench ``pn511`` (first 28 symbols, period 511, 256 ones, typed in from the standard) on the transmitter, the model and ``dfe_training``, run by ``make unit`` in CI; it failed on the old generator.
   * - DR-21
     - serious
     - The decoder dealt the first data symbol of every segment to decoder 0 and built byte 12m+e from decoder e. In the standard's trellis code interleaver the first data symbol's encoder moves on by four from segment to segment and bytes are loaded twelve at a time from that encoder, so an aired signal would be decoded wrongly from the second data segment on.
     - Data symbol ``828 s + i`` goes to decoder ``(i + 4 s) mod 12``, and byte ``12 m + k`` comes from decoder ``(k + 4 r_m) mod 12`` with ``r_m = ((4m) div 69) mod 3``, in the specification, model, transmitter, ``trellis_dec`` and ``byte_pack``. The rule was compared with an open implementation of the standard's transmitter (GNU Radio, gr-dtv, ATSC trellis encoder) over 12 segments. The standard's printed table was not at hand and stays listed open.
     - Unit bench ``trellis_order`` (six figures of the rule, such as data symbol 0 of segment 1 to encoder 4, byte 208, bits 5 and 4), which failed on a transmitter without the segment step; every bench run compares every byte with the model; the old RTL failed the workload run.
   * - DR-22
     - minor
     - Only the functional mode was repaired, so hold in shift and capture was what the trees left: +0.013 ns at the fast corner at the top, fabric ``status_ack`` into the core synchronizer. A slightly different tree fails the scan patterns.
     - Shift, capture and mbist join the functional mode as scenes of their own in the repair behind the tree and in the last routed round, with the same margins (0.1 ns and 0.05 ns).
     - Run ``hold_every_mode`` (top shift and capture hold +0.059 ns); sign-off of both levels in the release run.
   * - DR-23
     - serious
     - Sign-off's antenna check sees only what a LEF states, and the kit's antenna deck passes a net that has a diode anywhere on it, so a long net into a RAM or slice pin can break the rule in the GDS with every check passing.
     - The RAM's LEF in the PDK and in the flow's platform states an antenna gate area on each of its 284 inputs (``A_DIN[0]``: 0.20085 um2 on Metal2), so the router's repair and sign-off already count them, and no run-time copy is needed. The slice pins keep their diodes. ``make antenna-strict`` runs a stricter copy of the kit's deck, made at run time, on both final GDS files in ``make signoff``.
     - ``make antenna-strict`` (no marker on commit 99eccf2, run ``antenna_strict_99eccf2``); ``make antenna-strict-fault`` must fail; the release run.
   * - DR-24
     - minor
     - The IR figures were given at the workload's power, while the limit is 2% at 1.25 times the power-virus power with both levels' drops added at a slice cell.
     - Each level's drop, their sum at a slice cell and the margin to 2% are given at 1.25 times, and the floorplan description states what the top's run assumes of each slice's load.
     - Run ``hot_spots`` and the release run; README targets table.
   * - DR-25
     - minor
     - The top's base layout, which the floorplan check of ``make signoff`` builds after sign-off, cleared the layout folders of every variant, so the final variant's databases were gone and ``make layout-images-routed`` and ``make handoff`` laid the top out again after the release run of commit 29990f2. Its DEF came out the same byte for byte, but hand-off views made so were not those that sign-off read.
     - The step clears only its own variant.
     - Run ``release_29990f2`` (the two DEFs' MD5 sums); the release run, in which the pictures and the hand-off read the signed-off database.
   * - DR-26
     - minor
     - A switch counter stuck at its start value of 2 passed the workload run, which only bounded the longest switch from above (a surviving mutant of the slice in ``ctx_ctrl``).
     - The workload run holds every slice's last switch to at least 72 cycles, two RAM cycles for each of the 36 context words. Three further survivors of the slice are explained in the testbench description.
     - Run ``mutants_switch_check`` (19 of 20 control mutants caught in the slice, against 18); the release run.
   * - DR-27
     - serious
     - The patch search took a routed net for a new one because both were 0 on all 4,096 random patterns. The net (a NOR of ``soft_valid`` and the trellis decoder's busy term) stood for the overflow select of feedforward slot 1, so with every register 0 but ``ring[1][16..31]`` at 1000 and phase 0, as in every context save, the patched slice wrote 0 where the RTL keeps 1000. Taps f[1], f[7], f[13] and f[19] would be cleared while the decoder is idle. Sign-off's equivalence check failed on 15 registers of that slot.
     - A routed net stands for a new one only if it reads no register, macro output or input that the new one does not read, and values are compared on 65,536 patterns. The patched netlist is proved against the patched RTL before any repair, and the stage stops when the proof fails.
     - The proof step of ``make eco-slice``; sign-off ``equiv`` and gate simulation of ``demod_slice_eco``; run ``eco_1_1``.
   * - DR-28
     - serious
     - The first RTL patch rounded with an increment of the shifted term ahead of the tap adder, which put 41 cells on the feedforward update path against 37. The update path had +0.817 ns at the slow corner in 1.0, and after three rounds of routed repair 18 ``ring[0]`` endpoints still missed setup by up to 0.19 ns.
     - The rounding bit is worked out beside the shifter and enters the tap adder as its carry (``down ^ round``), so the increment leaves the path (36 cells feedforward, 40 feedback).
     - Sign-off timing of ``demod_slice_eco``; unit bench ``tap_rounding``; run ``eco_1_1``.
   * - DR-29
     - minor
     - The flow's routed repair, run as it stands on the patched slice, resized 270 start cells (238 of them smaller) and moved 31 start cells by up to 13.4 um, among them scan flops. A lane term path whose logic had not changed fell from +0.74 to +0.06 ns.
     - The ECO's repair keeps the start cells fixed in legalization and adds ``-skip_cell_moves -skip_size_down`` to the flow's setup repair.
     - Sign-off figures ``cells_moved`` (27: 13 made larger by the repair and moved to fit, and 14 moved by 0.5 to 4.3 um for them) and ``cells_resized`` (26) with the goal of at most 2% moved; sign-off timing of ``demod_slice_eco`` (+0.344 ns); run ``eco_1_1``.
   * - DR-30
     - minor
     - The slice's frozen table kept pins, pin order and outline, but not the clock tree, which the ECO must leave as built since no register is added.
     - ``clock_tree`` joins the slice's frozen table.
     - Sign-off ``frozen`` of ``demod_slice_eco``.
   * - DR-31
     - note
     - The top's frozen table compares the top's DEF of 1.0 with its own copy, so it cannot fail. What changes at the top is the merged GDS and the slice views that its timing reads.
     - None in the table. DRC and LVS of ``demod_eco`` run on the merged GDS, and its timing reads the slice's new views.
     - Sign-off ``drc``, ``lvs`` and timing of ``demod_eco``.
   * - DR-32
     - note
     - With rounding, every feedforward term is 0 at shifts 11 to 14 and at shift 10 but for a sample of -512 (term -1), and every feedback term is 0 at shifts 10 to 14. In 1.0 these shifts gave -1 for every negative operand. Shift 15 remains the only freeze that the register map names.
     - The specification gives the rounded terms at these shifts.
     - Unit bench ``tap_rounding`` (every sample and every shift).
   * - DR-33
     - serious
     - The context chain of 1.1 crosses from ring position 1 to position 0 through the tap adder, which leaves a word unchanged only because the phase is 0 between runs. With banks whose adder input is chosen by a one-hot phase, that input is 0 at phase 0, so every restart would clear f[16] and every restore the incoming channel's taps.
     - A chain word shifts only the read bank, by 64 bits with the chain input on top, and the pointer then moves on. The chain passes neither the adder nor the update's selection (specification, Tap banks).
     - Unit benches ``tap_banks`` (reads and chain output against 1.1's tap file every cycle, taps after reset and after each restart chain) and ``dfe_core`` (f[16] after reset and restart, the 72 taps of each channel across a save and restore); the bench's switches and reset runs.
   * - DR-34
     - serious
     - Gating every register on its load condition would freeze one-cycle pulses that a default assignment clears: ``segment_end`` would stay high while no segment is ready, so SEGMENTS would count every idle cycle, the context control's ``done`` would stay high for the next switch, and a collar's ``bist_en_last`` would miss the fall of ``bist_en``, so the next BIST run kept ``fail``.
     - Only registers that hold their value while their load condition is false go behind gates, each with exactly that condition as its enable. Pulses, edge detectors and the restart's idle guard stay on the free clock (specification, Clock gating).
     - The bench's idle gaps, switches and MBIST run (17 of 17); ``make reset-sim``; the unit benches.
   * - DR-35
     - serious
     - A read register for the lanes adds about 18,000 um2 to the 527,031 um2 of the routed slice of 1.1, so placed cells would reach about 56.6% of the area that the RAMs leave, over the floorplan check's bound of 56%, and it keeps about 1.45 mW, since it takes every edge.
     - The lanes read through a selection by the pointer.
     - Placed area of the first placement and ``make floorplan-check``; sign-off ``power``.
   * - DR-36
     - minor
     - The plan's power estimate counted the clock buffers under the ring gate wrongly, asked for RAM selects that 1.1 already asserts only on access, and set the top's goal 0.49 mW under four slices at their goal plus the top's own logic.
     - Figures corrected, RAM selects left as they are, and the top's goal set to 113.0 mW (25.0 mW for its own logic, which draws 24.1 mW in 1.1).
     - Sign-off ``power_mw`` goals at both levels.
   * - DR-37
     - minor
     - Mutants as in 1.1 cannot be promised, since new sources give a new draw, and a draw can hold an equivalent mutant.
     - Sign-off's bars hold, and every survivor is answered by a better test or shown to be equivalent.
     - Sign-off ``mutants`` at both levels in the release run.
   * - DR-38
     - serious
     - The update path had 0.05 ns to spare in the synthesis estimate of 1.1, and the plan puts a multiplexer (chain word or stepped tap) after the saturating adder on every bank input.
     - The multiplexer stays after the adder, because moving it ahead would send the chain through the adder again (DR-33). The trial layout was judged before any change.
     - Sign-off setup on the slice: +0.656 ns at the slow corner on the trial layout with all gates (run ``power_1_2``), and the release run.
   * - DR-39
     - serious
     - The lanes read the taps through the pointer's fan-out and a four-way AND-OR, which the reader put at about 1.2 ns later than ``ring[0]``, close to the sample operand of the lane multipliers (+0.497 ns in 1.1).
     - No change before a trial. The placement of the first netlist had +0.80 ns on the lane terms.
     - Sign-off setup on ``terms`` and ``multiple``; run ``power_1_2``.
   * - DR-40
     - minor
     - All 1,152 bank inputs sit on the shared next value, which moves on every update cycle. With the gated clock low the flops' master latches are open, so a resting bank still draws power at its data inputs (the reader estimated 1.2 mW).
     - Tried: an AND of each bank input with its enable took the banks from 2.34 to 1.73 mW but added 0.49 mW in the gates and about 9,000 um2 of placed cells, and its first layout left 25 violations on TopMetal1 after detailed routing. Not kept.
     - Run ``power_1_2`` (trials C and B).
   * - DR-41
     - serious
     - The first gating of the slice's port registers (``mu_ff``, ``mu_fb`` and the BIST command) enabled each gate by comparing the ports with the held values, so an input path ended at a clock gate after a comparator, with about 0 ns left, for 0.14 mW.
     - The port registers stay on the free clock.
     - Sign-off timing of the input ports.
   * - DR-42
     - minor
     - With four bank trees and the free-clock pointer, scan chains cross gated branches of one clock tree, and shift hold between them depends on their skew.
     - Every gate's test enable is ``scan_en``, so shift clocks every flop; chains stay stitched by location on the one core clock, with no lock-up latch needed inside a tree.
     - ``make scan-shift``; sign-off timing in shift and capture.
   * - DR-43
     - minor
     - The rounding bench forced ``u_tap_file.ring``, which the banks remove.
     - It forces the update operand (``update_group``) to 0 instead, and still covers every sample, reference and shift.
     - Unit bench ``tap_rounding``.
   * - DR-44
     - minor
     - A restart is taken only when the equalizer is not busy, and the restart block sends a single pulse, so a restart while busy would be lost. No path was found that allows it, as in 1.1.
     - None.
     - Unit bench ``dfe_core`` (taps after each restart).
   * - DR-45
     - serious
     - The pointer first stood behind a gate of its own. The bench holds the core reset from time 0 without an edge, and a two-state simulator applies an asynchronous reset only at an edge, which a closed gate never gives, so the pointer stayed 0000 and seven of the 17 runs lost bytes. The banks themselves are written by the restart's chain, as the ring was.
     - The pointer is on the free clock with an enable. Its four flops draw about 20 uW.
     - The bench (17 of 17).
   * - DR-46
     - minor
     - The ``dfe_core`` unit bench raised ``ctx_shift`` at a clock edge after a random wait, which the free-clock pointer and the gated banks took in different cycles.
     - The bench drives 1 ns after the edge there too, as everywhere else.
     - Unit bench ``dfe_core``.
   * - DR-47
     - note
     - That an update cycle and a chain word never coincide is checked only by the unit benches, on their own stimulus. The testbench does not check it on the slice's context control.
     - An immediate assertion in ``dfe_tap_file`` fails any cycle with both ``update`` and ``chain_shift`` high, from the first reset on. The flag that holds off the check until then is read only by the assertion, so gate-level runs from an arbitrary start do not trip it before the slice's reset has acted. It holds in every instance of the tap file, so every run of the testbench checks it on the slices' own context control. Synthesis ignores it, and the slice's and the top's netlists are byte for byte those of 1.2.
     - Every run of the testbench, and the unit benches ``tap_banks`` and ``dfe_core``. With the scheduler made to start a run without waiting for the end of the context switch (a copy of ``seg_sched`` under build/), the workload run stopped at 83,334 ns with the assertion's message from ``u_slice0.u_dfe.u_tap_file``. Sign-off's gate-level simulation of both levels passes 24 of 24 runs with it.

Release 1.3
-----------

Release 1.3 closes ``core_clk`` at 8.0 ns (125 MHz) with every other target
of 1.2 unchanged. Findings SG-1 to SG-4 come from a reading of its plan
against the budgets and the locked testbench at 8.0 ns. SG-4 is a fault of
the RTL of every release so far, so its fix is in the RTL and not in the
plan.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - SG-1
     - serious
     - The testbench paces its samples in core cycles, so at 8.0 ns the workload is compressed in time and every dynamic term of its power grows by 8.51/8.0 = 1.064. An earlier plan had let only the clock's power grow. The slice would come to 22.17 mW against its goal of 22.0 mW, and the top to about 114 mW against 113.0 mW.
     - The goals of 1.2 are held as energy a cycle, 23.4 mW a slice and 120.2 mW for the top at 125 MHz. The specification and the integration notes state that the workload is compressed in time.
     - Sign-off ``power_mw`` at both levels with the testbench at 8.0 ns, in the release run of 1.3 (``release_1_3``).
   * - SG-2
     - minor
     - The plan's throughput row gave a slice 70.5% busy at 125 MHz, which no run shows. At 8.0 ns the workload would report about 11,480 ksymbol/s a channel and keep a slice busy about 75% of its cycles.
     - Both figures are given, the 70.5% as derived for a source at the standard's rate (specification, Cycles a symbol and busy fraction).
     - The workload run's ``channel_ksps`` and ``switch_cycles`` figures.
   * - SG-3
     - minor
     - Flat setup was +0.509 ns at 8.51 ns (run ``release_1_2_1``), so at 8.0 ns it would be 0.509 - 0.51 = -0.001 ns, a failure. The skew fix of 1.3 puts the tree buffers below the read gate of each channel RAM into the gate's pin channel fence and hangs the gate from a balanced point of the tree, for about 0.34 ns of skew against 0.567 ns in 1.2.1 (an estimate, run record ``flat_skew_1_2``). It moves only the late end of the tree and gives back about 0.08 ns, not 0.25 ns, so the tap update path sets the flat margin.
     - The plan gives -0.001 ns and about 0.08 ns, and aims at about +0.1 ns flat by closing the tap update path at its cause.
     - Flat timing of both routed levels at the slow corner, with the worst flat path named (``make flat-timing``; run record ``speed_grade_1_3``).
   * - SG-4
     - serious
     - At 8.0 ns the locked testbench fails its mbist run alone: the write of CFG_1 without ENABLE just after the BIST start is answered with ERROR where OKAY is expected, and CFG_1 keeps ``0x0000_0880``. ``slice_restart`` dropped ready for the whole BIST run, so CORE_READY fell during the run and ``ahb_regs`` answered every CFG write with ERROR once the status vector carried it, while the interface description holds CORE_READY low only in reset, during the RAM clear and during the restart that ends a run. At 8.51 ns the bench's write landed before the status vector changed, so releases 1.0 to 1.2.1 carry the fault, hidden by the bench's timing.
     - ``slice_restart`` keeps its status output (the slice's ``sts_ready``) high through the BIST run while the units stay stopped, and drops it at the restart that ends the run.
     - The locked testbench's mbist run at 8.0 ns, and unit bench ``bist_cfg``, which writes CFG late in a BIST run, after the status vector has crossed, and fails on the RTL of 1.2.1.

Release 1.4
-----------

Release 1.4 mends three faults of the RTL of every release so far (CF-1 to
CF-3) and is laid out again from synthesis. Findings R-1 to R-5 come from a
reading of its changes to the specification and the interface by a reader
who had no part in them, with the cases worked through the RTL and through a
simulation of the merge. Finding R-6 comes from timing the routed top
through the flops' clear arcs.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - CF-1
     - serious
     - The trellis decoder followed a next state ``(u ^ s0, s1)``, two interleaved 2-state codes, and not the standard's ``(s0, u ^ s1)``. A signal coded to ATSC A/53 decoded with 1,176 wrong bytes of 11,520 at ``LANES`` = 6. The model and the transmitter shared the same code, so every bench passed.
     - The add-compare-select takes state ``(n1, n0)`` from ``2 (n0 ^ u) + n1`` on branch ``(u, n1)``, and the traceback steps the same way (specification, Trellis decoder). The model and the transmitter follow the standard.
     - The locked testbench (3 of 12 runs fail on the decoder of 1.3), unit benches ``trellis_encoder`` and ``trellis``.
   * - CF-2
     - serious
     - Four stalls of 120 cycles with one high cycle between, within the link's rule, dropped 1,476 bytes in five segments, because 16 entries held one stall at a time.
     - FIFOs of 43 bytes at ``LANES`` = 6 and 49 at ``LANES`` = 8, derived from the rule's worst pattern, with the store in latch arrays so that the band can hold them (specification, FIFO depth).
     - Unit benches ``link_stall`` (fails on the FIFOs of 1.3) and ``top_units``.
   * - CF-3
     - serious
     - ``core_rst_n`` reset the register file through a ``reset_sync`` whose assertion is asynchronous, so ``ahb_hrdata`` changed 6 ns into a read's data phase, and the inputs of ``ahb_hreadyout`` and ``ahb_hresp`` could change within their setup window.
     - A two-flop ``hclk`` copy of ``core_rst_n`` asserts the register file's reset just after an ``hclk`` edge (specification, Resets).
     - Unit bench ``register_reset`` (fails on the RTL of 1.3) and ``top_units``.
   * - R-1
     - serious
     - The latch arrays bring the band to 65.9% of its area at placement, against the 58% within 3 points for which the outline was fixed.
     - None in the design: the outline is locked and a flip-flop store of the same depth would not fit at all. The miss stands open in ``signoff/pending`` (RC-3).
     - The floorplan check (``make floorplan-check``), and routing and timing at sign-off.
   * - R-2
     - minor
     - The Resets section gave the core's reset at 16 to 24 ns after the fall, true only at 8.0 ns, and said that every ``hclk`` edge before the register file's reset comes 6 ns or more before the core's reset, which the second edge need not.
     - The section gives both periods and treats the second edge on its own.
     - Unit bench ``register_reset``.
   * - R-3
     - minor
     - A fall just before an edge, within its setup window, may count from the next edge, so a read at the second edge may still return CORE_READY and a CFG write there may take effect before it is cleared. The interface gave exact edges.
     - The interface and the specification state that each outcome can come one edge later.
     - Not simulated: the testbench's falls stay outside an edge's setup window.
   * - R-4
     - note
     - The comment of the reset chains asked for three cycles of every clock, which a fall within the first flop's setup window does not cover.
     - The comment gives the interface's four ``core_clk`` and three ``hclk`` cycles.
     - None needed.
   * - R-5
     - note
     - A group's first byte waits 0 to 7 cycles for its slot, so groups can start 96 C - 7 cycles apart, and 43 bytes of a channel can arrive within 522 cycles at ``LANES`` = 6.
     - The derivation takes the shorter spacing. The link is then high at least 10 of those cycles and serves the channel at least once, so the worst fill stays 42 and 48 bytes.
     - The reader's simulation of the merge (peak 41 of 43 and 46 of 49 bytes, no drop), and unit bench ``link_stall``.
   * - R-6
     - serious
     - Timed through the flops' clear arcs, which sign-off leaves out, the register file's reset assertion reaches ``ahb_hrdata[15]`` 1.179 ns after the 5 ns output budget at the slow corner, and 24 bits late in all. The path runs from the ``hclk`` copy's second flop through the reset select, a delay cell, the clear of the ``reset_sync``, the reset tree and the clear of a status register to the read select. A read whose address phase is accepted at the second ``hclk`` edge after the fall may then be sampled with some bits old and some at their reset value. Release 1.4 gave 0.140 ns, timed from the ``reset_sync``'s clock pin, which an assertion does not use.
     - Release 1.5 clears the register file and the ``hclk`` side of ``cfg_sync`` synchronously from the copy's second flop, at the third edge (RC-1).
     - Own check ``make reset-arcs``, which fails on the layout of 1.4 and passes on that of 1.5.

Release 1.5
-----------

Release 1.5 answers the register file's clear path and the floorplan
check's handling of the band's utilization, and is laid out again from
synthesis. RC-2 was found by working the new clear through the status
handshake.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - RC-1
     - serious
     - R-6: the register file's reset reached ``ahb_hrdata`` through clear arcs 1.179 ns after the output budget.
     - The two-flop ``hclk`` copy of ``core_rst_n`` clears the configuration registers, the ``hclk`` side of ``cfg_sync`` and its synchronizers synchronously at the third ``hclk`` edge after the fall, and the address decode takes CORE_READY as 0 from that edge. A read accepted at the second edge now returns the old value (specification and interface, Resets). No register behind ``ahb_hrdata`` has an asynchronous reset.
     - Own check ``make reset-arcs`` (every mode and corner, in ``make signoff``), unit benches ``register_reset`` (fails on the RTL of 1.4) and ``top_units``.
   * - RC-2
     - serious
     - With the clear one edge later, a status word that ``hclk`` takes at the second edge while the core's reset clears the held word could be read with some bits old and some cleared. The asynchronous clear of 1.4 had overwritten it at once.
     - The core side's held status word has no reset and is not loaded while the core is in reset, so it is stable whenever ``hclk`` may take it.
     - Sign-off's crossing check (qualified held word) and the testbench's ``core_reset`` run. The race itself is not simulated.
   * - RC-3
     - serious
     - The floorplan check reported the band's 65.9% as a listed miss up to 67% and passed, so the release statement said that every own check had passed.
     - The check fails outside 58% within 3 points. Sign-off takes no pending row for a project's check, so the goal ``band_utilization_pct`` (the routed cell area over the band) holds the same target, and its row in ``signoff/pending`` makes the miss open. The floorplan check then ends open and fails in the release run.
     - ``make floorplan-check`` (fails with no row, open with it, fails with ``SIGNOFF_FLAGS=--release``).
