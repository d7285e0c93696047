power_1_2
=========

Release 1.2 takes power out of the slice with the function, ports and
outline of 1.1 unchanged. Sign-off's workload run (the power virus: all eight
channels with full-scale random symbols and adaptation at its largest step)
gave the slice 25.85 mW in 1.1, of which 5.80 mW went to the tap file's
1,152 flops and 1.38 mW to the 172 clock buffers under its ring gate. The
ring moved every group in every cycle in which the core ran, although each
tap changes once a symbol.

Two changes were made (specification, Tap banks and Clock gating):

#. The four tap groups stand in banks of their own, each behind its own
   clock gate, clocked only in the cycle that steps the group and in a
   context chain word. The lanes read the bank named by a one-hot pointer
   through an AND-OR selection, and the chain moves words by the pointer
   alone.
#. 252 further flops that hold their value most of the time stand behind 26
   new gates, and 45 of the equalizer's (step sizes, update symbol count,
   training state, soft output) behind four more. Pulses, edge detectors,
   the restart's idle guard and the port registers stay on the free clock.

The tree was built again by the flow over the new gates with its stock
buffer choice. A trial without ``sg13g2_buf_16`` (trial
``power_isolation_tree``) needed 955 buffers against 798 and drew 3.96 mW
against 3.65 mW, so the larger trunk buffers were kept.

Figures below come from sign-off of ``signoff/demod_slice.toml`` on the
layout of commit 0578cec (``power_gates``). The development run of the
release commit's sources, with the routed repair's RAM slew buffers, gave the
same power, slack and hold (20.841 mW, +0.656 ns, +0.066 ns, SIGNOFF PASS
outside a release). 1.1's are from the release run of 4755ce4. The
tables are sums of sign-off's ``power/instances.tsv`` made by
``scripts/power_table.py``, which reads and adds and judges nothing.

By class
--------

.. list-table::
   :header-rows: 1

   * - class
     - 1.1 count
     - 1.1 mW
     - 1.2 count
     - 1.2 mW
   * - flops
     - 4,287
     - 12.03
     - 4,291
     - 7.35
   * - clock gates
     - 40
     - 0.09
     - 71
     - 0.16
   * - clock buffers
     - 782
     - 4.31
     - 833
     - 3.06
   * - other logic
     - 190,513
     - 5.56
     - 185,927
     - 6.44
   * - RAMs
     - 5
     - 3.83
     - 5
     - 3.83
   * - total
     - 
     - 25.83
     - 
     - 20.84

The counts of other logic include fill and tap cells. Other logic grew by
0.88 mW, most of it in the read and update selections (``sg13g2_nand2_1``
from 0.26 to 0.81 mW), whose outputs change in every update cycle as
``ring[0]`` did.

``scripts/gated_flops.py`` on the routed netlists counts 3,849 of 4,287
flops (89.8%) behind a clock gate in 1.1 and 4,126 of 4,291 (96.2%) in 1.2.
The 1.1 figure includes the ring, whose gate was open in 65% of the cycles.

.. image:: ../doc/images/power_demod_slice.png
   :width: 240
   :alt: power density of the slice at the workload in 20 um bins

The picture (``make hot-spots`` in the clone of run release_1_2) shows the
power density in 20 um bins. The worst bin draws 213 mW/mm2, 19.9 times the
average, 71% of it in the clock tree beside ``u_ibuf_ram``.

By unit
-------

Synthesis keeps the hierarchy in the names of flops, gates and RAMs but not
of most logic cells, which are counted apart.

.. list-table::
   :header-rows: 1

   * - unit
     - 1.1 mW
     - 1.2 mW
   * - logic cells without a unit in the name
     - 5.81
     - 6.68
   * - ``u_dfe.u_tap_file``
     - 5.80
     - 2.31
   * - clock tree
     - 4.31
     - 3.06
   * - ``u_dfe``
     - 2.63
     - 2.53
   * - ``u_ctx_ram``
     - 1.79
     - 1.73
   * - ``u_dint_ram0`` to ``u_dint_ram2``
     - 1.96
     - 1.78
   * - ``u_trellis``
     - 0.99
     - 0.99
   * - ``u_ibuf_ram``
     - 0.71
     - 0.65
   * - ``u_input``
     - 0.69
     - 0.45
   * - ``g_collar`` (five)
     - 0.21
     - 0.03
   * - ``u_reader``, ``u_ctx``, ``u_sched``, ``u_restart``
     - 0.49
     - 0.23
   * - ``u_dfe.u_training``
     - 0.10
     - 0.03

The bank flops draw 1.99 uW each against 5.04 uW in the ring. A quarter of
the ring's clock power would be 1.26 uW, and the rest is the shared next
value at every bank's inputs, which moves in every update cycle while a
resting bank's master latches are open.

Clock buffers
-------------

.. list-table::
   :header-rows: 1

   * - cell
     - 1.1
     - 1.1 mW
     - 1.2
     - 1.2 mW
   * - ``sg13g2_buf_16``
     - 79
     - 1.04
     - 86
     - 0.85
   * - ``sg13g2_buf_8``
     - 181
     - 1.16
     - 314
     - 1.28
   * - ``sg13g2_buf_4``
     - 439
     - 1.84
     - 320
     - 0.80
   * - ``sg13g2_buf_2``
     - 61
     - 0.22
     - 55
     - 0.03
   * - ``sg13g2_buf_1``
     - 22
     - 0.05
     - 58
     - 0.11

Trials
------

Each trial was laid out from synthesis on the slice's floorplan and judged
by sign-off's power, slack and clocks checks alone (``--only``).

.. list-table::
   :header-rows: 1

   * - trial
     - power
     - setup, hold
     - result
   * - ``power_banks``: banks alone
     - 22.67 mW
     - +0.631, +0.080 ns
     - the banks took 5.80 to 2.34 mW, the selections added about 1 mW
   * - ``power_isolation_tree``: bank inputs ANDed with their enables,
       equalizer registers gated, no ``sg13g2_buf_16``
     - 22.72 mW
     - +0.645, +0.069 ns
     - the banks fell to 1.73 mW, the AND gates added 0.49 mW and 9,000 um2,
       the tree grew to 955 buffers at 3.96 mW. Not kept
   * - ``power_gates_isolation``: every gate with the ANDs
     - 
     - 
     - detailed routing left 25 violations on TopMetal1 at the channel RAMs'
       read data. Not kept
   * - ``power_gates``: every gate, stock tree
     - 20.84 mW
     - +0.656, +0.066 ns
     - kept

Worst paths
-----------

Sign-off of the slice in ``func`` at the slow corner, on the layout of the
commit that adds the routed repair's RAM slew buffers (development run of
the release commit's sources):

.. list-table::
   :header-rows: 1

   * - path
     - slack
   * - ``u_dfe.mu_fb[3]`` to ``g_bank[0].taps[124]`` (feedback step shift,
       tap adder and chain multiplexer)
     - +0.656 ns
   * - the same to ``g_bank[1].taps[124]``
     - +0.669 ns
   * - ``bist_read_q`` to the enable of ``u_dint_ram2.u_bist_gate``
     - +0.672 ns
   * - 1.1, the same sign-off: lane term path after the ECO's placement
     - +0.344 ns

The update path is the worst, as the reader of the plan expected (design
review DR-38), with 0.656 ns left after the chain multiplexer. The enable of
a new BIST gate is the third path. Its net from ``bist_read_q`` to the five
RAM wrappers is strung through ``sg13g2_inv_1`` cells with up to 1.7 ns of
slew, which sign-off's slew limits for cells allow. Hold is +0.066 ns at the
fast corner.

What failed or was not checked
------------------------------

- The first full layout left two write mask pins of ``u_dint_ram1`` on a
  setup-repair buffer 300 um away, 0.98 ns of slew against 0.60 at the slow
  corner, and sign-off's electrical check failed. The routed repair now gives
  such pins a buffer beside them (commit e57e642).
- Glitch power is left out, since the activity comes from a run without
  cell delays.
- The 1.2 figures by unit for logic cells rest on their names. Cells that
  synthesis named only by number are in one row.
