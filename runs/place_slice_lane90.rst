place_slice_lane90
==================

The global route of the placed slice (``make layout-congestion``) exceeded
the adjusted capacity at 24 gcell edges, by one track each, all vertical and
all in the column beside ``u_dint_ram0`` where it meets the logic region:

.. code-block:: text

   violation type: Vertical congestion
       srcs: net:_06649_ net:_13772_ ... net:u_dfe.terms\[128\] net:u_dint_ram1.read_data\[6\]
       comment: capacity:12 usage:14 congestion:2
       bbox = (144.0000, 727.2000) - (151.2000, 734.4000) on Layer -

On the earlier netlist the same overflow stood at 101 edges in the mouth of
the channel over ``u_dint_ram1``.

Cause
-----

The channels over ``u_dint_ram1`` and ``u_dint_ram2`` open only to the west,
and 253 nets leave them and climb the column to the deinterleaver and the
BIST collars. The equalizer's tap file filled the same part of the column
to 61% and sent 263 nets of its own north through it. Over the west 460 um
the via stacks from the rails to the TopMetal1 straps block a third of the
vertical tracks of Metal2 and Metal4, so the gcells there had 6 to 23
tracks. Neither the RAMs' pin edges nor the channels themselves were full.

Fix
---

A soft placement blockage 90 um wide along the halo of the south strip, from
the channel over ``u_dint_ram2`` to the top of the halo of ``u_dint_ram0``
(``SOUTH_LANE_WIDTH``). The width is the 253 nets over the 2.8 tracks a
micron left beside the straps. The floorplan check now holds the lane under
10% of cells.

Results
-------

+-------------------------------+----------+----------+----------------+
| run                           | WNS (ns) | overflow | kept           |
+===============================+==========+==========+================+
| place_slice_setup_repair      | +1.04    | 24       |                |
+-------------------------------+----------+----------+----------------+
| place_slice_thin_vias         | +0.52    | 0        | no             |
+-------------------------------+----------+----------+----------------+
| place_slice_column_density    | +0.39    | 46       | no             |
+-------------------------------+----------+----------+----------------+
| place_slice_lane60            | +1.03    | 2        | no             |
+-------------------------------+----------+----------+----------------+
| place_slice_lane90            | +1.04    | 0        | yes            |
+-------------------------------+----------+----------+----------------+
| place_slice_north_lane        | +1.02    | 14       | no             |
+-------------------------------+----------+----------+----------------+

Single-cut rail vias of minimum width freed the tracks under the straps, but
their Metal2 pads fall below the layer's minimum area, and the tightest area
still asked for 115% of what detailed routing fills with ease. Holding the
column beside the strip to 40% density emptied it altogether, as a hard
blockage would, and pushed the equalizer north. A second lane at the mouth
of the channel under ``u_ibuf_ram`` sent those buses over the RAMs on
TopMetal1, which overflowed there.

With two more placement seeds the lane left 3 edges (at its top, by one
track) and none. The mouth of the channel under ``u_ibuf_ram`` is now the
tightest area of the slice, at 115%, without overflow. Detailed routing has
not been run.
