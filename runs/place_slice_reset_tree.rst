place_slice_reset_tree
======================

The placed slice missed setup only on reset recovery. On the netlist with
the BIST inputs registered beside each RAM (run place_slice_baseline) every
failing endpoint was a ``RESET_B`` pin, the worst in the channel of
``u_dint_ram2``:

.. code-block:: text

   5.00    5.00 ^ input external delay
   0.14    5.16 ^ input861/X (sg13g2_buf_8)
   0.22    5.39 ^ load_slew4790/X (sg13g2_buf_4)
   ...    (15 more buffers)
   0.42    8.76 ^ rebuffer3366/X (sg13g2_buf_2)
   0.09    8.85 ^ u_dint_ram2.read_data[54]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
          -0.96   slack (VIOLATED)

Cause
-----

The reset was buffered, but only for slew and fanout: global placement's
repair had grown a chain 17 buffers deep (807 buffers in all), and the
placed design gets no setup repair before the clock tree, so nothing ever
shortened it. The input budget of 5.0 ns left the slice 3.0 ns for a tree
that took 3.85 ns. A first rebuild of the tree by place (5 levels) was split
again by the repair of the placed design, which shrank its buffers and added
more against crosstalk: 24 stages and a slack of -2.55 ns.

Fix
---

- Budgets derived from the chip's reset controller (doc/floorplan.rst,
  Reset): 1.0 ns at the top's port, 2.5 ns for the top to the slice pins,
  so 3.5 ns at the slice's ``core_rst_n``.
- flow/scripts/reset_tree.tcl rebuilds every net that reaches 64 or more
  set and reset pins, before the repair, as clusters of at most eight by
  place, and marks the tree dont-touch once it stands.

Results
-------

+-------------------------------+----------+----------+---------------------+
| run                           | WNS (ns) | TNS (ns) | reset recovery (ns) |
+===============================+==========+==========+=====================+
| earlier netlist, 5.0 ns       | -1.61    | -55.65   | -1.61               |
+-------------------------------+----------+----------+---------------------+
| place_slice_baseline, 5.0 ns  | -0.96    | -31.26   | -0.96               |
+-------------------------------+----------+----------+---------------------+
| tree, repaired over           | -2.55    | -411.74  | -2.55               |
+-------------------------------+----------+----------+---------------------+
| tree kept, 3.5 ns             | -1.85    | -2.89    | +2.16               |
+-------------------------------+----------+----------+---------------------+

The slice's tree is now 7 stages for 4,255 loads and takes 2.2 ns from the
port. The worst path then moved to the BIST collars (run
place_slice_setup_repair). Signoff's port budget for ``core_rst_n`` in
signoff/demod_slice.toml still asks for 5.0 ns, so its early run fails the
sdc check until that entry follows the new budget.
