release_1_5
===========

Release 1.5 of the block is commit fdbc716. A fresh clone of that commit,
with an empty build folder and an empty home folder, ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12

with the layout at its default of eight threads. It laid out both levels
from synthesis at 8.0 ns, signed off ``signoff/demod_slice.toml`` and
``signoff/demod.toml`` with the release bars and ran the own checks on the
routed netlists. It took 4,682 s and ended with exit status 2.
``signoff/pending`` held one row, the band's utilization. The machine was
shared with a CI floorplan step of the same commit for the first minutes.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 522 s
           note: not a full proof: 221 of 14371 compare points rest on 20000 random cycles (u_dfe.partial_sum[10], ...)
   PASS  mutants      2 of 2 items passed, 673 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS demod_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 1538 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  goals        6 of 7 items passed, 0 s
           fail band_utilization_pct/max: 72.794 (at most 61) [open: the band holds 65.6% after scan insertion ...]
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL demod (not signed off): 29 passed; failed: goals; not applicable: lock, frozen, rebuilt, faults
   SCAN PASS
   SCAN PASS
   RESET PASS
   FLAT PASS func     slow setup, flop ends 0.203 ns (0 ns)
   FLAT PASS func     slow skew       0.448 ns (0.7 ns)
   FLAT PASS func     fast hold       0.052 ns (0 ns)
   RESET_ARCS PASS func slow
   RESET_ARCS PASS mbist slow
   RESET_ARCS PASS func fast
   RESET_ARCS PASS mbist fast
   FAIL  utilization 65.6% of 525372 um2, target 58.0% +-3 (open: demod:goals:band_utilization_pct/max in signoff/pending)
   floorplan FAIL: 0 failed, 1 open, and a release has none open
   ANTENNA PASS
   ANTENNA PASS
   CURRENT PASS VSS: 160468 segments at 1.25 times the run's load, worst ratio 0.243 (Metal1)
   JOINTS PASS VDD: 95% of the cell pins within 6.6% of the run's worst drop (limit 10%)
   JOINTS PASS VSS: 95% of the cell pins within 3.4% of the run's worst drop (limit 10%)
   signoff exit 2 after 4682 s

The slice is signed off at the release bars. The top failed one item, the
goal that holds the band's utilization, which ``signoff/pending`` lists;
every other check of the top passed, and a release admits no open item. The
own checks all passed but the floorplan check, which fails the release on
the same open item. The release is therefore not signed off.

Layouts and figures
-------------------

The final DEFs are those of the build on which the top's figures were
recorded (runs layout_1_5 and record_1_5), byte for byte, and the slice's is
that of release 1.4:

.. code-block:: text

   fd0169d1fe620c22536afa58d5056a93  build/layout/demod_slice/final.def
   d076ba4a771cfc5e6f76c22f98ae83a0  build/layout/demod/final.def

+----------------------------------+---------------------+----------------------------------+
| figure                           | slice               | top                              |
+==================================+=====================+==================================+
| setup, slow corner               | +0.349 ns           | met; the worst end is a store    |
|                                  |                     | latch that borrows 1.457 ns and  |
|                                  |                     | reads 0.000 ns                   |
+----------------------------------+---------------------+----------------------------------+
| ``ahb_hrdata``, slow corner      |                     | +1.232 ns                        |
+----------------------------------+---------------------+----------------------------------+
| hold, every mode, both corners   | +0.064 ns           | +0.069 ns                        |
+----------------------------------+---------------------+----------------------------------+
| workload power at 125 MHz        | 22.28 mW            | 109.80 mW with the four slices   |
+----------------------------------+---------------------+----------------------------------+
| mutants, all and control         | 27 of 30, 20 of 20  | 26 of 30, 18 of 20               |
+----------------------------------+---------------------+----------------------------------+
| coverage, lines and branches     | 99.73%, 98.35%      | 99.65%, 98.06%                   |
+----------------------------------+---------------------+----------------------------------+
| testbench, all runs              | 66 s                | 83 s                             |
+----------------------------------+---------------------+----------------------------------+
| band utilization                 |                     | 65.6% placed, 72.8% routed       |
+----------------------------------+---------------------+----------------------------------+

The top's survivors are 2, 5, 13, 27, 103 and 108. Number 27, the core
side's ``status_ack`` synchronizer output never reset, is new in this draw
and is answered in the testbench description. The slice's are 6, 8 and 20,
as in 1.4. Flat, the insertion delay is 3.749 ns and the skew 0.448 ns at
the slow corner.

Repetition on a new machine
---------------------------

The machine of that run was replaced before the IR maps, the pictures and
the hand-off were made, and its clone and logs went with it. A second clean
clone of fdbc716, with an empty build folder and home folder, ran the same
command (run ``release_1_5_rerun``). It ended with exit status 2 after
4,278 s, with the same verdicts, the same report lines as above but the
testbench's times (62 s at the slice, 58 s at the top) and the same DEFs byte
for byte (fd0169d1... and d076ba4a...). Its log, in part:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 147 s
           note: the runs took 62 s in all; over 40 s makes gatesim and mutants slow
   SIGNOFF PASS demod_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  bench        17 of 17 items passed, 115 s
           note: the runs took 58 s in all; over 40 s makes gatesim and mutants slow
   FAIL  goals        6 of 7 items passed, 0 s
           fail band_utilization_pct/max: 72.794 (at most 61) [open: ...]
   SIGNOFF FAIL demod (not signed off): 29 passed; failed: goals; not applicable: lock, frozen, rebuilt, faults
   RESET_ARCS PASS func slow
   RESET_ARCS PASS mbist slow
   RESET_ARCS PASS func fast
   RESET_ARCS PASS mbist fast
   floorplan FAIL: 0 failed, 1 open, and a release has none open
   JOINTS PASS VDD: 95% of the cell pins within 6.6% of the run's worst drop (limit 10%)
   JOINTS PASS VSS: 95% of the cell pins within 3.4% of the run's worst drop (limit 10%)
   SIGNOFF_RC=2 seconds=4278

In that clone ``make hot-spots``, ``make ir-maps``, ``make
layout-images-routed`` and ``make handoff`` then ran (runs hot_spots_1_5
and handoff_1_5), all with exit status 0:

.. code-block:: text

   power density: 22.28 mW, average 11.5 mW/mm2, worst bin 202.8 mW/mm2 (17.7 times), 19 of 4896 bins over 10 times the average
   power density: 109.80 mW, average 12.8 mW/mm2, worst bin 264.0 mW/mm2 (20.6 times), 41 of 21632 bins over 10 times the average
   CURRENT PASS VSS: 160468 segments at 1.25 times the run's load, worst ratio 0.243 (Metal1)
   combined worst VDD drop 2.856 mV (0.238% of 1.2 V) at 1.25 times the run's load, the slice's worst and the worst joint; 2.624 mV on the map
   combined worst VSS rise 2.575 mV (0.215% of 1.2 V) at 1.25 times the run's load, the slice's worst and the worst joint; 2.514 mV on the map
   whole workload run: BENCH PASS
   POWER demod_slice total 21.58 mW, 120547 of 121676 pins annotated (99.1%)
   POWER demod total 106.84 mW, 554417 of 556979 pins annotated (99.5%)

The routed picture of the top and the IR maps in ``doc/images`` come from
that clone; the slice's routed picture is unchanged, as is its DEF.

Extra DRC rules
---------------

A release run leaves the kit's extra DRC rules out at this size, and the
local run of the top outside a release was stopped in them (run
signoff_top_1_5a). In the clone of release_1_5_rerun, ``signoff run -j 4
signoff/LEVEL.toml --only drc --out build/drc_extra_LEVEL`` ran them outside
a release on both levels side by side (runs drc_extra_slice_1_5 and
drc_extra_top_1_5), the RAM macro and, at the top, the signed-off slice
black boxes:

.. code-block:: text

   demod_slice: deck  ran 862 KLayout rules; markers in build/drc_extra_demod_slice/drc
   PASS  drc          3 of 3 items passed, 1507 s
   demod:       deck  ran 862 KLayout rules; markers in build/drc_extra_demod/drc
   PASS  drc          3 of 3 items passed, 1489 s

Both found 0 markers. Density was not checked, at a release or outside one.
