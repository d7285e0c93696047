speed_grade_1_3
===============

Release 1.3 runs ``core_clk`` at 8.0 ns (125 MHz) in ``func`` and ``mbist``
at both levels, with every other target of release 1.2.1 unchanged. Both
levels were laid out again from synthesis on their floorplans, grids and
pins. This record gives the worst paths of each class before and after, the
clock tree, the hold buffers, the power by class and the runs that failed on
the way.

Figures come from these runs, all at the slow corner in ``func`` unless
stated:

- ``release_1_2_1``: the release run of 1.2.1 at 8.51 ns.
- ``flat_1_2_1_at_8_0``: the flat timing check with the constraints at
  8.0 ns on the routed views of the release build of 1.2.1, that is, the
  layouts of 1.2 timed at the new clock.
- ``slice_base80``: the slice laid out from synthesis at 8.0 ns by the flow
  of 1.2.1 (sources of a16f1e1 with the flow of 9a15f84), sign-off's
  ``slack``, ``electrical`` and ``clocks``.
- ``slice_channel_gates_1`` to ``_3``: the same with the clock and broadcast
  changes below; the third is the layout of commit 63c92eb.
- ``flat_1_3`` and ``record_1_3``: the flat check and the recording sign-off
  runs on the build of 63c92eb.

Before
------

Timed at 8.0 ns, the layouts of 1.2 fail flat by 1 ps. The flat worst path
is not the tap update path that the plan expected but the BIST enable net of
``u_slice1``:

.. code-block:: text

   FLAT FAIL func     slow setup      -0.001 ns (0 ns)
   Startpoint: u_slice1/bist_read_q$_DFF_PN0_
   Endpoint: u_slice1/u_dint_ram2.u_bist_gate.u_cell

The net leaves ``bist_read_q`` for the BIST compares of all five RAM
wrappers in both strips. The setup repair had strung it through
``sg13g2_inv_1`` and ``sg13g2_inv_2`` cells of 1.2 to 1.7 ns of slew each,
because at 8.51 ns it met with 0.67 ns to spare.

Laid out again at 8.0 ns by the flow of 1.2.1, the slice met setup at
+0.383 ns but failed sign-off's ``clocks`` check:

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/core_clk: 1.0508 ns (at most 0.5),
     u_dint_ram1.bist_addr_local[0]$_DFF_PN0_/CLK at 3.013, mean 1.962
   fail slew/func/typ_1p20V_25C: 224.02 ps (at most 150)

This is the fault that run record ``flat_skew_1_2`` traced, now worse. The
BIST and read gates of the RAMs in the pin channels stand in the channel's
exclusive fence, while the tree builder's buffers below them join no group
and were legalized outside the channel, across the next RAM. The gate drove
that wire with 224 ps of slew and its flops came 1.05 ns after the mean.
The BIST enable net stood at +0.451 ns, again through ``sg13g2_inv_1``
cells, one of them at 1.76 ns of slew.

Changes
-------

#. **Channel gates** (``flow/scripts/channel_gates.tcl``, first in
   ``slice_cts.tcl``). The tree buffers below each clock gate in an
   exclusive pin channel fence join that fence and are legalized into the
   channel. Each gate is then moved to the point of the tree, free of other
   gates and within the fanout of 8, that brings the mean clock of its flops
   nearest the mean of all flops, trying the twelve most promising points
   in turn. A tree buffer left without loads goes with its net. The RAM
   clock schedule then times the RAMs against the new arrivals. The tree
   points are found by procedures shared with the RAM clock schedule
   (``clock_points.tcl``).
#. **BIST trees** (``reset_tree.tcl``). The slice's BIST port registers get
   buffer trees placed by their loads, as the reset does, ahead of the
   placement repair. They are not dont-touch, so that the hold repair can
   still reach the BIST inputs.
#. **A fourth routed round** (``routed_repair.tcl``). Legalization throws a
   repair buffer that serves a pin channel RAM and other loads out of the
   channel's fence, about 510 um across the next RAM. The last round now
   checks the RAM inputs on the final wires and buffers any that are still
   over the slew limit beside their pins.

No RTL change was needed for timing. The tap update path met at +0.623 ns in
``slice_base80`` and at +0.754 ns after, against the +0.15 ns that the plan
took from 1.2.1. At 8.0 ns the setup repair drives the step size's fanout
with larger cells (``sg13g2_inv_4`` behind ``u_dfe.mu_fb[0]``), where the
layout of 1.2 had an ``sg13g2_inv_1`` into 130 fF with 0.82 ns of slew.

Worst paths
-----------

Worst setup slack of each class of the slice, in ns. The 8.51 ns column is
the release run of 1.2.1. The others are at 8.0 ns.

.. list-table::
   :header-rows: 1

   * - class
     - 1.2.1 at 8.51
     - flow of 1.2.1 at 8.0
     - 1.3
     - worst path of 1.3
   * - lane terms
     - +0.683
     - +0.383
     - +0.383
     - ``u_dfe.u_tap_file.pointer[1]`` to ``u_dfe.terms[70]``
   * - collar gate enable
     - +1.153
     - +0.962
     - +0.346
     - ``g_collar[4].u_collar.pattern_registered`` to its gate
   * - input ports
     - +0.914
     - +0.399
     - +0.634
     - ``smp_data[18]`` to ``sample_data[18]``
   * - output ports
     - +0.770
     - +0.614
     - +0.649
     - ``g_collar[2].u_collar.fail`` to ``bist_fail[2]``
   * - tap update
     - +0.656
     - +0.623
     - +0.754
     - ``u_dfe.phase[0]`` to ``u_dfe.u_tap_file.g_bank[2].taps[86]``
   * - RAM read data
     - +1.618
     - +0.875
     - +1.027
     - ``u_dint_ram1.u_ram/A_DOUT[45]`` to its read data register
   * - BIST gate enable
     - +0.672
     - +0.451
     - +1.458
     - ``bist_write_q`` to the BIST gate of ``u_dint_ram2``
   * - reset recovery
     - +2.266
     - +1.802
     - +1.668
     - ``core_rst_n`` to ``u_dint_ram1.read_data[63]``

The slice's worst path is now the enable of a BIST collar's clock gate. The
gate is clocked 0.49 ns before the pattern register that starts the path,
since it hangs higher in the tree, and the repair drove the register's 64
compares through ``sg13g2_inv_1`` cells of up to 0.83 ns of slew. It has
0.35 ns to spare, so it was left.

At the top the byte link sets the margin, ``rs_ready`` into the merge's
output registers, at +0.393 ns against +0.991 ns at 8.51 ns (0.51 ns less,
as the budget predicts). Flat, the worst path is the lane terms path of
``u_slice1``:

.. code-block:: text

   FLAT PASS func     slow setup      0.299 ns (0 ns)
   Startpoint: u_slice1/u_dfe.phase[3]$_DFFE_PN0P_
   Endpoint: u_slice1/u_dfe.terms[70]$_DFF_PN0_

.. list-table::
   :header-rows: 1

   * - level
     - 1.2.1 at 8.51
     - 1.2.1 layouts at 8.0
     - 1.3
   * - slice setup, slow
     - +0.656
     - 
     - +0.346
   * - top setup, slow
     - +0.991
     - 
     - +0.393
   * - flat setup, slow
     - +0.509
     - -0.001
     - +0.299
   * - slice hold, both corners
     - +0.066
     - 
     - +0.063
   * - top hold, both corners
     - +0.117
     - 
     - +0.052
   * - flat hold, fast
     - +0.060
     - +0.060
     - +0.059

The plan aimed at about +0.1 ns flat. The flat margin lies 0.047 ns under the
slice's own.

Clock tree
----------

From the top's ``core_clk`` to every slice flop at the slow corner (flat
check and ``make clock-paths``):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2.1
     - 1.3
   * - skew
     - 0.567 ns
     - 0.529 ns
   * - insertion delay
     - 3.596 ns
     - 3.102 ns
   * - earliest flop
     - ``u_slice1/u_dfe.run_busy``, free running, 3.029 ns
     - ``u_slice2/g_collar[1].u_collar.read_registered``, 2.574 ns
   * - latest flop
     - ``u_slice3/u_dint_ram1.read_data[31]``, 3.596 ns
     - ``u_slice1/u_trellis.g_decoder[8].metrics[9]``, 3.102 ns
   * - slice's own skew (sign-off ``clocks``)
     - 
     - 0.371 ns (1.137 ns with the flow of 1.2.1)

The channel gates left the late end. Their flops now arrive at 2.043 to
2.162 ns from the slice pin, among the rest. The latest path of 1.3:

.. code-block:: text

   u_slice1/clkbuf_0_core_clk input                       0.863
   u_slice1/clkbuf_3_2__f_core_clk         sg13g2_buf_8    1.998  0.313
   u_slice1/clkbuf_leaf_8_core_clk         sg13g2_buf_16   2.297  0.294
   u_slice1/clkbuf_leaf_14_core_clk        sg13g2_buf_16   2.516  0.199
   u_slice1/u_trellis.g_decoder[8].u_metric_gate.u_cell    2.712  0.193
   u_slice1/clkbuf_leaf_0__00384_          sg13g2_buf_4    3.101  0.211

The skew did not fall to the 0.34 ns that the plan estimated, because the
tree builder's own balance of the 71 gates against the free branches now
sets both ends: every slice spreads its flops over 0.430 ns, from the BIST
collars' gated flops to the trellis decoders' metric gates. The insertion
delay fell by 0.49 ns. The flat worst path lost only 0.047 ns to the skew,
so the early end was not balanced further.

Hold buffers
------------

Hold is met in every mode at both corners at both levels (sign-off
``slack``) and flat. The flow's logs count the hold buffers inserted:

.. list-table::
   :header-rows: 1

   * - level
     - 1.2.1, behind the tree
     - 1.2.1, routed rounds
     - 1.3, behind the tree
     - 1.3, routed rounds
   * - slice
     - 97
     - 68
     - 169
     - 90
   * - top (sum of the rounds' reports)
     - 236
     - 1,323
     - 182
     - 1,049

The slice's worst hold paths are the RAM inputs, ``A_BIST_DIN[32]`` of
``u_dint_ram2`` at +0.063 ns at the fast corner and ``A_BIST_ADDR[7]`` of
``u_ibuf_ram`` at +0.187 ns at the slow one. The top's is a scan input into
the merge FIFO at +0.052 ns in the test modes at the fast corner.

Power
-----

Sign-off's workload power at the typical corner. The workload is the 1.2.1
run compressed in time (design review SG-1), so every dynamic term grows by
8.51/8.0 = 1.064.

.. list-table::
   :header-rows: 1

   * - class
     - 1.2 mW
     - 1.3 mW
     - ratio
   * - flops
     - 7.35
     - 7.84
     - 1.067
   * - clock gates
     - 0.16
     - 0.17
     - 
   * - clock buffers
     - 3.06
     - 3.34
     - 1.092
   * - other logic
     - 6.44
     - 6.96
     - 1.081
   * - RAMs
     - 3.83
     - 4.08
     - 1.065
   * - total
     - 20.84
     - 22.38
     - 1.074

The sums are ``scripts/power_table.py`` on sign-off's
``power/instances.tsv`` of the release run of 1.2.1 and of ``record_1_3``.
The slice comes to 22.38 mW against its goal of 23.4 mW. It lies 0.21 mW
above 1.2's 20.84 mW times 1.064, 0.08 mW of it in the clock buffers and
0.11 mW in other logic, which holds the hold buffers (259 against 165).

Runs that failed
----------------

- ``slice_base80``: ``clocks`` failed (above).
- ``slice_channel_gates_1``: the gates were balanced before their buffers
  were legalized into the channel. ``clocks`` passed at 0.508 ns of slice
  skew, but ``electrical`` failed on ``A_BM[56]`` and ``A_BM[57]`` of
  ``u_dint_ram1`` (0.80 ns against 0.595 ns at slow), driven by a repair
  buffer that legalization had moved 521 um out of the channel in the last
  routed round. The fourth routed round answers this.
- ``slice_channel_gates_2``: with the BIST trees, but the same order. The
  legalized buffers brought the read data flops about 0.3 ns early
  (1.69 ns against a mean of 2.0 ns in the CTS log), and setup fell to
  +0.232 ns. The buffers are now legalized before any gate is moved.

Not checked
-----------

- The collar gate enable path is left with its chain of small inverters.
- Scan capture is not simulated, as in every release.
- The top's power was first recorded without its slices, since the slice's
  run of ``record_1_3`` was partial. It was recorded again once the slice
  had a complete run.
