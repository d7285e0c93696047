route_slice_routed_repair
=========================

The first routed slice (run route_slice_grt_repair) was routed clean, but
sign-off failed it on the write data of the deinterleaver RAMs in the pin
channels:

.. code-block:: text

   FAIL  slack  setup/func/slow_1p08V_125C: -0.40881 ns (at least 0),
         u_restart.clear$_DFFE_PN0P_/Q to u_dint_ram2.u_ram/A_DIN[59]; 2 of 9558 endpoints miss
   FAIL  electrical  slew/func/slow_1p08V_125C: 33 pins over;
         worst u_dint_ram2.u_ram/A_DIN[59] 1.072 ns (at most 0.5952)

.. code-block:: text

   1    0.236    1.488    1.444   10.245 ^ rebuffer667/Y (sg13g2_inv_1)
   4    0.064    0.170    0.731   10.976 ^ load_slew5939/X (sg13g2_buf_4)
                 0.228    0.006   10.982 ^ u_dint_ram0.u_ram/A_DIN[58]

Cause
-----

The write data bus reaches all three RAMs of the south strip. Its repair
buffers join no group, so legalization had moved every one that stood in
the exclusive channels of ``u_dint_ram1`` and ``u_dint_ram2`` out to the
logic region, and one bit ran from the logic region into the channel of
``u_dint_ram1``, back out, into the channel of ``u_dint_ram2``, west to the
column and back east, 1.5 to 2.4 mm a net. The router then took the channel
nets out along the column, as the floorplan intends, so the detailed routes
came out two to three times longer than the placement and the overflowing
global route had foreseen. The global route with the notes' adjustments
(0.65 on Metal2, 0.5 on Metal3, 0.15 above) overflowed by 1,461 tracks, all
local, and its repair worked on those routes.

A first repair on the extracted wires (run route_slice_fenced) met setup on
the nominal extraction (+0.19 ns) and missed by 0.51 ns at the slow corner,
whose capacitance is 12% higher, since inverters of the smallest size still
drove 0.24 pF.

Fix
---

- Every repair buffer or inverter whose loads all lie in one group, or on
  that group's RAM, joins the group before legalization
  (flow/scripts/fence_repairs.tcl), behind the clock tree and after routing.
- The repair of the global route is left out (``SKIP_INCREMENTAL_REPAIR``).
  Instead, two rounds after the detailed route extract the wires, scale the
  capacitance by 1.12 for the slow corner and 0.88 for the fast one, repair
  slew with a fifth of the limit in hand, setup and hold, and route the
  touched nets again (flow/scripts/routed_repair.tcl).
- The layer adjustments stay as the notes give them. The detailed route ends
  clean in about 70 s with them, so the overflow of the global route costs
  nothing but the worth of its estimate, which the routed repair replaces.

Results
-------

Extracted, with the slow corner's capacitance 12% over the rules and the
fast corner's 12% under.

+-------------------------+-----------+-----------+-----------+-----------+
| run                     | setup     | hold      | setup     | hold      |
|                         | slow (ns) | slow (ns) | fast (ns) | fast (ns) |
+=========================+===========+===========+===========+===========+
| route_slice_grt_repair  | -0.41     |           |           | +0.04     |
+-------------------------+-----------+-----------+-----------+-----------+
| route_slice_fenced      | -0.51     | +0.05     | +1.72     | 0.00      |
+-------------------------+-----------+-----------+-----------+-----------+
| final_slice             | +0.63     | +0.16     | +1.74     | +0.06     |
+-------------------------+-----------+-----------+-----------+-----------+

The first round of the final run inserted 110 buffers, and its new routes
left setup at -1.37 ns before the second round brought it to +0.63 ns, so a
change of the netlist can need a third round. The router reported no
violation and no antenna fault in any run.
