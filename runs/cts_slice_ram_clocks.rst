cts_slice_ram_clocks
====================

The RAM clock pins of the slice must see the clock 0.5 to 0.8 ns before the
registers that take their read data. The pins are taken off the net before
the tree is built (flow/scripts/ram_clock_detach.tcl), so that the tree
builder does not clock them with the flops, and are hung back on the tree
once it stands (flow/scripts/ram_clock_schedule.tcl).

The first schedule (run cts_slice_ram_ancestors) fed each RAM through one
buffer beside its clock pins from the tree point upstream of its read data
clock gate that gave the lead nearest 0.65 ns. Two RAMs came within the
window, the three in the pin channels did not:

.. code-block:: text

   ram clocks: u_dint_ram1.u_ram from clknet_leaf_1_core_clk, read data at 2.168 ns, RAM clock at 1.225 ns, lead 0.943 ns, OUTSIDE 0.5 0.8 ns
   ram clocks: u_dint_ram2.u_ram from clknet_leaf_0_core_clk, read data at 2.149 ns, RAM clock at 0.924 ns, lead 1.225 ns, OUTSIDE 0.5 0.8 ns
   ram clocks: u_ibuf_ram.u_ram from clknet_leaf_2_core_clk, read data at 2.169 ns, RAM clock at 1.238 ns, lead 0.932 ns, OUTSIDE 0.5 0.8 ns

Cause
-----

The read data registers of a RAM stand behind their own clock gate, and the
tree builder hangs that gate high in the tree, so that the gate and the
levels behind it take 0.9 to 1.2 ns. Every point upstream of the gate is
therefore too early, and the points near the channels that come later are
leaf nets that already drive eight pins.

Fix
---

Each RAM gets a branch of its own: a tap buffer beside a point of the tree
that is free of any clock gate and drives fewer than eight pins, and the
RAM's buffer beside its clock pins. The twelve points nearest the lead that
such a branch needs are timed in turn, and small buffers in front of the
RAM's own take up what is left, each kept only if it brings the lead nearer.
The branch is then dont-touch, so that the repair cannot undo the lead.

Results
-------

+---------------+-------------------------+-------------------------+
| RAM           | lead, upstream points   | lead, own branch        |
|               | only (ns)               | (ns)                    |
+===============+=========================+=========================+
| u_ctx_ram     | 0.73                    | 0.63                    |
+---------------+-------------------------+-------------------------+
| u_dint_ram0   | 0.67                    | 0.63                    |
+---------------+-------------------------+-------------------------+
| u_dint_ram1   | 0.94                    | 0.59                    |
+---------------+-------------------------+-------------------------+
| u_dint_ram2   | 1.23                    | 0.69                    |
+---------------+-------------------------+-------------------------+
| u_ibuf_ram    | 0.93                    | 0.65 (one delay stage)  |
+---------------+-------------------------+-------------------------+

The leads are read at the slow corner with wires estimated from the
placement. The tree has 729 buffers, the flops see the clock from 1.95 to
2.11 ns, and 132 hold buffers bring hold to the margin of 0.1 ns at both
corners. The first routed run showed that the buffers and nets of a branch
must not share a name, since a Verilog netlist cannot hold both, and the
sign-off then found the branches unannotated.
