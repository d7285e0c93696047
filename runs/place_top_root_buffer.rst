place_top_root_buffer
=====================

With reset trees in both levels (run place_top_reset_tree) the top met
setup, but ``core_rst_n`` reached the slice pins at 3.69 to 4.21 ns, past
the 3.5 ns against which the slices are closed:

.. code-block:: text

   1.00    1.00 ^ input external delay
   0.10    1.22 ^ _09354_/X (sg13g2_or2_1)
   1.38    2.60 ^ _09355_/X (sg13g2_mux2_2)          6 loads, 0.67 pF, slew 2.08
   1.13    3.73 ^ reset_tree_1_24248/X (sg13g2_buf_16)
   0.24    4.20 ^ reset_tree_1_03502/X (sg13g2_buf_4)
           4.21 ^ u_slice0/core_rst_n (demod_slice)

Cause
-----

The tree's top level hung directly on the test-mode multiplexer of
``top_reset_ctrl``, and its six nodes spread along the 4.1 mm band, so the
multiplexer drove 0.67 pF of wire with a slew of 2.1 ns, and the next stage
started late and slow.

Fix
---

The tree now gets a root buffer beside its driver in every case, not only at
a port, and no net of the tree spans more than 800 um: clusters are halved
until they fit, so that long reaches get a stage of their own.

Results
-------

+---------------------------+----------+----------------------------+
| run                       | WNS (ns) | reset at slice pins (ns)   |
+===========================+==========+============================+
| place_top_reset_tree      | +1.44    | 3.69 to 4.21               |
+---------------------------+----------+----------------------------+
| place_top_root_buffer     | +1.39    | 3.01 to 3.29               |
+---------------------------+----------+----------------------------+

The slice's own tree went from 5 to 7 stages under the same rule and still
takes 2.2 ns. Both figures are estimates through the slice's placed timing
views. Signoff's port budget for ``core_rst_n`` in signoff/demod.toml still
asks for 3.0 ns, so the top's early run fails the sdc check until that
entry follows the 1.0 ns of the new budget.
