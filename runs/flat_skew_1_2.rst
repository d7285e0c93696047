flat_skew_1_2
=============

The flat timing check times the core clock from the top's ``core_clk`` port
to every slice flop on the routed netlists and extracted parasitics of both
levels. At the slow corner in ``func`` the release run of 1.1 gave an
insertion delay of 2.999 ns and a skew of 0.320 ns, and that of 1.2 gave
3.596 ns and 0.567 ns, against limits of 5.1 ns and 0.7 ns. Release 1.2
put the tap banks and 252 further flops behind clock gates, so the slice's
tree hangs 71 gates against 40. Nothing was laid out again for this record.

Clock paths
-----------

``checks/clock_paths.tcl`` reads the libraries, netlists, parasitics and
constraints as the flat check does, and follows the clock of every
slice flop back to the slice's first clock buffer. It prints the earliest and
the latest flop stage by stage with their full clock paths, the arrivals in
bins of 50 ps, each slice's spread, and the flops of each kind of gate, and
writes one row per flop to a table. ``make clock-paths`` runs it on the
routed views of the checkout's build (``build/layout/*/views``), with the
slow libraries and parasitics and ``constraints/demod_func.sdc``, and writes
the log and the table to build/checks/clock_paths. The same script was run
on the views of the 1.1 release build (``build/eco/layout/*/views`` of
commit 4755ce4). It matches the flat check's figures in both:

.. code-block:: text

   clock paths: 17148 slice flops from 2.680 to 2.999 ns, spread 0.320 ns
   clock paths: 17164 slice flops from 3.029 to 3.596 ns, spread 0.567 ns

The earliest and latest flops are:

.. list-table::
   :header-rows: 1

   * - release
     - earliest
     - latest
   * - 1.1
     - ``u_slice0/u_dint_ram2.read_data[32]``, 2.680 ns
     - ``u_slice1/u_dint_ram1.read_data[15]``, 2.999 ns
   * - 1.2
     - ``u_slice1/u_dfe.run_busy``, free running, 3.029 ns
     - ``u_slice3/u_dint_ram1.read_data[31]``, 3.596 ns

Their paths by part, in ns. The top tree runs from the clock mux to the
input of the slice's first buffer, the slice trunk from there to the gate's
clock pin, and the last row from the gate's output to the flop, wires
included.

.. list-table::
   :header-rows: 1

   * - part
     - 1.1 earliest
     - 1.1 latest
     - 1.2 earliest
     - 1.2 latest
   * - port and clock mux
     - 0.216
     - 0.216
     - 0.391
     - 0.391
   * - top tree, four inverters
     - 0.557
     - 0.557
     - 0.449
     - 0.520
   * - slice trunk
     - 0.506, 3 buffers
     - 0.961, 6 buffers
     - 2.189, 12 buffers
     - 1.230, 5 buffers
   * - clock gate
     - 0.457
     - 0.461
     - none
     - 0.555
   * - behind the gate
     - 0.943, 4 buffers
     - 0.804, 3 buffers
     - none
     - 0.899, 3 buffers
   * - arrival
     - 2.680
     - 2.999
     - 3.029
     - 3.596

The latest path of 1.2 in the script's path report, with some stages left
out:

.. code-block:: text

   Fanout      Cap     Slew    Delay     Time   Description
        1    0.068    0.127    0.088    0.088 ^ core_clk (in)
        1    0.024    0.165    0.303    0.391 ^ u_core_clock_mux.u_cell/X (sg13g2_mux2_1)
        3    0.149    0.135    0.172    0.801 v clkbuf_3_1__f__00218_/Y (sg13g2_inv_8)
        1    0.067    0.057    0.102    0.903 ^ clkbuf_leaf_3__00218_/Y (sg13g2_inv_16)
        1    0.169    0.151    0.216    1.119 ^ u_slice3/clkbuf_0_core_clk/X (sg13g2_buf_8)
        3    0.096    0.095    0.229    1.886 ^ u_slice3/clkbuf_2_0__f_core_clk/X (sg13g2_buf_8)
        4    0.320    0.144    0.228    2.114 ^ u_slice3/clkbuf_leaf_1_core_clk/X (sg13g2_buf_16)
        1    0.081    0.518    0.583    2.696 ^ u_slice3/u_dint_ram1.u_read_gate.u_cell/GCLK (sg13g2_slgcp_1)
        2    0.082    0.161    0.445    3.141 ^ u_slice3/clkbuf_0__00335_/X (sg13g2_buf_4)
        8    0.211    0.099    0.181    3.543 ^ u_slice3/clkbuf_leaf_3__00335_/X (sg13g2_buf_16)
                      0.142    0.053    3.596 ^ u_slice3/u_dint_ram1.read_data[31]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)

In 1.1 the same gate hung on ``clkbuf_leaf_3_core_clk`` with 0.066 pF, a
slew of 0.047 ns at the gate and a gate delay of 0.462 ns in this report.

Arrivals
--------

Every slice spreads its flops over 0.488 ns in 1.2 against 0.300 ns in 1.1.
The slices' first buffers see the clock at 0.854, 0.840, 0.894 and 0.911 ns
(``u_slice0`` to ``u_slice3``) against 0.773, 0.773, 0.785 and 0.792 ns.
Arrivals of 1.2 in bins of 50 ps, free-running and gated flops apart:

.. code-block:: text

   clock paths: arrivals    free  gated
     3.00-3.05     21      0
     3.05-3.10     77     62
     3.10-3.15    190   1129
     3.15-3.20    196   4743
     3.20-3.25    159   6313
     3.25-3.30     17   3021
     3.30-3.35      0    799
     3.35-3.40      0    136
     3.40-3.45      0     93
     3.45-3.50      0     72
     3.50-3.55      0     80
     3.55-3.60      0     56

In 1.1 every free-running flop lay within 2.708 to 2.871 ns and 256 gated
flops beyond 2.90 ns. By kind of gate, as latency from the slice's first
buffer over all four slices (ns):

.. list-table::
   :header-rows: 1

   * - flops
     - 1.1 gate
     - 1.1 latency, mean
     - 1.2 gate
     - 1.2 latency, mean
   * - free running (1,752 and 660)
     - 
     - 1.935 to 2.098, 1.993
     - 
     - 2.188 to 2.344, 2.283
   * - ring, then tap banks (4,608)
     - 0.209
     - 1.935 to 2.043, 1.982
     - 0.215 to 0.261
     - 2.298 to 2.416, 2.347
   * - ``u_dfe.u_lane_gate``
     - 0.203
     - 1.960 to 2.078, 2.012
     - 0.277
     - 2.343 to 2.456, 2.388
   * - every other gate
     - 0.169 to 0.237
     - 1.932 to 2.073
     - 0.148 to 0.265
     - 2.220 to 2.410
   * - read gates of ``u_dint_ram0``, ``u_ctx_ram``
     - 0.207, 0.195
     - 2.051, 2.048
     - 0.188, 0.278
     - 2.352, 2.407
   * - read gate of ``u_dint_ram2``
     - 0.457
     - 1.906 to 1.998, 1.946
     - 0.489
     - 2.248 to 2.434, 2.307
   * - read gate of ``u_ibuf_ram``
     - 0.430
     - 2.032 to 2.113, 2.064
     - 0.432
     - 2.419 to 2.524, 2.456
   * - read gate of ``u_dint_ram1``
     - 0.461
     - 2.149 to 2.227, 2.181
     - 0.555
     - 2.584 to 2.688, 2.630
   * - BIST gates of the three channel RAMs
     - 
     - 
     - 0.449 to 0.480
     - 2.448 to 2.516

Cause
-----

In 1.1 both ends of the spread belonged to the RAMs in the pin channels
(``u_dint_ram1``, ``u_ibuf_ram``, ``u_dint_ram2``), and in 1.2 the late end
still does. Their gates stand in the RAM's exclusive fence beside the read
data registers, and the tree builder's buffers, which join no fence, stand
outside the channel across the next RAM. In the final DEF of 1.2 the read
gate of ``u_dint_ram1`` is placed at (644.2, 480.1) in the fence at y 472.5
to 540.5 um, and its first buffer at (643.7, 774.9), beyond ``u_dint_ram0``.
The gate drives that wire, its buffer starts from 0.52 ns of slew, and the
leaves cross the RAM again, so a read gate and the cells behind it take 1.2
to 1.7 ns. Behind the read gates of ``u_dint_ram0`` and ``u_ctx_ram``, whose
first buffers stand near the gate, they take 0.7 to 0.85 ns. The tree
builder hangs the channel gates higher to make up the difference, on
estimated wires. In the slice's CTS log of 1.2, ``ram_clock_schedule.tcl``
gives the mean clock of the read data registers of ``u_dint_ram1`` as
2.351 ns and ``slice_cts.tcl`` the flops as 2.199 to 2.415 ns. Routed, that
mean came at 2.630 ns from the slice's first buffer. In 1.1 it was planned
at 2.083 ns and came at 2.181 ns, while the branch of ``u_dint_ram2`` came
early and set the other end.

Release 1.2 widened the spread at both ends. The read gate of
``u_dint_ram1`` lost its own leaf and now shares ``clkbuf_leaf_1_core_clk``
with the read gate of ``u_ibuf_ram`` at the other end of the slice and two
RAM tap buffers, so the gate sees 0.144 ns of slew and takes 0.555 ns. The
new BIST gates of the three channel RAMs are built the same way and land at
2.45 to 2.52 ns. At the early end the free-running flops, 165 per slice
since the ring moved behind the bank gates, now come first, the earliest
behind 12 buffers, two of them ``sg13g2_buf_1``. The tree as built was
already wider than that of 1.1 (``slice_cts.tcl`` in the CTS logs gives a
spread of 0.216 ns against 0.142 ns), with 71 gates balanced against the
free branches instead of 40 and a trunk of ``sg13g2_buf_8`` that takes
0.975 ns to the fourth level where the ``sg13g2_buf_16`` of 1.1 took
0.674 ns.

Between the slices the spread grew from 0.019 to 0.071 ns. The top's tree
reaches ``u_slice3`` through an ``sg13g2_inv_8`` of fanout 3 (0.172 ns) and
``u_slice1`` through an ``sg13g2_inv_16`` of fanout 2 (0.141 ns), and their
leaf inverters take 0.102 and 0.064 ns. The insertion delay grew by
0.597 ns on the latest path. The top's port and clock mux account for
0.175 ns, since in the top's final DEF the mux stands about 310 um from the
port against 14 um in 1.1. The slice trunk adds 0.269 ns, the gate 0.094 ns
and the cells behind it 0.095 ns, while the top's inverters are 0.037 ns
faster.

The clock scripts did what they are written to do. The RAM clock leads came
within their window (0.635 to 0.694 ns in the CTS log), and neither
``top_clock_balance.tcl`` nor ``cts_repair.tcl`` places a cell on these
paths. The fault is in what the scripts leave to the tree builder. The pin
channel fences of ``slice_floorplan.tcl`` keep the gates of the channel RAMs
in the channel, ``fence_repairs.tcl`` lets repair buffers join a fence but
leaves clock nets out, and no step balances the gated branches of those RAMs
once the tree stands, as ``ram_clock_schedule.tcl`` does for the RAM clock
pins.

Fix for the next layout
-----------------------

At the start of ``slice_cts.tcl``, ahead of the RAM clock schedule, the
buffers of the tree below a gate that stands in a pin channel fence should
join that fence's group and be legalized into the channel, as
``fence_repairs.tcl`` does for repair buffers. Each such gate should then be
moved to the point of the tree, free of other gates and within the fanout
limit, that brings the mean clock of its flops nearest the mean of all
flops, trying the nearest points in turn as the RAM clock schedule does. The
RAM clock schedule then times the RAMs against the new arrivals.

The branches of the channel RAMs should then take what those of
``u_dint_ram0`` and ``u_ctx_ram`` take, whose planned and routed means agree
within 0.08 ns, and fall among the other flops at 2.188 to 2.456 ns from the
slice's first buffer. On this layout's figures the slice spread would be
about 0.27 ns and the flat skew about 0.34 ns (the lane gate flops of
``u_slice3`` at 3.364 ns against the free-running flop at 3.029 ns), with an
insertion delay of about 3.36 ns. This is an estimate from the present
layout, not a run.

Power hot spot
--------------

``make power-density`` gives the worst 20 um bin of the slice at
213.4 mW/mm2, as in the record power_1_2. The bin (x 520 to 540, y 1180 to
1200 um) holds two clock drivers. Their power is sign-off's
``power/instances.tsv`` for the cells whose centres lie in the bin of the
final DEF:

.. list-table::
   :header-rows: 1

   * - cell
     - type
     - power
     - load
   * - ``clkbuf_leaf_1_core_clk``
     - ``sg13g2_buf_16``
     - 60.6 uW, 71%
     - read gates of ``u_dint_ram1`` and ``u_ibuf_ram``, tap buffers of
       ``u_ibuf_ram`` and ``u_dint_ram0``, 0.320 pF
   * - ``u_ibuf_ram.u_ram_clock_tap_buffer``
     - ``sg13g2_buf_4``
     - 22.8 uW, 27%
     - the clock buffer beside the pins of ``u_ibuf_ram``

The density report counts the tap buffer under ``u_ibuf_ram`` by its name,
which gives that unit 27% of the bin, so nearly all of the bin's power is
clock. The leaf buffer is the one on the latest clock path. The tree builder
placed it between its two gates, 710 um south and 500 um north of it. The
RAM clock schedule then chose its net for both ``u_ibuf_ram`` and
``u_dint_ram0`` and placed both tap buffers beside it, as it does for every
RAM. Each tap buffer drives the wire to the buffer beside its RAM's clock
pins, 520 to 590 um away. The tap buffer of ``u_dint_ram0`` (15.6 uW)
stands 4 um east, in the next bin. The worst bin of 1.1
(``scripts/power_density.py`` on the 1.1 release build, 173.5 mW/mm2, 13.1
times the average) was made the same way, by a trunk buffer
(``clkbuf_3_0__f_core_clk``, 36.7 uW) and the tap buffer of ``u_ibuf_ram``
(21.0 uW) beside it. With the fix above, the read gate of ``u_dint_ram1``
would leave this leaf.

What was not checked
--------------------

- Nothing was laid out again. The effect of the fix is an estimate, and its
  hold, setup and RAM clock leads were not judged.
- Whether the rows of each pin channel can take the buffers of its gates
  (about a dozen) was not checked against the floorplan's blockages.
- Only the slow corner in ``func`` was analysed.
- The planned figures come from the slice alone at CTS with estimated
  wires, measured from the slice's clock port. The routed ones are measured
  flat from the input of the slice's first buffer, whose slew comes from the
  top.
- The tree of 1.1 is that of release 1.0, which the ECO kept. Its CTS
  figures come from the layout of 1.0 in the 1.1 release build, and its flat
  figures from the ECO's views.
