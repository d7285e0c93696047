release_1_2_1
=============

Release 1.2.1 of the block is commit 9a15f84. A fresh clone of that commit,
with an empty build folder and an empty home folder, ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=14

with the layout at its default of eight threads. It laid out both levels
from the synthesized netlists, signed off ``signoff/demod_slice.toml`` and
``signoff/demod.toml`` with the release bars and ran the own checks on the
routed netlists. It took 6,105 s and ended with exit status
0. ``signoff/pending`` was empty. ``make hot-spots``, ``make
ir-maps``, ``make layout-images-routed`` and ``make handoff`` followed in the
same clone. The machine was shared with the first attempt at the top's extra
DRC run below (drc_extra_1_2_1) for the whole run, and with the top's mutant run of the testbench description for
its first half.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1176 s
           note: not a full proof: 219 of 14368 compare points rest on 20000 random cycles (u_dfe.partial_sum[10], ...)
   PASS  mutants      2 of 2 items passed, 1275 s
   PASS  drc          3 of 3 items passed, 1426 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS demod_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 1701 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS demod: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SCAN PASS
   SCAN PASS
   RESET PASS
   FLAT PASS func     slow setup      0.509 ns (0 ns)
   FLAT PASS func     slow insertion  3.596 ns (5.1 ns)
   FLAT PASS func     slow skew       0.567 ns (0.7 ns)
   FLAT PASS func     fast hold       0.060 ns (0 ns)
   pass  utilization 55.4% of 964303 um2, target 53.0% +-3
   pass  utilization 57.1% of 525372 um2, target 58.0% +-3
   ANTENNA PASS
   ANTENNA PASS
   CURRENT PASS VSS: 138553 segments at 1.25 times the run's load, worst ratio 0.331 (Metal1)
   JOINTS PASS VDD: 95% of the cell pins within 6.3% of the run's worst drop (limit 10%)
   JOINTS PASS VSS: 95% of the cell pins within 6.0% of the run's worst drop (limit 10%)
   make signoff exit 0, 6105 s

Both levels are signed off at the release bars, and every own check passed.

Layouts
-------

Both final DEFs are byte for byte those of release 1.2 (run release_1_2):

.. code-block:: text

   d2cd9b05a33b2688e41f379763832fcf  build/layout/demod_slice/final.def
   544e2ea65de365defdb4f8a8f1267bfb  build/layout/demod/final.def

Synthesis gave the netlists of 1.2 byte for byte as well (MD5
25895b71a0433317fcdd1120c4fbe1ca slice, 8d7f608a2e2cacd9b6c7e5f34b7e2145
top): the assertion of the tap file is not synthesized. Every figure that
sign-off records is that of release 1.2, so ``runs/signoff.csv`` is
unchanged, and sign-off's ``record`` check passed against it at both levels.

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - setup, slow corner
     - +0.656 ns
     - +0.991 ns
   * - hold
     - +0.066 ns
     - +0.117 ns
   * - workload power
     - 20.84 mW (goal 22.0)
     - 107.49 mW with the four slices (goal 113.0)
   * - cells from synthesis
     - 28,590
     - 12,001
   * - coverage, lines and branches
     - 99.73%, 98.15%
     - 99.65%, 97.84%
   * - mutants, all and control, testbench alone
     - 27 of 30, 20 of 20 (two more proved equivalent, one set aside)
     - 27 of 30 (one equivalent, one set aside), 18 of 20 (three equivalent)
   * - testbench runs, time that sign-off gives for all of them
     - 12 of 12, 66 s
     - 12 of 12, 82 s

In 1.2 the slice's draw caught 25 of 30 and 19 of 20 with the testbench of
that release. The three that the new run mbist_faults catches are 3, 15 and
93, which leave BIST comparing nothing. The survivors of both draws, 6, 8
and 20 of the slice and 2, 5, 26, 102 and 107 of the top, are answered in the
testbench description (Mutants).

What the release run leaves out
-------------------------------

Each note of the release run that leaves something out, and the run of the
project that covers it, where one does:

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - note
     - level
     - covered by
   * - ``rtl``: not a full proof, 219 of 14368 compare points
       (``u_dfe.partial_sum`` among them) rest on 20000 random cycles
     - slice
     - in full: the equivalence check of the routed slice netlist of this
       clone against the RTL, EQUIVALENT with exit 0 (run
       equiv_final_1_2_1, below)
   * - ``equiv`` and ``rtl``: compared only with ``scan_en`` at 0, scan
       outputs not compared
     - both
     - in part: the own check ``make scan-shift`` simulates a shift through
       every chain of both routed netlists with ``test_mode`` and
       ``scan_en`` at 1 and compares what leaves each chain; capture is not
       checked, and the equivalence run below also holds ``scan_en`` at 0
   * - ``drc``: the kit's extra rules were not run, a release of over
       10,000 cells
     - both
     - top: run drc_extra_top_1_2_1 below, 862 rules on the top GDS of this
       clone with the slice a black box, 0 markers. Slice: run
       drc_extra_slice_release_1_2_1 below, 862 rules on the slice GDS of
       this clone, 0 markers, as in run record_1_2 on the same DEF. Inside
       the RAM macro, the kit's black box at both levels: none
   * - ``drc``: density was not checked
     - both
     - none. The block has no metal fill, which chip integration adds
   * - ``corners``: the kit's RC deck is nominal only, max and min RC are its
       capacitance times 1.12 and 0.88
     - both
     - none
   * - ``routing``: the router's checker skips some LEF58_ENCLOSURE rules,
       and nets with a non-default rule were held to the LEF's spacing
     - both
     - sign-off's ``drc`` check, KLayout on the GDS with the kit's deck,
       passed at both levels; it judges the drawn shapes, not the
       non-default rule's spacing
   * - ``power``: activity from a run without cell delays, so glitch power is
       left out
     - both
     - none
   * - ``ir``: static, with ideal supplies at the taps
     - both
     - in part: the combined figure of ``make hot-spots`` adds the slice's
       worst drop, its joints held ideal, to the top's worst joint drop,
       which the own check ``make joint-voltages`` rebuilds from the top's
       current files; the chip's grid up to the block's taps is not
       modelled, and the integration notes leave it to the chip
   * - ``crossings``: mode shift not searched; an input timed against a clock
       taken as synchronous; structure only, Gray coding, pulse widths and
       the data's stability left to the bench
     - both
     - in part: the testbench's runs across both clocks (registers and
       first_access, fabric_reset, core_reset) and the unit bench
       ``top_units`` check the crossings' function; none checks them in
       full
   * - ``lvs`` and ``drc``: the RAM macro a black box
     - both
     - none: the kit's macro
   * - ``lvs`` and ``drc`` of the top: ``demod_slice`` a black box
     - top
     - the slice's own ``lvs`` and ``drc`` in the same run
   * - ``slack`` of the top: ``demod_slice`` timed by its Liberty views, not
       flat
     - top
     - in part: the own check ``make flat-timing`` times every path between
       registers across both levels flat; ports are timed by each level's
       own sign-off
   * - ``size`` of the top: cells inside ``demod_slice`` not counted
     - top
     - the slice's own ``size`` check in the same run
   * - ``macros`` of the top: the RAM not placed at this level
     - top
     - the slice's own ``macros`` check in the same run
   * - ``coverage``: 6 points in constant functions, or in code that
       constants switch off, not counted
     - both
     - none
   * - ``mutants``: mutants set aside by rule, without proof, and redrawn
       (18 in the top's draw, 1 in the slice's control draw)
     - both
     - none
   * - ``bench``: the runs took 66 s and 82 s in all, over 40 s
     - both
     - none; the bench of 1.2 took 67 s on the same machine with
       ``--only lock,design,bench`` (testbench description, Results)

Extra DRC of the top
--------------------

drc_extra_top_1_2_1 is

.. code-block:: text

   signoff run -j 4 signoff/demod.toml --only drc --out build/signoff/demod.drc_extra

in the clone of this release run, after it, with the machine to itself.
Outside a release the kit's extra rules run, so the deck ran 862 rules
against the release run's 590, on the top GDS of the release build (final
DEF 544e2ea6...). The clone holds the slice's report of the release run, so
``demod_slice`` was a black box as at the release, and the checked GDS was
96 MB. The check passed with 0 markers in every report, in 5,722 s, and no
KLayout process took more than 1.5 GB:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5722 s
           note: black boxes, not checked inside: demod_slice (passed in build/signoff/demod_slice/report.json)
           note: density was not checked
   SIGNOFF PARTIAL demod (not signed off): 1 passed; not run: lock, design, ...

.. list-table::
   :header-rows: 1

   * - part of the deck
     - markers
     - time
   * - main deck, tables ``front``, ``back`` and ``wells``
     - 0
     - 219 to 250 s
   * - extra rule files 0, 1, 2, 3 and 5
     - 0
     - 325 to 1,116 s
   * - extra rule file 4 (latch-up rules LU.c and LU.c1)
     - 0
     - 5,129 s

The slice's GDS of the same clone then passed the same check, run
drc_extra_slice_release_1_2_1 with ``signoff/demod_slice.toml`` and an
``--out`` of its own: 862 rules, 0 markers in every report, 2,999 s, the
RAM macro a black box as always (the kit's), 2.4 GB at most for one
KLayout process (extra rule file 0, 2,149 s; file 4, 2,705 s). Run
record_1_2 had passed them on the same slice DEF before. The kit's extra
rules have so been run on every part of the layout that the project draws,
at both levels, and found nothing. No marker means no fix, so the DEF
condition of the release stands and no re-sign-off follows.

The first attempt, drc_extra_1_2_1, did not complete. It is kept here as it
happened.

drc_extra_1_2_1 is

.. code-block:: text

   signoff run -j 4 signoff/demod.toml --only drc --out build/signoff/demod.drc_extra

outside a release, so with the kit's extra rules, on the top GDS of a build
of commit 9a15f84 laid out in the project's checkout from the synthesized
netlists, whose final DEFs are the MD5s above.

It started at 21:12, beside the release run, and is not a complete run:

- The kernel stopped four of its KLayout processes for lack of memory
  (``Out of memory: Killed process ... (klayout.bin)`` at 21:32, 21:39, 21:55
  and 23:31, with 10 to 18 GB each), while the release run, the mutant runs
  of both configurations, the slice's own extra DRC and later ``.ci/run``
  shared the machine's 47 GB: three of the six extra rule files (0, 2 and 3)
  and the ``front`` table of the main deck left no report. The slice's
  extra DRC run had been stopped by hand at 21:57 for the same reason, too
  late.
- ``wells`` (1,884 s), ``back`` (5,536 s) and the extra rule files 1
  (13,488 s) and 5 (6,885 s, ``Number of DRC errors for maximum rule set:
  0``) ended. Extra rule file 4 was still running after four hours when
  this record was written.

The build of this run had no report of the slice's sign-off, so the top's DRC
did not take ``demod_slice`` as a black box, as the release run did, and the
checked GDS held the slices' cells and the RAM macros inside them (148 MB
against 96 MB in the release run). The reports that ended hold 20,480
markers, all of one rule of the main deck:

.. code-block:: text

   $ make drc-macro-markers
   1024 off-grid vertices of 8/2 in RM_IHPSG13_1P_512x64_c2_bm_bist, 5 instances in each of 4 slices: 20480 places
   metal1_pin_Offgrid: 20480 markers, 20480 on the macro's off-grid vertices, 0 elsewhere
   MARKERS PASS: 20480 markers, 0 elsewhere

``scripts/drc_macro_markers.py`` reads the kit's GDS of the RAM, finds the
vertices of its Metal1 pin layer (8/2) that lie off the 5 nm grid (1,024 of
them, such as one at 423.351, 33.6 um in the macro), places them as the
final DEFs place the five RAMs in each of the four slices, and matches every
marker to them. Every marker lies on such a vertex, and none lies anywhere
else. They are the kit's own macro shapes, which the slice's sign-off holds
as the kit's black box at every run, release or not; nothing in the flow
draws them, and the kit's files are not changed by the project. With one
marker moved by 1 nm in a copy of the report, the script gives
``MARKERS FAIL: 20480 markers, 1 elsewhere`` and exits 1.

So no marker of the finished parts lies in the project's layout, and the
DEF condition of the release stands. Three of the six extra rule files and
the ``front`` table had no report on this GDS, which run drc_extra_top_1_2_1
above then completed.

Equivalence of the routed slice
-------------------------------

equiv_final_1_2_1 is

.. code-block:: text

   make equiv-netlist EQUIV_LEVEL=demod_slice \
     EQUIV_NETLIST=CLONE/build/layout/demod_slice/views/demod_slice.v \
     EQUIV_OUT=build/equiv_final/demod_slice

on the routed netlist of this release run's clone. The proof took 43 s and
ended with exit status 0: equivalent, with the registers free (not paired
one to one), ``scan_en`` held at 0, from a reset, and the five RAMs compared
at their pins. Its verdict line is in the log excerpts of the equivalence
check under tools/.

With the registers free, it proves every output of the routed slice equal to
the RTL's in every cycle from a reset, with ``scan_en`` held at 0. The 219
registers that sign-off's ``rtl`` check left to random cycles are thereby
judged at every output that they reach, in full; it does not pair them one
to one with the netlist's.
