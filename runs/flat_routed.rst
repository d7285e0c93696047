flat_routed
===========

The first flat timing of both routed levels (make flat-timing on the routed
netlists and extracted parasitics of the slice and the top) met setup in
every mode and missed hold in all of them:

.. code-block:: text

   FLAT FAIL func     slow hold       -0.125 ns (0 ns)
   FLAT FAIL capture  slow hold       -0.357 ns (0 ns)
   FLAT FAIL shift    fast hold       -0.172 ns (0 ns)

Every miss was a port path, such as ``smp_data[32]`` into ``u_input_dist``,
``rs_ready`` into ``u_byte_merge`` and ``scan_in[18]`` into a band flop. The
constraints place each port's budget at the mean clock arrival of the port
registers, which the sign-off of a level takes over that level's own
registers. Flat, the mean is taken over all registers, the 17,020 slice flops
and the RAM clock pins among them, and came to 2.59 ns at the slow corner
against the 3.35 ns at which the band's port registers are clocked, so the
input budgets started 0.77 ns early. Sign-off of the top, which
times the same ports with the band's registers alone, passes them.

Flat timing now judges only paths between registers and leaves port paths to
each level's sign-off (checks/flat_timing.tcl).

+---------+-------+---------+---------+-----------+-------+
| mode    | corner| setup   | hold    | insertion | skew  |
+=========+=======+=========+=========+===========+=======+
| func    | slow  | +0.619  | +0.224  | 3.260     | 0.508 |
+---------+-------+---------+---------+-----------+-------+
| func    | fast  | +5.141  | +0.071  | 1.241     | 0.153 |
+---------+-------+---------+---------+-----------+-------+
| shift   | slow  | +32.109 | +0.126  |           |       |
+---------+-------+---------+---------+-----------+-------+
| shift   | fast  | +36.631 | +0.060  |           |       |
+---------+-------+---------+---------+-----------+-------+
| capture | slow  | +32.109 | +0.126  |           |       |
+---------+-------+---------+---------+-----------+-------+
| capture | fast  | +36.631 | +0.060  |           |       |
+---------+-------+---------+---------+-----------+-------+
| mbist   | slow  | +0.619  | +0.224  |           |       |
+---------+-------+---------+---------+-----------+-------+
| mbist   | fast  | +5.141  | +0.071  |           |       |
+---------+-------+---------+---------+-----------+-------+

Figures in ns, after the fix and on the top of commit 30fb29f. Insertion
delay and skew run from the top's ``core_clk`` input to every slice flop,
against limits of 5.1 ns and 0.7 ns.
