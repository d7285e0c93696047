release_1_2
===========

Release 1.2 of the block is commit b99eecc. A fresh clone of that commit,
with an empty build folder, ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=14

with the layout at its default of eight threads. It laid out both levels,
signed off ``signoff/demod_slice.toml`` and ``signoff/demod.toml`` with the
release bars and ran the own checks on the routed netlists. It took 2,404 s
and ended with exit status 2, because of the two lines marked below.
``make hot-spots``, ``make ir-maps``, ``make layout-images-routed`` and
``make handoff`` followed in the same clone.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 396 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent) [open: ...]
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL demod_slice (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 994 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail demod_slice: build/signoff/demod_slice/report.json says FAIL
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL demod (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults
   FLAT PASS func     slow setup      0.509 ns (0 ns)
   FLAT PASS func     slow skew       0.567 ns (0.7 ns)
   FLAT PASS func     fast hold       0.060 ns (0 ns)
   ANTENNA PASS
   CURRENT PASS VSS: 138553 segments at 1.25 times the run's load, worst ratio 0.331 (Metal1)
   combined worst VDD drop 3.008 mV (0.251% of 1.2 V) at 1.25 times the run's load, the slice's worst and the worst joint

Every check of both levels passed but two. The slice's mutant draw caught 25
of 30 with the locked testbench, under sign-off's bar of 85%. This item
stands in signoff/pending with its figure and cause: the locked testbench
cannot put a fault into a RAM, and the three survivors that leave BIST
comparing nothing are caught by the BIST fault bench, which sign-off counts
only outside a release (27 of 30 and 20 of 20 there, run record_1_2). The
other survivors are answered in the testbench description. The top's
``levels`` check fails only because it reads the slice's verdict. Every
other figure of the top passed, its goals among them, and its own draw
caught 27 of 30 and 18 of 20.

Every own check passed: scan shift, reset simulation, flat timing, the
floorplan check (slice 55.4%, band 57.1%), the stricter antennas (0 markers
in both GDS files), grid current density and the top's joint voltages.

Figures
-------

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
     - 99.5%, 98.1%
     - 99.5%, 97.8%
   * - mutants, all and control, testbench alone
     - 25 of 30, 19 of 20
     - 27 of 30, 18 of 20

Flat timing across both levels gave +0.509 ns setup at the slow corner and
+0.060 ns hold at the fast corner, with 3.596 ns insertion and 0.567 ns skew
from the top's clock input to the slice flops. ``make hot-spots`` gave a
combined drop of 3.008 mV VDD (0.251%) and 2.520 mV VSS at 1.25 times the
workload's power, against 24 mV, and at most 0.331 of the kit's current
limits.

Both final DEFs are byte for byte those of the development build of the
same sources (MD5 d2cd9b05a33b2688e41f379763832fcf for the slice and
544e2ea65de365defdb4f8a8f1267bfb for the top), whose figures were recorded
in run record_1_2.

Sign-off noted that the kit's extra DRC rules are not run in a release of
over 10,000 cells and that density is not checked, as for 1.0 and 1.1.
