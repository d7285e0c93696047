Integration notes
=================

``demod`` is handed to chip integration as a hard block with its four slices
placed inside. This page lists what the chip must provide and what it gets.
The function and the registers are in the specification and the interface
description.

Views
-----

``make signoff`` builds every view from the checkout, and ``make slice-views``
and ``make top-views`` write them into build/layout/demod_slice/views and
build/layout/demod/views. They are not committed.

.. list-table::
   :header-rows: 1

   * - view
     - slice (``demod_slice``)
     - top (``demod``)
   * - netlist
     - final Verilog, with scan
     - final Verilog, slices as instances
   * - layout
     - LEF abstract, GDS
     - LEF abstract, GDS with the slices placed, DEF
   * - timing
     - Liberty at the slow, typical and fast corners, each written in a
       session of its own
     - Liberty at the same corners
   * - parasitics
     - SPEF at each corner
     - SPEF at each corner
   * - constraints
     - ``constraints/demod_slice_MODE.sdc``
     - ``constraints/demod_MODE.sdc``

MODE is ``func``, ``shift``, ``capture`` or ``mbist``. Each SDC sources the
common clock and environment files beside it and the sign-off helper that
computes the mean clock arrival, so it must be read from the project's root.

Pins and supply
---------------

The sample ports are on the west edge, the byte link on the east edge, and
the AHB-Lite port, clocks, resets, test and scan ports on the north edge.
The Reed-Solomon decoder sits across the die, so the chip must register the
link near the block or budget its wires within the link's 5.5 ns.

``VDD`` and ``VSS`` enter only at six TopMetal2 taps each, three on the north
edge and three on the south. The chip's TopMetal2 rails must reach every
tap. The block uses Metal1 to TopMetal1 for signals and TopMetal2 for its
supply combs, so the chip must not route signals over it on TopMetal2.

Clocks and resets
-----------------

``core_clk`` (117.5 MHz), ``hclk`` (100 MHz) and ``scan_clk`` (25 MHz) are
independent. ``core_clk`` and ``hclk`` may have any phase relation. The
block's clock trees start at the ports, so the chip balances its own tree to
the port. Insertion delay from the ``core_clk`` port to every slice flop is
at most 5.1 ns, with a skew of at most 0.7 ns.

``core_rst_n`` and ``hresetn`` are asserted asynchronously and released
synchronously to their own clock by the chip's reset controller, and are
timed by recovery and removal checks against their input budgets. The
release of ``core_rst_n`` must reach the port within 1.0 ns of the
``core_clk`` edge, because the rest of the period carries it through the
top to all four slices and through each slice's reset tree (see the
floorplan description, section Reset). ``hresetn`` has 5.0 ns.
``core_rst_n`` must be held low for at least four ``core_clk`` cycles and
``hresetn`` for three ``hclk`` cycles, with the clocks running. Either reset
can be asserted alone.

Start-up
--------

1. Release both resets.
2. Wait for ``STATUS.CORE_READY`` (about 690 ``core_clk`` cycles after
   ``core_rst_n`` rises).
3. Write each channel's ``CFG_c`` with its step shifts and ENABLE.
4. Start each channel's samples with a field sync segment. Bytes of a channel
   appear on the link after its decoder has started and the deinterleaver's
   10,608-byte delay has passed.

Memory BIST
-----------

Disable every channel, wait for ``STATUS.ALL_IDLE`` and for ``CFG_PENDING``
to fall, and write 1 to ``BIST_CTRL.START``. The run takes about 5,200
``core_clk`` cycles plus the slices' restart. ``BIST_STATUS`` then shows
DONE, FAIL and one flag for each RAM. The slices restart as after a reset,
so the channels must be enabled and started again afterwards.

Scan
----

Scan shift runs with ``test_mode`` = 1 and ``scan_en`` = 1 on ``scan_clk``,
capture with ``test_mode`` = 1 and ``scan_en`` = 0. The tester holds both
resets inactive during shift. There are twenty chains, four in each slice on
``scan_in[4k+3:4k]`` and ``scan_out[4k+3:4k]`` for slice k, and four in the
top on bits 19 to 16. Each chain stays on one clock tree, so no lock-up
latch is needed at the block's level.
