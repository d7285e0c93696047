eco_1_1
=======

Release 1.1 rounds the two terms of the tap update to nearest (specification,
Tap update). The change was made as a functional ECO on the routed slice of
release 1.0, whose databases ``make`` still rebuilds byte for byte (slice DEF
MD5 e1f4a2309e9bcfd8cfe96bc329d29c57, top 3eebac1250a2b1b9c70bc0ef3f0895d7 on
this build, as in run release_1_0). The top keeps its netlist, floorplan, grid
and routing. Its GDS merges the new slice and its timing reads the new slice
views. The figures below come from ``make eco`` and sign-off of
``signoff/demod_slice_eco.toml`` and ``signoff/demod_eco.toml`` at commit
b3d4b81 with the layout at eight threads. The 1.0 figures come from the same
build.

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
   (largest move 16.7 um). The 3,896 nets that the patch names are routed
   incrementally. Global route left 2,488 tracks of overflow on 1,029 gcell
   edges, all with free tracks, and detailed routing ended with 0 violations
   after six passes.
#. The flow's repair on extracted wires (three rounds, every mode at both
   corners) with the start cells fixed in legalization and no cell made
   smaller or moved by the setup repair. The first round found WNS -9.14 ns
   on the unbuffered new logic and added 825 buffers and 161 larger cells.
   The flow's own check then read +0.41 ns setup and +0.07 ns hold. Still,
   24 start cells moved: 15 that the repair made larger were moved to fit,
   and 9 moved by 0.5 to 27.7 um for them.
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
     - 4,036 (3,049 of the patch, 987 of the repair), 2,972, 28, 24
   * - nets rerouted
     -
     - 8,443 of 29,613 (28.5%)
   * - setup func and mbist, slow / typical / fast
     - +0.805 / +1.487 / +1.775 ns
     - +0.497 / +1.496 / +1.781 ns
   * - hold every mode, slow / typical / fast
     - +0.263 / +0.158 / +0.074 ns
     - +0.271 / +0.162 / +0.076 ns
   * - slice power, workload
     - 25.46 mW
     - 25.83 mW
   * - slice IR drop at the workload's power
     - 1.272 mV
     - 1.335 mV
   * - IR drop at 1.25 times, both levels added at a slice cell, VDD / VSS
     - 3.77 / 3.26 mV
     - 3.886 / 3.293 mV (0.324% of 1.2 V, against 2%)
   * - grid current density, worst share of the limit
     - 0.29 (a cell's Metal1 pin)
     - 0.288 (a cell's Metal1 pin)
   * - DRC, LVS
     - 0, pass
     - 0, pass
   * - flat timing, func slow setup and hold, fast hold
     - see run release_1_0
     - +0.436, +0.240, +0.074 ns

Sign-off of the slice (``signoff run -j 10 --record
signoff/demod_slice_eco.toml``):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 95 s
   PASS  frozen       3 of 3 items passed, 148 s
   PASS  slack        78 of 78 items passed, 182 s
   PASS  mutants      2 of 2 items passed, 688 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS demod_slice_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The IR figures at 1.25 times come from ``make hot-spots LAYOUT_DIR=build/eco/layout
SIGNOFF_DIR=build/eco/signoff POWER_OUT=build/eco/power
SLICE_ABSTRACT=build/eco/layout/demod_slice/views`` on the sign-off runs of
both ECO configurations. The map of the combined drop is
doc/images/demod_slice_eco_ir_combined_VDD.png, copied from its output.

.. code-block:: text

   build/eco/signoff/demod_slice/ir/VDD.voltage.csv: 195632 pins, worst VDD drop 1.669 mV (0.139%) at 1.25 times the run's load
   top's drop at the joints 0.981 to 2.217 mV, worst of the slices
   combined worst VDD drop 3.886 mV (0.324% of 1.2 V) at 1.25 times the run's load, the slice's worst and the worst joint
   combined worst VSS rise 3.293 mV (0.274% of 1.2 V) at 1.25 times the run's load, the slice's worst and the worst joint

Sign-off of the top (``signoff run -j 6 --record signoff/demod_eco.toml``),
whose slack reads the slice's new views and whose DRC and LVS run on the
merged GDS:

.. code-block:: text

   PASS  frozen       2 of 2 items passed, 14 s
   PASS  lvs          10 of 10 items passed, 571 s
   PASS  drc          3 of 3 items passed, 3000 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS demod_eco: 31 passed; not applicable: rebuilt, faults, record

At the top the ECO changes setup and hold nowhere (+0.998 ns and +0.103 ns
in every mode, as in 1.0). The workload's power with the four slices rises
from 125.89 to 127.39 mW, and the top's own IR drop at that power from 1.581
to 1.792 mV. The top's mutants (28 of 30 and 18 of 20) and coverage (99.49%
of lines, 97.70% of branches) are those of 1.0.

Worst paths
-----------

The worst setup path of 1.0 runs from ``u_dfe.phase[0]`` to the lane term
``u_dfe.terms[106]`` (+0.805 ns). In 1.1 it runs from ``u_dfe.phase[3]`` to
``u_dfe.terms[142]`` (+0.497 ns), followed by the tap file's own
``ring[0][155]`` and ``ring[0][157]`` (+0.512 and +0.515 ns). The lane terms'
logic did not change, but the phase and sample nets that feed them now also
feed the new update logic, and the repair made no start cell smaller, so the
path lost 0.31 ns to load.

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
