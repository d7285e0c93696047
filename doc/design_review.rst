Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below was fixed in the plan before design work, or
is given the reason why not. The last column names the test or run that
covers it. Findings DR-1 to DR-13 come from the first round, and DR-14 to DR-19
from a second reading of the plan.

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
