release_1_1
===========

Release 1.1 of the block is commit 4755ce4. A fresh clone of that commit,
with an empty build folder, ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=14

with the layout at its default of eight threads. It built both levels of
1.0, then the ECO of 1.1, and ran sign-off on all four configurations with
the release bars and the own checks of both releases. It took 4,321 s and
ended with exit status 0. ``make hot-spots`` and ``make eco-images`` with the
ECO's folders, and ``make handoff``, followed in the same clone.

.. code-block:: text

   SIGNOFF PASS demod_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS demod: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  frozen       4 of 4 items passed, 108 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS demod_slice_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS demod_eco: 32 passed; not applicable: rebuilt, faults
   FLAT PASS func     slow setup      0.273 ns (0 ns)
   FLAT PASS func     fast hold       0.073 ns (0 ns)
   FLAT PASS func     slow insertion  2.999 ns (5.1 ns)
   antenna: 749 s
   ANTENNA PASS
   eco-top-kept: build/eco/layout/demod/final.def is the top's DEF of 1.0, build/layout/demod/final.def
   combined worst VDD drop 3.897 mV (0.325% of 1.2 V) at 1.25 times the run's load, the slice's worst and the worst joint
   POWER demod total 126.65 mW, 493046 of 501288 pins annotated (98.4%)

The lines after the two sign-offs of 1.0 are those of 1.1. Every own check
of both releases passed: scan shift, reset simulation, flat timing, the
floorplan check, the stricter antennas, grid current density, the top's
joint voltages and, for 1.1, the top's DEF kept. ``make hot-spots`` took
2 minutes and ``make handoff`` 6.1 minutes, both with exit status 0. The
figures of the ECO and the comparison with 1.0 are in run eco_1_1.

Both final DEFs of 1.0 are byte for byte those of run release_1_0 (MD5
e1f4a2309e9bcfd8cfe96bc329d29c57 for the slice and
3eebac1250a2b1b9c70bc0ef3f0895d7 for the top), so 1.0 still rebuilds
unchanged from this checkout. The ECO's slice DEF has MD5 7a8b8a802793199a80993aca973d241b, the same
as that of the repeatable layout of run eco_1_1, and every figure of its
sign-off is the one recorded there.

A first release run, of commit df019f6, was stopped in the ECO's sign-off:
its ECO layout differed from the one whose figures were recorded, because
the patch search then took its starting places in the string hash order of
its process. Commit 4755ce4 fixes the order and records the figures of the
repeatable layout (runs.csv, release_df019f6).

Sign-off noted, as for 1.0, that the kit's extra DRC rules are not run in a
release of over 10,000 cells and that density is not checked.
