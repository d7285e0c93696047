eco_1_1
=======

Release 1.1 rounds the two terms of the tap update to nearest (specification,
Tap update). The change was made as a functional ECO on the routed slice of
release 1.0, whose databases ``make`` still rebuilds byte for byte (slice DEF
MD5 e1f4a2309e9bcfd8cfe96bc329d29c57, top 3eebac1250a2b1b9c70bc0ef3f0895d7 on
this build, as in run release_1_0). The top keeps its netlist, floorplan, grid
and routing. Its GDS merges the new slice and its timing reads the new slice
views. The first layouts of this run, at commit b3d4b81, placed the new
cells from a start that followed the string hash order of the patch search,
so they did not repeat (setup +0.497 ns on one of them). From commit 4755ce4
the search's order is fixed and the ECO repeats exactly. The figures below
are those of the repeatable layout, from ``make eco`` with the layout at
eight threads and sign-off of ``signoff/demod_slice_eco.toml`` and
``signoff/demod_eco.toml``, and the release run repeats them (run
release_1_1). The 1.0 figures come from the same build.

The stage
---------

``make eco-slice`` runs these steps, each with its own database or file in
``build/eco`` and in the variant ``eco`` of the slice's flow folder.

#. Synthesis of the patched copy (25,588 cells against 25,291).
#. The patch search (``scripts/eco_patch.py``) simulates the routed netlist
   of 1.0 and the new one on the same 65,536 random patterns, with a bias
   that each register's word takes as a whole so that long carries are
   reached. The next state of 288 registers changed, ``ring[0]`` of the tap
   file, every bit of the 18 tap adders. The 2,972 cells that serve only
   those registers are taken out. 3,049 new cells are added, and 740 routed
   nets stand for new ones where their values agree and they read no leaf
   that the new net does not read. 1,016 of the new cells start at the place
   of a removed cell with the same function.
#. The patched netlist is proved against the patched RTL (EQUIVALENT, scan
   enable held at 0) before any repair.
#. The new cells are spread by the placer over the free sites around them at
   the flow's density of 0.65 with every start cell fixed, and legalized
   (largest move 16.0 um). The 3,896 nets that the patch names are routed
   incrementally. Global route left 2,473 tracks of overflow on 983 gcell
   edges, all with free tracks, and detailed routing ended with 0 violations
   after seven passes.
#. The flow's repair on extracted wires (three rounds, every mode at both
   corners) with the start cells fixed in legalization and no cell made
   smaller or moved by the setup repair. The first round found WNS -9.07 ns
   on the unbuffered new logic and added 804 buffers and 207 larger cells.
   The flow's own check then read +0.26 ns setup and +0.07 ns hold. Still,
   27 start cells moved: 13 that the repair made larger were moved to fit,
   and 14 moved by 0.5 to 4.3 um for them.
#. The flow's fill, final report and GDS, then the slice views, one corner a
   session.

.. image:: ../doc/images/demod_slice_eco_cells.png
   :width: 240
   :alt: the ECO's new cells, in the west column of the slice where the tap file lies

Before and after
----------------

Setup and hold are sign-off's, with extracted parasitics and 5% OCV. The
shift and capture modes keep over 17 ns of setup at every corner.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - cells added, removed, resized, moved
     -
     - 4,014 (3,049 of the patch, 965 of the repair), 2,972, 26, 27
   * - nets rerouted
     -
     - 8,419 of 29,613 (28.4%)
   * - setup func and mbist, slow / typical / fast
     - +0.805 / +1.487 / +1.775 ns
     - +0.344 / +1.485 / +1.774 ns
   * - hold every mode, slow / typical / fast
     - +0.263 / +0.158 / +0.074 ns
     - +0.266 / +0.160 / +0.075 ns
   * - slice power, workload
     - 25.46 mW
     - 25.85 mW
   * - slice IR drop at the workload's power
     - 1.272 mV
     - 1.343 mV
   * - top power with the four slices, and its own IR drop
     - 125.89 mW, 1.581 mV
     - 127.45 mW, 1.793 mV
   * - IR drop at 1.25 times, both levels added at a slice cell, VDD / VSS
     - 3.77 / 3.26 mV
     - 3.897 / 3.293 mV (0.325% of 1.2 V, against 2%)
   * - grid current density, worst share of the limit
     - 0.29 (a cell's Metal1 pin)
     - 0.288 (a cell's Metal1 pin)
   * - DRC, LVS
     - 0, pass
     - 0, pass
   * - flat timing, func slow setup and hold, fast hold
     - +0.735, +0.233, +0.073 ns
     - +0.273, +0.235, +0.073 ns

Sign-off of the slice in the release run (``--release``, run release_1_1):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 62 s
   PASS  slack        78 of 78 items passed, 105 s
   PASS  frozen       4 of 4 items passed, 108 s
   PASS  mutants      2 of 2 items passed, 324 s
   PASS  lvs          10 of 10 items passed, 354 s
   PASS  drc          3 of 3 items passed, 412 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS demod_slice_eco: 31 passed; not applicable: rebuilt, levels, faults

The IR figures at 1.25 times come from ``make hot-spots
LAYOUT_DIR=build/eco/layout SIGNOFF_DIR=build/eco/signoff
POWER_OUT=build/eco/hot_spots SLICE_ABSTRACT=build/eco/layout/demod_slice/views``
on the sign-off runs of both ECO configurations in the clone of run
release_1_1. The map of the combined drop is
doc/images/demod_slice_eco_ir_combined_VDD.png, copied from its output.

.. code-block:: text

   build/eco/signoff/demod_slice/ir/VDD.voltage.csv: 195632 pins, worst VDD drop 1.679 mV (0.140%) at 1.25 times the run's load
   top's drop at the joints 0.981 to 2.219 mV, worst of the slices
   combined worst VDD drop 3.897 mV (0.325% of 1.2 V) at 1.25 times the run's load, the slice's worst and the worst joint
   combined worst VSS rise 3.293 mV (0.274% of 1.2 V) at 1.25 times the run's load, the slice's worst and the worst joint

Sign-off of the top in the same run, whose slack reads the slice's new views
and whose DRC and LVS run on the merged GDS:

.. code-block:: text

   PASS  frozen       2 of 2 items passed, 10 s
   PASS  slack        90 of 90 items passed, 70 s
   PASS  lvs          10 of 10 items passed, 414 s
   PASS  drc          3 of 3 items passed, 440 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS demod_eco: 32 passed; not applicable: rebuilt, faults

At the top the ECO changes setup and hold nowhere (+0.998 ns and +0.103 ns
in every mode, as in 1.0). The workload's power with the four slices rises
from 125.89 to 127.45 mW, and the top's own IR drop at that power from 1.581
to 1.793 mV. The top's mutants (28 of 30 and 18 of 20) and coverage (99.49%
of lines, 97.70% of branches) are those of 1.0.

The slice's mutants were drawn anew on the patched sources. In the
sign-off of the first layout one more survived than in 1.0 (mutant 6 of
that draw, bit 0 of ``index_next`` inverted in its comparison with
``MAIN_TAP`` in ``dfe_training``). ``MAIN_TAP`` is 16, which is even, so the
mutant is equivalent and no test can see it. The release run's draw caught 27
of 30 and 19 of 20, as in 1.0.

Worst paths
-----------

The worst setup path of 1.0 runs from ``u_dfe.phase[0]`` to the lane term
``u_dfe.terms[106]`` (+0.805 ns), and the update path into ``ring[0]`` had
+0.817 ns. In 1.1 the update path is the worst: from ``u_dfe.phase[1]`` to
``u_dfe.u_tap_file.ring[0][130]`` (+0.344 ns) and ``ring[0][142]``
(+0.380 ns), feedback bits of the tap adders, which the ECO replaced. Its
cells were spread by the placer over the free sites of the tap file's column
rather than placed by timing, and the repair closed it from -9.07 ns with
buffers and larger cells alone.

Runs that failed
----------------

* New cells at the mean place of what they connect to, legalized alone: the
  adders heaped up near the tap file, 514 cells moved over 12 rows and
  global route left 21,731 tracks of overflow. Detailed routing stopped with
  4,556 violations after nine passes, and the run was stopped.
* The same with the exclusive cone taken out first: 34,790 tracks of
  overflow, stopped at the first passes. Spreading by the placer followed.
* The first RTL patch, with an increment of the shifted term ahead of the
  adder: routing closed, but 18 ``ring[0]`` endpoints missed setup by up to
  0.19 ns after three repair rounds (design review DR-28).
* The carry form with 4,096 patterns: one routed net of the trellis decoder
  stood for an overflow select of tap slot 1. Sign-off failed ``equiv`` on 15
  registers and gate simulation on every run (DR-27). The proof step, the
  support test and 65,536 patterns followed. With the support test alone at
  4,096 patterns another false match remained, so all three stay.
* The flow's repair as it stands: 31 start cells moved and 238 were made
  smaller, and the lane term path fell to +0.06 ns (DR-29).

Checks of the ECO seen to fail
------------------------------

* The proof step, on a copy of the patched netlist in which one new NAND
  gate (``eco_1000``) was turned into a NOR: NOT-EQUIVALENT after 44 s. On
  the false match of 4,096 patterns it had not decided after 30 minutes and
  was stopped; sign-off's ``equiv`` found that one.
* ``make eco-top-kept-fault``: a copy of the top's DEF with ``u_slice0``
  moved by 100 um differs from the DEF of 1.0, and the check fails on it.
* ``make eco-unit-frozen``: the rounding bench fails on the sources of 1.0
  (run tap_rounding_function).

Not checked here
----------------

Sign-off notes, as for 1.0, that the kit's extra DRC rules are not run in a
release of more than 10,000 cells and that density is not checked. The
router rerouted about 3,500 nets next to the new wires beyond those that the
change and its repair name; holding them was not tried.
