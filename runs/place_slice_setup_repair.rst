place_slice_setup_repair
========================

With the reset tree in place (run place_slice_reset_tree) the slice missed
setup at the fail flop of one BIST collar:

.. code-block:: text

   0.31    0.31 ^ g_collar[4].u_collar.pattern_registered$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   0.92    1.75 v rebuffer1730/Y (sg13g2_inv_1)       slew 0.94, 0.18 pF
   1.33    3.08 ^ rebuffer1735/Y (sg13g2_inv_1)       slew 1.02, 0.14 pF
   2.41    5.49 v _25297_/Y (sg13g2_nand4_1)          slew 2.40
   2.30    7.79 ^ _25308_/Y (sg13g2_a22oi_1)
           9.73   data arrival time
          -1.85   slack (VIOLATED)

Cause
-----

The collar's pattern register drives the compare of all 64 read data bits.
Placement sized its fan-out tree for the library's slew limit of 2.5 ns
alone, so inverters of the smallest size drove 0.14 to 0.18 pF. The flow
repairs setup only behind the clock tree, so the placed design kept them.

Fix
---

A setup repair after legalization (flow/scripts/place_repair.tcl, in both
levels), followed by legalization again. It swaps no pins and rebuilds no
logic, so that the placed netlist stays easy to prove equal to the RTL: the
equivalence of the placed slice with its RTL passed in 19 s. The repair
takes 3 s at the slice.

Results
-------

+----------------------------+----------+----------+---------------------+
| run                        | WNS (ns) | TNS (ns) | collar fail (ns)    |
+============================+==========+==========+=====================+
| reset tree kept            | -1.85    | -2.89    | -1.85               |
+----------------------------+----------+----------+---------------------+
| place_slice_setup_repair   | +1.04    | 0        | +2.42               |
+----------------------------+----------+----------+---------------------+

Area grew by 0.3%. The worst path is now the equalizer's lane terms
(``u_dfe.phase`` to ``u_dfe.terms``), +1.04 ns. A global route of this
placement exceeded the adjusted capacity at 24 gcell edges, which run
place_slice_lane90 took up.
