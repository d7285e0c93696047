release_1_3
===========

Release 1.3 of the block, the 125 MHz speed grade, is commit 38a6fe4. A
fresh clone of that commit, with an empty build folder and an empty home
folder, ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12

with the layout at its default of eight threads. It laid out both levels
from synthesis at 8.0 ns, signed off ``signoff/demod_slice.toml`` and
``signoff/demod.toml`` with the release bars and ran the own checks on the
routed netlists. It took 6,303 s and ended with exit status 0.
``signoff/pending`` was empty. ``make hot-spots``, ``make ir-maps``,
``make layout-images-routed`` and ``make handoff`` followed in the same
clone. The machine was shared with the CI run of the same commit and with
the extra DRC runs below.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1018 s
           note: not a full proof: 222 of 14371 compare points rest on 20000 random cycles (u_dfe.partial_sum[10], ...)
   PASS  drc          3 of 3 items passed, 1251 s
   PASS  mutants      2 of 2 items passed, 1272 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS demod_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 1605 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS demod: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SCAN PASS
   SCAN PASS
   RESET PASS
   FLAT PASS func     slow setup      0.299 ns (0 ns)
   FLAT PASS func     slow insertion  3.102 ns (5.1 ns)
   FLAT PASS func     slow skew       0.529 ns (0.7 ns)
   FLAT PASS func     fast hold       0.059 ns (0 ns)
   pass  utilization 55.9% of 964303 um2, target 53.0% +-3
   pass  utilization 57.0% of 525372 um2, target 58.0% +-3
   ANTENNA PASS
   ANTENNA PASS
   CURRENT PASS VSS: 137693 segments at 1.25 times the run's load, worst ratio 0.347 (Metal1)
   JOINTS PASS VDD: 95% of the cell pins within 6.6% of the run's worst drop (limit 10%)
   JOINTS PASS VSS: 95% of the cell pins within 6.2% of the run's worst drop (limit 10%)
   make signoff exit 0, 6303 s

Both levels are signed off at the release bars at 8.0 ns, and every own
check passed.

Layouts and figures
-------------------

The final DEFs are those of the build of 63c92eb on which the figures were
recorded (run record_1_3), byte for byte:

.. code-block:: text

   e73c8bc1072b708aaf5d7650a385ac6c  build/layout/demod_slice/final.def
   59c06ca83c8ce5c40975b5442a64fa22  build/layout/demod/final.def

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - setup, slow corner
     - +0.346 ns
     - +0.393 ns
   * - hold, every mode, both corners
     - +0.063 ns
     - +0.052 ns
   * - workload power at 125 MHz
     - 22.38 mW (goal 23.4)
     - 114.91 mW with the four slices (goal 120.2)
   * - mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 18 of 20
   * - coverage, lines and branches
     - 99.73%, 98.16%
     - 99.65%, 97.85%
   * - testbench time, all runs
     - 89 s
     - 80 s

The survivors are answered in the testbench description (Mutants).

In the same clone ``make hot-spots`` gave a combined static drop, the
slice's worst and the top's worst joint added, of 3.300 mV (0.275%) on VDD
and 2.668 mV on VSS at 1.25 times the workload's power, against 24 mV
(3.01 and 2.52 mV in 1.2.1). The worst current density is 0.347 of the
kit's limit, on a cell's Metal1 supply pin of the top's VSS. The slice's
worst power bin is 201.8 mW/mm2, 17.5 times the average. ``make handoff``
passed the bench on both routed netlists and gave 21.73 mW for the slice
and 112.15 mW for the top over one segment period (run handoff_1_3).

What the release run leaves out
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - note
     - level
     - covered by
   * - ``rtl``: not a full proof, 222 of 14371 compare points rest on
       20000 random cycles
     - slice
     - none in this release; the routed netlist of 1.2.1 was proved in
       full (run equiv_final_1_2_1), not that of 1.3
   * - ``equiv`` and ``rtl``: compared only with ``scan_en`` at 0, scan
       outputs not compared
     - both
     - in part: ``make scan-shift`` shifts through every chain of both
       routed netlists; capture is not checked
   * - ``drc``: the kit's extra rules were not run, a release of over
       10,000 cells
     - both
     - runs drc_extra_slice_1_3 and drc_extra_top_1_3 below, 862 rules on
       the GDS of the same DEFs, 0 markers
   * - ``drc``: density was not checked
     - both
     - none. The block has no metal fill, which chip integration adds
   * - ``corners``: the kit's RC deck is nominal only
     - both
     - none
   * - ``routing``: the router's checker skips some LEF58_ENCLOSURE rules,
       and nets with a non-default rule were held to the LEF's spacing
     - both
     - sign-off's ``drc`` on the GDS, which judges the drawn shapes
   * - ``power``: glitch power left out
     - both
     - none
   * - ``ir``: static, with ideal supplies at the taps or feed points
     - both
     - in part: ``make hot-spots`` and ``make joint-voltages`` add the
       levels' drops; the chip's grid is not modelled
   * - ``crossings``: mode shift not searched, inputs timed against a clock
       taken as synchronous, structure only
     - both
     - in part: the testbench's runs across both clocks and the unit benches
       ``top_units`` and ``bist_cfg``
   * - ``lvs`` and ``drc``: the RAM macro and, at the top, ``demod_slice``
       black boxes
     - both
     - the slice's own checks in the same run; the RAM is the kit's
   * - ``slack`` of the top: ``demod_slice`` timed by its Liberty views
     - top
     - in part: ``make flat-timing`` times every path between registers
       flat
   * - ``size`` and ``macros`` of the top: the slice's cells and RAMs not
       counted
     - top
     - the slice's own checks in the same run
   * - ``coverage``: 6 points in constant functions not counted
     - both
     - none
   * - ``mutants``: mutants set aside by rule, without proof, and redrawn
       (sign-off names 18 in the top's draw and 99 in the slice's control
       draw)
     - both
     - none
   * - ``bench``: the runs took 89 s and 80 s in all, over 40 s
     - both
     - none; a note, not a failure

Extra DRC
---------

Outside a release the kit's extra rules run. ``signoff run -j 3
signoff/demod_slice.toml --only drc --out build/signoff/drc_extra_slice_1_3``
and ``signoff run -j 4 signoff/demod.toml --only drc --out
build/signoff/drc_extra_top_1_3`` ran on the build of 63c92eb, whose DEFs
the release run repeated byte for byte, the top with the slice a black box
on the slice's passing report. Both passed with 862 rules and 0 markers, in
3,554 s and 6,217 s.
