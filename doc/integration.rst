Integration notes
=================

``demod`` is handed to chip integration as one hard block, 4,147.20 x
2,062.62 um, with its four slices (``demod_slice``, ``u_slice0`` to
``u_slice3``) routed and merged inside. The chip places ``demod``, feeds its
six supply taps of each net, drives its clocks, resets and test controls, and
registers the byte link next to it. Function, registers and port timing are
in the specification and the interface description.

Hand-off folder
---------------

``make handoff`` builds build/handoff from the checkout's own layouts. It
first makes whatever of ``slice-final``, ``slice-views``, ``top-final`` and
``top-views`` is out of date, so it runs from a clean checkout. Releases 1.0,
1.1 and 1.2 are handed off from their release commits (README).
``HANDOFF_BUILD`` names another build to read as it stands, and that build is
never rebuilt (``make handoff HANDOFF_BUILD=/path/to/build``). Nothing in the
folder is committed. ``manifest.txt`` lists every file with its corner or
mode, the target that made it and its source, followed by the activity window
and the power figures of the run. On the build of run release_29990f2 the
whole target took 8.6 minutes, 6.9 of them in the activity run (run
handoff_release). For 1.1 it took 6.1 minutes in the clone of run release_1_1
(run handoff_1_1), and for 1.2 10.8 minutes in the clone of run release_1_2
(run handoff_1_2), for 1.2.1 11.6 minutes in the clone of run
release_1_2_1 (run handoff_1_2_1), for 1.3 13.8 minutes in the clone of
run release_1_3 (run handoff_1_3), for 1.4 13.6 minutes in the clone of
run release_1_4 (run handoff_1_4), and for 1.5 11.7 minutes in the clone of
run release_1_5_rerun (run handoff_1_5).

.. list-table::
   :header-rows: 1

   * - file
     - corner or mode
     - made by
     - checked by
   * - ``demod.gds``
     - 
     - ``top-final``, with the routed slice merged into each instance
     - DRC and LVS of the top's sign-off, and the kit's extra DRC rules
       outside a release (run drc_extra_top_1_2_1, 0 markers)
   * - ``demod_slice.gds``
     - 
     - ``slice-final``
     - DRC and LVS of the slice's sign-off, and the kit's extra DRC rules
       outside a release (run drc_extra_slice_release_1_2_1, 0 markers)
   * - ``demod_slice.lef``
     - 
     - ``slice-views``
     - the top's final layout and its sign-off, which place and route
       against it
   * - ``demod.lef``
     - 
     - ``top-views``
     - no run reads it here
   * - ``demod_slice_{slow,typ,fast}.lib``
     - slow, typical, fast
     - ``slice-views``, one session a corner
     - the top's final layout and its sign-off
   * - ``demod_{slow,typ,fast}.lib``
     - slow, typical, fast
     - ``top-views``, one session a corner
     - no run reads them here
   * - ``demod_slice.v``, ``demod.v``
     - 
     - ``slice-views``, ``top-views``
     - ``make scan-shift``, ``make reset-sim`` and ``make flat-timing`` on
       both routed netlists, and the workload run below
   * - ``demod_slice_{slow,fast}.spef``, ``demod_{slow,fast}.spef``
     - slow, fast
     - ``slice-views``, ``top-views``
     - ``make flat-timing``
   * - ``demod_slice_MODE.sdc``, ``demod_MODE.sdc``
     - func, shift, capture, mbist
     - ``handoff-sdc``
     - read back in a session of their own, which must time the level to the
       same worst slacks as the committed constraints, and the ``func`` files
       by the power check below
   * - ``demod.saif``, ``demod_slice.saif``
     - workload, func
     - ``handoff-activity``
     - the power check below

In sign-off's release run of release 1.2.1 (run release_1_2_1, commit 9a15f84)
both levels passed every check (SIGNOFF PASS) and every own check, with
``signoff/pending`` empty. Release 1.2.1 keeps the layouts of release 1.2 byte
for byte, so every view, constraint and figure of these notes holds for both;
what changed is the testbench, which now has a run with stuck bits on RAM
outputs, and an assertion in the tap file that synthesis ignores. In the
release run of 1.2 (run release_1_2, commit b99eecc) the slice had missed its
mutant bar with the testbench of that release (25 of 30 against 85%), and the
top's ``levels`` check followed that verdict. Sign-off reads the committed
constraints of every mode, the final DEF and GDS of each level and the views
of the routed slice. The project's own checks are described in Project checks.

Each hand-off SDC is written by the layout tool in a session of its own. The
session reads the level's final DEF with the slow Liberty views, reads the
committed constraints of the mode and writes them out flat, with every clock
propagated. The committed files source the sign-off's helper procedures and
their common files, so they cannot be read outside the project. The flat files
give the port budgets as delays from the clock arrival at a register of the
block (``-reference_pin``), which is what the helper computes. A second
session reads each flat file back onto the same level, and both sessions must
report the same worst setup and hold slacks. These slacks are taken without
parasitics and mean nothing beyond that comparison.

The Liberty views hold timing arcs only, without power. The SPEF of the slow
and fast corners is the nominal extraction with the capacitance scaled by 1.12
and 0.88, and resistance left nominal.

Pins
----

The west and east pins lie within the band of top logic along the north of
the die. Positions are in the LEF abstract.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
   * - west
     - ``smp_valid``, ``smp_data``, ``smp_seg_sync``, ``smp_field_sync``,
       channel 0 to the north
     - Metal3
   * - east
     - ``rs_valid``, ``rs_data``, ``rs_channel``, ``rs_sop``, ``rs_ready``
     - Metal3
   * - north
     - ``core_clk`` at the middle of the edge, with the AHB-Lite port,
       ``hclk``, ``hresetn``, ``core_rst_n``, ``scan_clk``, ``test_mode``,
       ``scan_en`` and ``scan_in``/``scan_out`` around it. The chain ports of
       slice k lie above that slice.
     - Metal4
   * - south
     - none
     -

Signals use Metal1 to TopMetal1. TopMetal2 carries the block's supply combs
along the north and south of the die (floorplan description, Supply combs),
so the chip must not route signals over the block on TopMetal2.

Supply taps
-----------

``VDD`` and ``VSS`` enter only at twelve TopMetal2 taps, each 40 x 10 um,
three of each net on the north edge and three on the south. Each tap feeds a
spine 40 um wide that runs into the die. The chip's TopMetal2 rails must reach
every tap.

.. list-table::
   :header-rows: 1

   * - net
     - tap centres, x (um)
     - y, south edge (um)
     - y, north edge (um)
   * - VDD
     - 20.00, 1,662.88, 3,305.76
     - 5.00
     - 2,057.62
   * - VSS
     - 841.44, 2,484.32, 4,127.20
     - 5.00
     - 2,057.62

IR budget
~~~~~~~~~

The block takes the whole IR budget of the specification (IR drop split),
2% of 1.2 V (24 mV) at 1.25 times the power of the power-virus workload, for
both levels together. The chip's grid must therefore bring the nominal supply
to every tap, and its own drop up to the taps lies outside this budget.
Sign-off's IR runs feed the six taps of each net as ideal sources.

.. list-table::
   :header-rows: 1

   * - figure
     - VDD
     - VSS
     - run
   * - both levels at 1.25 times the workload's power, worst slice cell,
       release 1.2
     - 3.01 mV (0.25%)
     - 2.52 mV (0.21%)
     - hot_spots on the build of release_1_2
   * - margin to 24 mV, release 1.2
     - 20.99 mV
     - 21.48 mV
     - the same
   * - the same, release 1.1
     - 3.90 mV (0.32%)
     - 3.29 mV (0.27%)
     - hot_spots on the build of release_1_1
   * - the same, release 1.0
     - 3.77 mV (0.31%)
     - 3.26 mV (0.27%)
     - hot_spots on the build of release_29990f2, as combined in the
       floorplan description

At the sign-off power of 107.49 mW of release 1.2 the block draws
90 mA from 1.2 V, and 112 mA at 1.25 times (106 mA and 133 mA in 1.1).
Release 1.3 runs the same workload at 8.0 ns, which raises its power by
8.51/8.0 = 1.064 (Power-virus activity). At its sign-off power of 114.91 mW
the block draws 96 mA, and 120 mA at 1.25 times, where both levels together
drop 3.30 mV on VDD and rise 2.67 mV on VSS at a slice cell against 24 mV
(run hot_spots_1_3). Release 1.4 takes 920 flops off the top's free clock,
and at its sign-off power of 110.05 mW the block draws 92 mA, and 115 mA at
1.25 times, where both levels together drop 2.86 mV on VDD and rise 2.57 mV
on VSS (run joints_1_4). At its sign-off power of 109.80 mW release 1.5
draws 92 mA, and 114 mA at 1.25 times, where both levels together drop
2.86 mV on VDD and rise 2.58 mV on VSS (run hot_spots_1_5).

Power-virus activity
~~~~~~~~~~~~~~~~~~~~

``demod.saif`` and ``demod_slice.saif`` carry the toggle counts of the
testbench's workload run (``+test=workload``, seed 1, ``core_clk`` at the
period of design.json), the run that sign-off takes for power, made on both
routed netlists together. The top's netlist runs with the slice's netlist in
all four instances, the kit's cells are modelled from their Liberty
functions (the two clock gates from their statetables, in
handoff/clock_gates.v), and the RAMs use the kit's functional model. From
release 1.2.1 the testbench carries its own model of the RAM macro, the
kit's core model behind masks of stuck bits; the workload sets no fault, so
the masks are clear and each RAM's output is the kit's bit for bit. The kit's RAM files are read as libraries, so that the
bench's model stands in for the kit's wrapper. The testbench and the reference
model are read from the checkout that holds the build (``HANDOFF_SOURCE``),
since a bench of another commit drives other symbols and expects other bytes.
The testbench is wrapped by handoff/activity_tb.sv, which finds the workload's
window and ends the run with it, and the simulator counts the activity from a
time that a first run without counting has found.

The window opens when the first channel source starts, at ``core_clk``
cycle 730, and closes when every channel's last segment has been equalized,
61,183 cycles later (6,209.3 ns to 526,875.4 ns at 8.51 ns). A slice starts
to equalize only when a channel's first segment is complete in its buffer
(specification, Scheduling and context switch), about one segment period
after the start. Counting over the whole window took 28 minutes in the
simulator (run handoff_full), so ``make handoff`` counts 9,084 cycles, the
standard's segment period at 8.51 ns, from 12,000 cycles after the start
(``HANDOFF_ACTIVITY_SKIP`` and ``HANDOFF_ACTIVITY_CYCLES``, 108,336.6 ns to
185,641.4 ns at 8.51 ns). In that period every slice runs one segment of
each of its channels with two context switches. ``HANDOFF_ACTIVITY_SKIP=0``
with an empty ``HANDOFF_ACTIVITY_CYCLES`` counts the whole window.

The testbench paces its sources in core cycles (specification, Cycles a
symbol and busy fraction), so at the 8.0 ns of release 1.3 the workload is
the run of 8.51 ns cycle for cycle, compressed in time. The same 9,084
cycles then hold the same segments and switches, and every dynamic term of
the power grows by 8.51/8.0 = 1.064. Release 1.3 therefore holds the power
goals of 1.2 (22.0 mW a slice and 113.0 mW for the top with its slices, at
117.5 MHz) as energy a cycle, 23.4 mW and 120.2 mW at 125 MHz. From the
sign-off power of 1.2 it was expected at about 22.17 mW and 114.4 mW; the
release run of 1.3 gave 22.38 mW and 114.91 mW (run release_1_3), that of
1.4 gave 22.28 mW and 110.05 mW (run release_1_4), and that of 1.5 22.28 mW
and 109.80 mW (run release_1_5).

``demod.saif`` is rooted at ``demod`` and ``demod_slice.saif`` at
``demod_slice``, which is ``u_slice0`` (channels 0 and 1) with the instance
names of the slice's own netlist. Each is read with ``read_saif -scope demod``
or ``-scope demod_slice``. ``handoff-power`` loads each file in OpenROAD on its
own level's netlist, with the typical Liberty of the kit's cells and RAM, the
typical parasitics and the flat ``func`` constraints of the folder, and fails
below 95% of the cell pins annotated.

.. list-table::
   :header-rows: 1

   * - figure, typical corner
     - demod_slice
     - demod
     - run
   * - sign-off power of 1.5 at 125 MHz, each level on its own workload run
     - 22.28 mW
     - 109.80 mW, each slice at its own run's power
     - release_1_5
   * - both routed netlists of 1.5 at 125 MHz, one segment period (the folder's files)
     - 21.58 mW
     - 106.84 mW, slices 21.58 to 21.61 mW
     - handoff_1_5
   * - sign-off power of 1.4 at 125 MHz, each level on its own workload run
     - 22.28 mW
     - 110.05 mW, each slice at its own run's power
     - release_1_4
   * - both routed netlists of 1.4 at 125 MHz, one segment period (the folder's files)
     - 21.58 mW
     - 107.01 mW, slices 21.58 to 21.61 mW
     - handoff_1_4
   * - sign-off power of 1.3 at 125 MHz, each level on its own workload run
     - 22.38 mW
     - 114.91 mW, each slice at its own run's power
     - release_1_3
   * - both routed netlists of 1.3 at 125 MHz, one segment period (the folder's files)
     - 21.73 mW
     - 112.15 mW, slices 21.73 to 21.77 mW
     - handoff_1_3
   * - both routed netlists of 1.2.1, one segment period
     - 20.17 mW
     - 104.72 mW, slices 20.17 to 20.21 mW
     - handoff_1_2_1
   * - sign-off power of 1.2, each level on its own workload run
     - 20.84 mW
     - 107.49 mW, each slice at its own run's power
     - release_1_2
   * - both routed netlists of 1.2, one segment period (the folder's files)
     - 20.17 mW
     - 104.72 mW, slices 20.17 to 20.21 mW
     - handoff_1_2
   * - sign-off power of 1.1, each level on its own workload run
     - 25.85 mW
     - 127.45 mW, each slice at its own run's power
     - release_1_1
   * - both routed netlists of 1.1, one segment period (the folder's files)
     - 25.67 mW
     - 126.65 mW, slices 25.67 to 25.71 mW
     - handoff_1_1
   * - sign-off power of 1.0, each level on its own workload run
     - 25.46 mW
     - 125.89 mW, each slice at its own run's power
     - release_29990f2
   * - both routed netlists, one segment period (the folder's files)
     - 25.22 mW
     - 124.83 mW, slices 25.22 to 25.26 mW
     - handoff_release
   * - both routed netlists of commit 99eccf2, the whole window
     - 25.57 mW
     - 126.06 mW, slices 25.55 to 25.59 mW
     - handoff_full
   * - cell pins annotated, one segment period
     - 97.4%
     - 98.3%
     - handoff_release

Run handoff_1_2_1 is ``make handoff`` in the clone of run release_1_2_1,
with the testbench of 1.2.1 and its RAM model: the bench passed the whole
workload on the routed netlists with 0 byte errors, the power equals that of
handoff_1_2, and 99.1% and 99.5% of the cell pins were annotated, against
97.9% and 98.5% there. The new pins are those of the RAM macros: the
kit's functional model is a cell, for which the simulator's activity file
holds no scope, while the bench's RAM model is an ordinary module (run
record handoff_annotation_1_2_1). Run
handoff_1_2 is ``make handoff`` in the clone of run release_1_2, in
which the bench passed the whole workload on the routed netlists of 1.2 with
0 byte errors, with 97.9% and 98.5% of the cell pins annotated. Run
handoff_1_1 is ``make handoff`` of release 1.1 in the clone of run
release_1_1, in which the bench passed the whole workload on the routed
netlists of 1.1 with 0 byte errors. Run handoff_release is
``make handoff`` in the clone of run
release_29990f2, with its own bench, and run handoff_full is the same target
on the build of commit 99eccf2 with ``HANDOFF_ACTIVITY_SKIP=0`` and an empty
``HANDOFF_ACTIVITY_CYCLES``. In both the bench passed the whole workload on
the routed netlists (BENCH PASS, 0 byte errors). On that older build the
segment period gave 1.3% less than the whole window, and the whole window
0.4% more than sign-off. The whole window was not counted on the release
build, whose segment period gives 0.9% less than sign-off. Static drop is linear in the load, so that 0.4%
would add about 0.02 mV to the drops of the IR budget above. The pins left unannotated are mostly the clock pins, whose
activity the timer takes from the clocks of the constraints, and, up to
release 1.2, the RAMs' pins, since those files hold no scope for the RAM
instances. The timer carries
the activity of each annotated driver to the RAM inputs on its net. In the
four-state simulation 3,072 of the top's nets and 768 of the slice's were
unknown for part of the counted period, and only their known part is
counted.

Byte link
---------

The Reed-Solomon decoder sits across the die. At 8.0 ns the block keeps
2.5 ns of the ``core_clk`` period for the link, 2.245 ns (28%) after the
setup uncertainty, against 3.01 ns of 8.51 ns in release 1.2.1. It leaves
the chip 5.5 ns at either period, counted from the clock arrival at the
block's registers, for ``rs_valid``, ``rs_data``, ``rs_channel`` and
``rs_sop`` to reach their destination and for ``rs_ready`` to arrive. That
cannot cover a wire across the die, so the chip must register the link next
to the block's east edge, in both directions, with a register slice that
keeps the valid/ready rules of the interface description at the block's
pins.

Clocks
------

The three clocks are independent. Their periods and domains are given in the
specification (Clocks, resets and modes). A clock multiplexer at the root of
``core_clk`` and of ``hclk`` selects ``scan_clk`` while ``test_mode`` is
high, so ``scan_clk`` reaches every flop in test mode and none otherwise. The
block's trees start at its ports, and the chip balances its own tree to the
ports.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - measured
     - run
   * - ``core_clk`` insertion, port to every slice flop, slow corner
     - 5.1 ns
     - 3.541 ns (3.102 ns in 1.3)
     - release_1_4, flat timing
   * - ``core_clk`` skew over the slice flops
     - 0.7 ns
     - 0.467 ns (0.529 ns in 1.3)
     - release_1_4, flat timing

Port budgets
~~~~~~~~~~~~

The chip's share of each port path, as the constraints give it, counted from
the clock arrival at the block's registers. Every minimum is 0.0 ns. The
shares are the same at 8.0 ns as at 8.51 ns, since the chip's wires and far
registers do not speed up with the block. Without a driver or load from the
chip, every input is driven by ``sg13g2_buf_4`` and every output loaded
with 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - modes
     - chip's share, max
   * - ``smp_*``, input
     - ``core_clk``
     - func, mbist
     - 3.8 ns
   * - ``rs_ready``, input, and ``rs_*``, output
     - ``core_clk``
     - func, mbist
     - 5.5 ns
   * - AHB-Lite inputs and outputs
     - ``hclk``
     - func, mbist
     - 5.0 ns
   * - ``core_rst_n``
     - ``core_clk``
     - func, mbist
     - 1.0 ns
   * - ``hresetn``
     - ``hclk``
     - func, mbist
     - 5.0 ns
   * - ``scan_out``, output
     - ``core_clk``, and ``hclk`` on bits 19 to 16
     - func, mbist
     - 2.0 ns
   * - every input and output but the clocks
     - ``scan_clk``
     - shift, capture
     - 10.0 ns

Resets
------

The chip's reset controller asserts ``core_rst_n`` and ``hresetn``
asynchronously and releases each synchronously to its own clock. The block
times the release by recovery and removal. ``core_rst_n`` must reach the port
within 1.0 ns of the ``core_clk`` edge, because the rest of the period
carries it through the top's tree to all four slices and through each
slice's tree (floorplan description, Reset). ``core_rst_n`` must be held low
for at least four ``core_clk`` cycles and ``hresetn`` for at least three
``hclk`` cycles, with the clocks running. Either can be asserted alone, and
their effects are given in the interface description (Resets). The register
file is cleared synchronously on ``hclk`` from a two-flop copy of
``core_rst_n``, so ``hclk`` must run while ``core_rst_n`` is low. In test
mode both resets reach the flops straight from the ports, so the tester
controls them, and the register file's clear follows the copy, whose flops
are on a chain.

Modes
-----

``test_mode`` is static and selects the scan clock at the clock roots.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - resets
     - clocks timed
   * - func
     - 0
     - 0
     - released
     - ``core_clk``, ``hclk``
   * - mbist
     - 0
     - 0
     - released
     - ``core_clk``, ``hclk``, with the slices' BIST enable at 1
   * - shift
     - 1
     - 1
     - both held high by the tester
     - ``scan_clk``
   * - capture
     - 1
     - 0
     - changed by the tester like any input
     - ``scan_clk``

Scan
~~~~

Every flop is a scan flop on one of twenty chains. Slice k has four chains on
``scan_in[4k+3:4k]`` and ``scan_out[4k+3:4k]``, and the top's own flops four
more on bits 19 to 16, three behind the ``core_clk`` multiplexer and one
behind the ``hclk`` multiplexer. Each chain stays on one clock tree, so no
lock-up latch is needed in the block. Shift runs with ``test_mode`` and
``scan_en`` at 1 on ``scan_clk`` (40 ns), and every chain shifted whole in
``make scan-shift`` on the routed netlists, 19,528 flops in all in release
1.4 (run flat_1_4, 20,426 in release_29990f2). Every clock gate's test
enable is on ``scan_en``. The merge FIFOs' 3,024 store latches are on no
chain and follow their write registers while ``scan_en`` is high, so a
pattern set observes them only through the head registers.

Memory BIST
~~~~~~~~~~~

BIST needs no pins. It runs March C- on all 20 RAMs from the register file,
started by a write of 1 to ``BIST_CTRL.START`` under the conditions of the
interface description (Memory BIST), and reports in ``BIST_STATUS``. Its
length is given in the specification (Memory BIST). The slices restart after
it, so every channel must be enabled and started again. The chip keeps both
clocks running and both resets released for the whole run.

What the views leave out
------------------------

- The top's timing through the slices comes from the slices' Liberty views,
  which are abstracts of the routed slice. Figures taken from them, and any
  figure from a typical view alone, are estimates. Flat timing of both
  routed netlists with their parasitics (``make flat-timing``) is the
  reference.
- The RAM has typical, slow and fast views. Its fast view is characterized
  at -55 C, the kit's cells at -40 C.
- Each corner's Liberty view is written in a session that loads that corner
  alone, so the fast view holds the fast clock-to-output. The slice's 92
  clock-to-output arcs start at 1.04 to 1.54 ns in the fast view and at
  2.67 to 4.14 ns in the slow one, at the smallest slew and load, and the
  top's 126 arcs at 1.68 to 2.50 ns and 4.26 to 6.30 ns (views of release
  1.2.1, read from the files of run release_1_2_1).
- The Liberty views carry no power. The block's power is given above, or
  comes from the activity files with the netlists.
- The top's IR run counts each slice as one load at its centre, fed over the
  slice's TopMetal1 strap pins, and the slice's own run holds its joints to
  the top's combs ideal. The floorplan description (IR drop) shows why the
  two figures add to a bound.
- The LEF abstracts hold the pins and block every layer they use over the
  whole outline. The GDS is the reference for the chip's DRC and LVS.
- The kit's RAM layout has 1,024 vertices of its Metal1 pin shapes (layer
  8/2) off the 5 nm grid in each RAM. The block's sign-off holds the RAM as
  the kit's black box, but where the chip's DRC sees it merged, the kit's
  extra rules mark each vertex (``metal1_pin_Offgrid``). In the top's GDS
  with the slices and RAMs merged, every one of the 20,480 markers of the
  parts of the deck that ended lay on such a vertex (run drc_extra_1_2_1).
  These are the kit's own shapes, and the block does not change them.
