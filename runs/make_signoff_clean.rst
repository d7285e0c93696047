make_signoff_clean
==================

``make signoff`` was run from fresh clones of the repository, with
``SIGNOFF_JOBS`` of 12 to 14 and ``LAYOUT_THREADS=8``. Each run synthesizes
both levels, lays them out to GDS, runs the whole sign-off of the slice and
then of the top, and then the own checks on the routed netlists.

First runs
----------

The run of commit d1239ab passed the slice and stopped before the top,
because the top's build target had the name of the layout's results folder.
The target was renamed (ee5d49c).

The run of ee5d49c passed the slice again and failed the top on the deck
alone, after 3,718 s of DRC:

.. code-block:: text

   SIGNOFF PASS demod_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   FAIL  drc          3 of 4 items passed, 3718 s
           fail rule/TM2.b: 3 of '5.25. TM2.b: Min. TopMetal2 space or notch: 2.0 μm.' at (841.44, 10.50)
                in demod, (2484.32, 10.50) in demod, (4127.20, 10.50) in demod
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL demod (not signed off): 30 passed; failed: drc

The slit spines of signoff_top_drc were solid only under their tap, 10 um
deep, and the first finger of each south VSS spine starts at 11 um, which
left a notch of 1 um in the slit. Each spine is now solid from its tap to
its nearest own finger (flow/scripts/top_pdn.tcl). Since ``make signoff``
ran its steps as prerequisites of each other, the own checks did not run
after the top failed. The target now runs every step and fails if any
failed.

The run's logs were not kept beyond the lines above.

Final run
---------

The run of commit 99eccf2 took 88 minutes and passed every step:

.. code-block:: text

   SIGNOFF PASS demod_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS demod: 31 passed; not applicable: frozen, rebuilt, faults
   SCAN PASS   (slice, 4 chains; top, 20 chains and 20,298 flops)
   RESET PASS
   FLAT PASS func     slow insertion  3.225 ns (5.1 ns)
   FLAT PASS func     slow skew       0.505 ns (0.7 ns)

+-------------------------------+-------------+---------+
| figure                        | demod_slice | demod   |
+===============================+=============+=========+
| setup, func, slow (ns)        | +0.687      | +0.945  |
+-------------------------------+-------------+---------+
| hold, worst mode and corner   | +0.095      | +0.013  |
| (ns)                          |             |         |
+-------------------------------+-------------+---------+
| IR drop                       | 0.098%      | 0.148%  |
+-------------------------------+-------------+---------+
| power (mW)                    | 25.35       | 125.51  |
+-------------------------------+-------------+---------+
| DRC and router violations     | 0           | 0       |
+-------------------------------+-------------+---------+
| mutants caught, all / control | 26 of 30 /  | 28 of   |
|                               | 17 of 20    | 30 / 17 |
|                               |             | of 20   |
+-------------------------------+-------------+---------+

The top's worst hold, +0.013 ns at the fast corner in shift and capture,
is a path from the fabric's ``status_ack`` into the core side's
synchronizer, which only the scan clock times. The flow repairs hold in the
functional mode alone, so this margin is whatever the trees leave.
