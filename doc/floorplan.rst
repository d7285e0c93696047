Floorplan
=========

The block is laid out in two levels. Each slice (``demod_slice``) is a hard
macro with five RAMs in two strips along its east edge, a column of logic and
wiring along its west edge, and its ports on the north edge above that column.
The top (``demod``) places four copies of the slice in a row and runs a band
of its own logic along the north edge. Both levels are built by the flow's
floorplan, power grid and placement steps with the scripts in flow/, and the
floorplan check (scripts/check_floorplan.tcl) holds every placed level to the
rules at the end of this document.

.. figure:: images/demod_slice.png
   :width: 40%

   The placed slice (run place_final_slice): RAM strips to the east, the read
   data registers in the rows beside each RAM's pins, the pin channels
   fenced, the routing lane clear beside the south strip, and the TopMetal1
   straps, denser over the west half where the equalizer stands.

.. figure:: images/demod.png

   The placed top (run place_final_top): four slices in a row under the band,
   with the TopMetal2 supply combs over the band and along the south edge.

Slice
-----

Outline
~~~~~~~

Every RAM is ``RM_IHPSG13_1P_512x64_c2_bm_bist``, 784.48 um wide and
191.34 um tall, with all its signal pins on one long edge. The RAMs stand
flush with the east edge of the core in two strips. The area left for cells
is the core less the RAMs, their keep-outs and the pin channels.

+------------------------------+------------+-----------------------------------+
| item                         | size (um)  | derivation                        |
+==============================+============+===================================+
| RAM keep-out                 | 6          | room for the pin access on Metal2 |
+------------------------------+------------+-----------------------------------+
| pin channel                  | 80         | one a RAM that faces another RAM  |
+------------------------------+------------+-----------------------------------+
| north strip                  | 468.68     | 2 x 191.34 + 80 + 6               |
+------------------------------+------------+-----------------------------------+
| south strip                  | 740.02     | 3 x 191.34 + 2 x 80 + 6           |
+------------------------------+------------+-----------------------------------+
| strip width                  | 790.48     | 784.48 + 6                        |
+------------------------------+------------+-----------------------------------+
| die                          | 1016.64 x  | 2,118 sites by 506 rows           |
|                              | 1912.68    |                                   |
+------------------------------+------------+-----------------------------------+
| core                         | 1007.04 x  | one row and ten sites inside the  |
|                              | 1905.12    | die                               |
+------------------------------+------------+-----------------------------------+
| west column                  | 216.56     | core width less the strips        |
+------------------------------+------------+-----------------------------------+
| logic region between strips  | 708.42     | core height less both strips,     |
|                              |            | halos excluded                    |
+------------------------------+------------+-----------------------------------+
| area left for cells          | 964,303    | um2, as the floorplan check       |
|                              |            | measures it                       |
+------------------------------+------------+-----------------------------------+

The first netlist with scan flops and the placement's repair buffers came to
511,000 um2 of cells, which is 53% of that area. The top must stay close to
2:1, and it is four slice widths plus three channels wide and one slice height
plus the band tall. With a band of about 140 um this ties the slice height to
twice its width less 120 um, and the area above then gives a slice width of
1016.4 um, rounded up to 1016.64 um. The outline is therefore larger than the
planning figure of 990 x 1870 um, because the first netlist had 29,005 cells
against the planned 17,000. On the frozen RTL the routed slice holds
512,082 um2 of cells, the clock tree and repair buffers included, which is
53.1% of that area (sign-off run of the slice, commit 30fb29f), so the
outline stands as derived. The top's band holds its logic at 57.1% at
placement.

Release 1.2 keeps the outline. Its tap banks add a read and an update
selection of 288 bits each, so the placed slice holds 55.4% of the area left
for cells (floorplan check, run record_1_2), within the bound of 56%, and the
routed slice 554,435 um2 of cells. An AND of every bank input with its
enable would have added about 9,000 um2 more and was not kept (run
power_1_2).

Strips and channels
~~~~~~~~~~~~~~~~~~~

+-------------+-------------+--------------------------------------------+
| RAM         | orientation | pins face                                  |
+=============+=============+============================================+
| u_ibuf_ram  | R0          | the channel under it, at the north edge    |
+-------------+-------------+--------------------------------------------+
| u_ctx_ram   | R0          | the logic region                           |
+-------------+-------------+--------------------------------------------+
| u_dint_ram0 | MX          | the logic region                           |
+-------------+-------------+--------------------------------------------+
| u_dint_ram1 | MX          | the channel over it                        |
+-------------+-------------+--------------------------------------------+
| u_dint_ram2 | MX          | the channel over it, at the south edge     |
+-------------+-------------+--------------------------------------------+

Each RAM's own cells form a group: the wrapper's registers, those of the
BIST inputs included, and every gate in front of them that serves nothing
else, such as the access logic and the tie cells. A group whose RAM faces a
channel is fenced in that channel by an exclusive region, so that no other
logic crowds the channel mouth. A group whose RAM faces the logic gets an
inclusive strip 30 um deep beside the pins.

The read data path is fixed before placement. For every data-out pin, the
cells from the pin to its register flop (at most three, and the flop alone
now that the read data clock is gated) are placed in the rows next to the
pin, the gates in the nearest row and the flops of alternate pins in the two
rows beyond, since a flop is 16.8 um wide against a pin pitch of 11.24 um. The nets between them
are marked dont-touch, because a repair buffer joins no fence and would be
legalized outside the channel, as the first placement showed (see Placement
results).

Column and ports
~~~~~~~~~~~~~~~~

All 111 signal ports stand on the north edge above the west column, on
Metal4 at a pitch of 1.44 um from 14.8 um. They run west to east in the order
of the band above them: samples, configuration, test controls and scan
inputs, the reset and the clock, scan outputs, BIST and status, and the byte
outputs. The clock keeps two empty tracks of pitch on either side.

The column holds logic as well as wiring. Holding it to 40% density, to keep
it for wiring alone, emptied it, pushed the equalizer north and cut the
placed setup slack from +1.04 to +0.39 ns (run place_slice_column_density,
at 8.51 ns). The column
is therefore left at the core's density, but for the routing lane below. The
placer puts the equalizer's tap file and lanes in the west 450 um of the
slice, from the column into the logic region.

Routing lane
~~~~~~~~~~~~

The channels over ``u_dint_ram1`` and ``u_dint_ram2`` open only to the west,
so their buses leave westward and climb the column beside the south strip to
the logic region, where the deinterleaver and the BIST collars take the read
data. The placed slice has 253 such nets. Metal2 and Metal4 give 4.2
vertical tracks a micron, and over the west 460 um the via stacks from the
rails to the TopMetal1 straps (5 um every 15 um) block a third of them, which
leaves about 2.8. The buses therefore need about 90 um of the column.

A soft placement blockage 90 um wide (``SOUTH_LANE_WIDTH``) runs along the
halo of the south strip, from the channel over ``u_dint_ram2`` to the top of
the halo of ``u_dint_ram0``. Global placement leaves it empty and
legalization may still use it. Without the lane the equalizer's tap file
filled that part of the column to 61%, and the global route exceeded the
adjusted capacity where the buses turn into the logic region.

Power grid
~~~~~~~~~~

+-----------------+----------------------------------------------------------+
| layer           | shapes                                                   |
+=================+==========================================================+
| Metal1          | rails of 0.44 um under every row                         |
+-----------------+----------------------------------------------------------+
| Metal5          | straps of 2 um at 19.32 um over each RAM, crossing its   |
|                 | Metal4 supply pins (VDD! and VSS! over the periphery,    |
|                 | VDDARRAY! over the array)                                |
+-----------------+----------------------------------------------------------+
| TopMetal1       | straps of 5 um, a pair every 30 um, the full height of   |
|                 | the slice; over the west 460 um a further pair between   |
|                 | every two; these straps are the slice's supply pins      |
+-----------------+----------------------------------------------------------+

The rails join the TopMetal1 straps directly, and the Metal5 straps join
them over the RAMs. VDD! and VDDARRAY! both connect to VDD.

The straps carry all north-south current, since the top feeds them only at
both ends. At the placement stage the slice draws 72 mW at the typical
corner with 20% toggle activity (RAMs 41 mW, registers 21 mW, other logic
9 mW, clock nets 2 mW before the tree). For a design figure of 100 mW, the
25 VDD straps have 125 um of TopMetal1 in parallel, and the logic's 42 mA,
centred about 1,100 um from the south end, drops about 3 mV in them. With the
RAMs' current near the ends and the rails, the slice's share of 9.6 mV (0.8%
of 1.2 V) keeps a margin of about half. This is an estimate, and the IR runs
decide.

Scan
~~~~

Every flop is replaced by its scan twin after the floorplan (an odb script,
since each twin has two more pins). Until the chains are stitched each SCD
pin takes its own flop's Q. After global placement the flops are taken in a
serpentine through bands 40 um tall and cut into four chains of equal length
(1,045 flops each in the present netlist), from ``scan_in[i]`` to
``scan_out[i]``. Every flop of the slice is on the one tree of ``core_clk``,
so no chain needs a lock-up latch.

Top
---

Outline and band
~~~~~~~~~~~~~~~~

The slices stand in a row along the south edge of the core, 20.16 um apart
(42 sites), in R0. The die is 4147.20 x 2062.62 um. The core starts 10.08 um
from the west and east edges and 11.34 um (three rows) from the south edge, so
that the slices' rows line up with the top's. One hard placement blockage
covers the slices, the channels and a 5 um halo above them, so cells stand
only in the band.

The band is 127.3 um tall above that halo and 4,127 um long, 525,372 um2.
The die's aspect ratio is 2.01. The band was sized for the top's cells at
58% when the outline was fixed. Release 1.4 deepens the merge FIFOs to 43
bytes with latch arrays (specification, FIFO depth), and the top's placed
cells take 65.6% of the band in release 1.5 (floorplan check in run
``release_1_5``; 65.9% in 1.4 and 57.2% in 1.3). The target is missed, and
the miss stands open in ``signoff/pending``, so the release is not signed
off. A flip-flop store of the same depth would have needed more area than
the band has.

Ports
~~~~~

+-------+--------------------------------------------------------------------+
| edge  | ports                                                              |
+=======+====================================================================+
| west  | ``smp_*``, within the band, channel 0 to the north, Metal3         |
+-------+--------------------------------------------------------------------+
| east  | ``rs_*``, within the band, Metal3                                  |
+-------+--------------------------------------------------------------------+
| north | ``core_clk`` at the middle of the edge; the AHB port, ``hclk``,    |
|       | ``hresetn``, the resets, test controls and the top's own chains    |
|       | around it; the chain ports of slice k above that slice, beside its |
|       | own ports; all on Metal4                                           |
+-------+--------------------------------------------------------------------+
| north | ``VDD`` and ``VSS``, three TopMetal2 taps each                     |
+-------+--------------------------------------------------------------------+
| south | ``VDD`` and ``VSS``, three TopMetal2 taps each                     |
+-------+--------------------------------------------------------------------+

Supply combs
~~~~~~~~~~~~

Both supplies enter at three taps on the north edge and three on the south.
Two plain buses along one edge would cross, because each needs taps on that
edge, so each edge carries two interleaved combs on TopMetal2 instead. A tap
of 40 x 10 um feeds a spine 40 um wide that runs into the die. The six spines
of an edge stand at 0, 821.44, 1642.88, 2464.32, 3285.76 and 4107.20 um,
VDD and VSS alternately from the west. Each spine feeds horizontal fingers
5 um wide, a VDD and a VSS finger every 18 um, that reach to the neighbouring
spines of the other supply. Every finger crosses all TopMetal1 straps below
it and joins those of its own net.

+--------------+----------------------------------------------+------+
| comb         | extent                                       | rows |
+==============+==============================================+======+
| north        | from 100 um below the slices' north edge to  | 13   |
|              | 2 um inside the die, over the band           |      |
+--------------+----------------------------------------------+------+
| south        | from 2 um inside the die to 150 um above the | 9    |
|              | slices' south edge                           |      |
+--------------+----------------------------------------------+------+

The combs join both ends of every slice strap, which is where the slice's IR
run is fed. Fingers of 5 um at 18 um a pair keep TopMetal2 below its 70%
density limit beside a spine. Fed from a spine at one end, the fingers of one
supply between two spines carry about 35 mA over 821 um at four slices of
100 mW, which drops about 3 mV at the north comb and 5 mV at the south one,
within the top's share of 9.6 mV. TopMetal2 straps across the slices may be
added where the first IR maps show that they help.

The band's own cells have Metal1 rails and TopMetal1 straps of 5 um every
60 um a pair, which the north fingers cross.

Scan
~~~~

The chains of the top's own flops are ``scan_in[19:16]`` to
``scan_out[19:16]``, the ones the RTL ties low. Each clock tree gets chains of
its own, shared out by its number of flops, so that no chain needs a lock-up
latch: three chains of about 584 flops behind the ``core_clk`` mux and one of
609 behind the ``hclk`` mux. The merge FIFOs' store latches are on no
chain. ``scan_in[15:0]`` pass through the slices.

Reset
-----

Budget
~~~~~~

``core_rst_n`` is released synchronously by a flop of the chip's reset
controller, and every flop of the core domain, in the band and in the slices,
must see the release within one period, since release is timed by recovery.
The path runs from the top's port through its input buffer, the OR gate and
test-mode multiplexer of ``top_reset_ctrl`` and the top's tree to the four
slice pins, and on through each slice's tree to its flops. The period of
8.0 ns is shared out as follows, counted from the mean clock arrival.

+-----------------------------+--------+-------------------------------------+
| share                       | ns     | derivation                          |
+=============================+========+=====================================+
| chip's reset controller     | 1.0    | clock to output of its flop and the |
|                             |        | wire to the north edge; the top's   |
|                             |        | input delay                         |
+-----------------------------+--------+-------------------------------------+
| top, port to slice pins     | 2.5    | gate, multiplexer and four buffer   |
|                             |        | stages over 2.1 mm, from the port   |
|                             |        | near the middle of the north edge   |
|                             |        | to the pin of ``u_slice0``          |
+-----------------------------+--------+-------------------------------------+
| arrival at the slice pins   | 3.5    | the sum, the slice's input delay    |
+-----------------------------+--------+-------------------------------------+
| slice tree                  | 3.88   | 8.0 less 3.5, the setup uncertainty |
|                             | to 4.0 | of 0.255 and a recovery time of     |
|                             |        | 0.25 to 0.37 (4.38 to 4.5 at 8.51)  |
+-----------------------------+--------+-------------------------------------+

The slice is closed against an arrival of 3.5 ns, so the top must bring the
release to every slice pin by then, and its placement report reads that
arrival directly. Only the slice's share follows the period, and the
slice's tree of 2.21 ns (Trees) stays well inside it.

Trees
~~~~~

Placement buffers the reset nets for slew and fanout alone, which left the
slice's reset 17 buffers deep and 3.85 ns from its port to the far RAM
channels. Every net that reaches 64 or more asynchronous set and reset pins
is therefore rebuilt before the repair of the placed design
(flow/scripts/reset_tree.tcl). Its loads are cut by place into clusters of
at most eight, the library's fanout limit, and each cluster gets a buffer at
its centre, sized by its estimated load, level by level until at most eight
nodes within 800 um are left. A root buffer beside the driver serves them. A
leaf cluster inside one fence keeps its buffer in that fence. The trees are
marked dont-touch, because the repair would otherwise shrink their buffers
and split their nets again.

+-------------+---------------------------+-------+--------+-----------------+
| level       | net                       | loads | stages | port to farthest|
|             |                           |       |        | load (ns)       |
+=============+===========================+=======+========+=================+
| demod_slice | ``core_rst_n``            | 4,255 | 7      | 2.21            |
+-------------+---------------------------+-------+--------+-----------------+
| demod       | core reset behind         | 2,672 | 5      | 2.29 to the     |
|             | ``top_reset_ctrl``, slice |       |        | slice pins      |
|             | pins included             |       |        |                 |
+-------------+---------------------------+-------+--------+-----------------+
| demod       | register file reset on    | 563   | 5      |                 |
|             | ``hclk``                  |       |        |                 |
+-------------+---------------------------+-------+--------+-----------------+

Clock tree
----------

Slice
~~~~~

The tree of ``core_clk`` is built behind the placement with leaves of at
most eight pins, the library's fanout limit, and clock gates on the
equalizer datapath, the trellis decoder, the deinterleaver and the read data
of each RAM. Release 1.2 adds a gate for each of the four tap banks and 30
for registers that hold most of the time (specification, Clock gating), 71
in all, and the tree builder keeps its own choice of buffer sizes. In 1.2 it
uses 833 buffers, 86 of them ``sg13g2_buf_16``, which draw 3.06 mW at the
workload against 4.31 mW in 1.1. A tree without ``sg13g2_buf_16`` needed 955
buffers and drew more (run power_1_2). The RAM clock pins are taken off the net while the tree is built
(flow/scripts/ram_clock_detach.tcl), since the tree builder would otherwise
clock them with the flops.

A clock gate of a channel RAM stands in that RAM's exclusive fence. In
release 1.2 the tree builder's buffers below it joined no group and were
legalized outside the channel, across the next RAM, so the gate drove that
wire and the read data registers of ``u_dint_ram1`` came latest of all the
slice's flops, which set the flat skew of 0.567 ns (run record
flat_skew_1_2). In release 1.3 the buffers below every gate in a pin channel
fence join that fence, and the gate is hung from the point of the tree that
brings the mean clock of its flops nearest the mean of all flops. The flat
skew is then expected at about 0.34 ns, an estimate from the layout of 1.2.

Each RAM is then hung back on the tree by a branch of its own
(flow/scripts/ram_clock_schedule.tcl): a tap buffer beside a point of the
tree that no clock gate follows and that drives fewer than eight pins, and a
buffer beside the RAM's clock pins. The point is chosen by timing the twelve
that come nearest, so that the RAM sees the clock ``RAM_CLOCK_LEAD`` (0.65 ns)
ahead of the mean arrival at its read data registers. Small buffers in front
of the RAM's own take up any rest. The read data registers stand behind their
own clock gate high in the tree, so no point upstream of that gate serves.
The branches are dont-touch from then on.

The constraints are then read again with the tree marked as built, since the
port budgets count from the mean clock arrival, and setup and hold are
repaired at both corners with a hold margin of 0.1 ns, as hold into the RAMs
needs (flow/scripts/cts_repair.tcl). The scan inputs get their port buffers
at this point, since the chains were stitched after the ports were buffered.
Every repair buffer or inverter whose loads all lie in one fence joins that
fence before legalization (flow/scripts/fence_repairs.tcl). A net that
reaches RAMs in more than one fence gets a buffer of its own in each
exclusive fence (flow/scripts/ram_input_buffers.tcl).

Top
~~~

The top's trunk is built by the tree builder, which balances the band's
flops against the slices' insertion delay that their timing views give, so
the slice clock pins see the clock about 2.1 ns before the band's flops.
The fabric tree (``hclk``) is much shorter, and in scan capture and shift
both trees hang on ``scan_clk`` behind their clock muxes, so a delay line of
buffers is put behind the fabric clock mux until the mean arrivals behind
the two muxes meet (flow/scripts/top_clock_balance.tcl). Every scan input
of the top gets a buffer at its pin, since the chains of the slices start at
slice pins.

Results
~~~~~~~

Figures at the slow corner, on wires estimated from the placement, unless
said otherwise. Insertion delay and skew into the slices come from flat
timing of both routed levels with their extracted parasitics.

+------------------------------------------------+------------------------+
| figure                                         | value                  |
+================================================+========================+
| slice tree buffers, levels                     | 729, 11                |
+------------------------------------------------+------------------------+
| slice flops, clock arrival                     | 1.95 to 2.11 ns        |
+------------------------------------------------+------------------------+
| RAM clock lead on read data                    | 0.59 to 0.69 ns        |
+------------------------------------------------+------------------------+
| slice hold buffers behind the tree             | 132                    |
+------------------------------------------------+------------------------+
| top delay line on the fabric tree              | 18 buffers             |
+------------------------------------------------+------------------------+
| insertion delay, top input to slice flops      | 3.26 ns, 1.24 ns fast  |
+------------------------------------------------+------------------------+
| skew over the slice flops                      | 0.51 ns, 0.15 ns fast  |
+------------------------------------------------+------------------------+

Routing
-------

Both levels route signals on Metal2 to TopMetal1. The global route plans
Metal2 at 35% of its tracks, Metal3 at half and the upper layers at 85%
(flow/scripts/route_layers.tcl), which keeps detailed routing out of the
crowded lower layers. At these capacities the slice's global route
overflows locally (about 1,480 tracks, the mouths of the RAM pin edges the
tightest), and the detailed route still ends clean in about 70 s. Its
repair is therefore left out, and the repair follows the detailed route.

Two rounds after the detailed route extract the wires, scale their
capacitance by 1.12 for the slow corner and 0.88 for the fast one, as
sign-off does with the kit's nominal rules, repair slew with a fifth of each
limit in hand, setup and hold (margins of 0.05 ns), and route the touched
nets again (flow/scripts/routed_repair.tcl). The nets into the RAMs of the
pin channels leave the channel's mouth and climb the column, and their
routes come out two to three times longer than planned, so one round is not
always enough.

The slice's abstract carries no antenna areas for the top's first placement,
so before the top's global route every slice input gets an antenna diode
beside its pin and every band gate that a slice output drives gets one
beside it (flow/scripts/slice_pin_antennas.tcl). The top's final variant is
laid out anew from the floorplan with the routed slice's views, whose
abstract has the antenna areas of its pins. Both levels are filled with
filler cells alone, since the decap cells break rule M1.b, and the top's GDS
takes the routed slices.

Hand-off views
~~~~~~~~~~~~~~

``make slice-views`` writes the slice's LEF abstract, a timing view and a
parasitics file for each of the slow, typical and fast corners, each corner
in a session of its own from constraints without the driving cell of the
inputs, with the final netlist and constraints, into
build/layout/demod_slice/views. ``make top-views`` writes the top's netlist,
constraints and parasitics at both corners into build/layout/demod/views.
``make feed-points`` lists the joints of the top's combs with the slice
straps that feed the slice's IR run.

Routed results
~~~~~~~~~~~~~~

Extracted, the slow corner with 12% more capacitance than the rules and the
fast corner with 12% less (sign-off at 8.51 ns, run release_29990f2).

+-------------+-----------+-----------+-----------+-----------+--------+----------+
| level       | setup     | hold      | setup     | hold      | router | antenna  |
|             | slow (ns) | slow (ns) | fast (ns) | fast (ns) | faults | faults   |
+=============+===========+===========+===========+===========+========+==========+
| demod_slice | +0.81     | +0.26     | +1.78     | +0.07     | 0      | 0        |
+-------------+-----------+-----------+-----------+-----------+--------+----------+
| demod       | +1.00     | +0.36     | +2.05     | +0.10     | 0      | 0        |
+-------------+-----------+-----------+-----------+-----------+--------+----------+

The top's figures time the slices by their views.

IR drop
~~~~~~~

The limit is 2% of 1.2 V (24 mV) at 1.25 times the power of the power-virus
workload, for both levels together (specification, IR drop split). Static
drop is linear in the load, so each figure at 1.25 times is that of the
sign-off run times 1.25. The slice's run is fed only at the 38 joints of
each net that the top's combs make with its straps in all four copies, and
the top's run only at its six taps of each net.

The top's run knows a slice only from its abstract and its power. It draws
each slice's current, the total of the slice's own run, through one load pin
at the middle of the slice, fed over the slice's TopMetal1 strap pins from
both ends. The slice's run holds its joints ideal. The two figures add to a
bound of the drop at any slice cell, because with the joints at unequal
voltages a cell's voltage moves by a weighted mean of the joints' drops,
never more than the worst joint's, and the top's worst joint drop is rebuilt
from its current files (see Hot spots below).

+--------------------------------+-------------+-------------+
| figure (run release_29990f2,   | VDD         | VSS         |
| commit 29990f2)                |             |             |
+================================+=============+=============+
| slice, at the run's 25.46 mW   | 1.27 mV     | 1.27 mV     |
+--------------------------------+-------------+-------------+
| slice, 1.25 times              | 1.59 mV     | 1.59 mV     |
+--------------------------------+-------------+-------------+
| top, worst joint, 1.25 times   | 2.19 mV     | 1.67 mV     |
+--------------------------------+-------------+-------------+
| both levels, 1.25 times        | 3.77 mV     | 3.26 mV     |
|                                | (0.31%)     | (0.27%)     |
+--------------------------------+-------------+-------------+
| margin to 24 mV                | 20.23 mV    | 20.74 mV    |
+--------------------------------+-------------+-------------+

The slice's worst VDD drop lies in the west column halfway between the two
feed rows, where the equalizer's lanes and tap file stand, on a flop of the
tap file. The extra TopMetal1 pairs over the west 460 um
take 38% off it. Laid out with a uniform grid, the slice dropped 2.58 mV on
VDD at 1.25 times against 1.59 mV with the pairs, and the pairs cost 14% of
its Metal2 tracks and three times the global route overflow, but no router
fault and no timing (runs grid_uniform_ea09714 and record_ea09714, record
grid_straps), so they stay.

.. figure:: images/ir_grid_uniform_VDD.png
   :width: 30%

   Before: the slice with a uniform strap grid, VDD drop at 1.25 times the
   workload's power, 0 to 5 mV, RAMs outlined and joints marked (run
   grid_uniform_ea09714, commit ea09714).

.. figure:: images/hot_ir_demod_slice_VDD.png
   :width: 30%

   After: the slice with the extra pairs over the equalizer, VDD drop at
   1.25 times, 0 to 2 mV (make ir-maps on the build of run
   release_29990f2).

Hot spots
---------

Hot spots are judged on the sign-off runs of both levels at 1.25 times the
workload's power, the load at which the specification sets its IR limit
(specification, IR drop split). Static drops and grid currents are linear in
the load, so every figure below is that of the run scaled by 1.25.
``make hot-spots`` writes the power and cell density, the current density and
the combined drop into build/h_power (``POWER_OUT``), and ``make ir-maps``
draws the maps into doc/images. Both read the sign-off runs in build/signoff
and the final DEFs in build/layout, and ``SIGNOFF_DIR`` and ``LAYOUT_DIR``
point them at another build. The DEF must be the one that the IR run read,
because a grid segment that matches no wire fails the current check.

+-------------------+--------------------------------------+-------------------------------------+
| figure            | hot spot                             | derived from                        |
+===================+======================================+=====================================+
| IR drop of one    | a cell whose drop exceeds 12 mV      | the level's share of 0.8% at the    |
| level             | (1.0%)                               | computed power, times 1.25          |
+-------------------+--------------------------------------+-------------------------------------+
| IR drop of both   | a slice cell whose drop, with the    | the limit of 2% (24 mV)             |
| levels            | top's added, exceeds 24 mV           |                                     |
+-------------------+--------------------------------------+-------------------------------------+
| current density   | a grid segment over the technology   | ``DCCURRENTDENSITY AVERAGE`` of     |
|                   | LEF's DC limit                       | each layer, in mA a um of width or  |
|                   |                                      | mA a cut                            |
+-------------------+--------------------------------------+-------------------------------------+
| power density     | a bin of 20 um at more than ten      | a pointer to the IR and current     |
|                   | times the level's average            | figures, which judge it             |
+-------------------+--------------------------------------+-------------------------------------+
| cell density      | a bin of 20 um over 65% of cell area | the slice's placement density       |
|                   |                                      | (``PLACE_DENSITY``)                 |
+-------------------+--------------------------------------+-------------------------------------+

Power and cell density
~~~~~~~~~~~~~~~~~~~~~~

``make power-density`` spreads each instance's power from the run's
instance table over its outline from the LEF and the DEF, a cell into the bin
of its centre and a RAM or a slice over every bin it covers. The top's run
lists the slices at 0 W, so each slice takes the total of the slice's run,
spread evenly, and its own map shows where that power stands. Each level gets
a map and a table of its worst bins with the units that draw their power
(the first two levels of the instance names, ``clock tree`` for the clock
tree's buffers).

``make tap-density`` looks at the bins that hold the equalizer's tap file
flops (``u_dfe.u_tap_file``). Cell density is cell area over bin area, with
the filler cells left out. Clock buffers (the clock tree's ``clkbuf_*``) and
clock gates are counted and named on their own, per bin and per flop. The
reference is every slice bin of rows clear of the RAMs and their keep-outs.

Current density
~~~~~~~~~~~~~~~

``make current-density`` reads every segment of the current file of each
rail and level and finds the DEF's special wire, via or supply pin that
holds it, the pins of the cells and macros taken from their LEFs. A wire's
current at 1.25 times is divided by its width across the segment. A via's
segments are added up for the whole array and divided by its cuts, so the
cuts are taken to share the current evenly. Where a segment lies in several
shapes the widest counts, and where it runs from one shape into another that
overlaps it, as between the supply pins of abutting cells, the narrower
counts. The check prints the worst segment of each layer with its place and
its ratio to the limit, and it fails on a ratio over 1, on a segment that
matches no shape, and on an input that is missing, empty or holds a line it
cannot read. ``make current-density-fault`` runs it on the faulty inputs in
tests/cases and passes only when it fails on each.

IR maps
~~~~~~~

Each map shows the worst cell drop in bins of 8 um, in mV at 1.25 times,
black where no cell stands, with the RAMs outlined and the feed joints of
the slice or the taps of the top marked by crosses. A macro's load pin is a
square of its own colour.

The top's IR run gives the voltages of cell pins only, so the drop at each
joint of each slice is rebuilt from its current file (``make joint-voltages``).
Each segment's resistance comes from its width in the DEF and the LEF's
``RPERSQ``, or from the via's cut resistance over its cuts, and the drops are
summed along the path of least resistance from the taps, with each segment's
current taken to flow away from them. Each segment is then turned to run from
the lower drop to the higher, and the drops are solved again from the nodes'
net currents with the taps at 0, until only segments with next to no current
still turn. The same sums at the nodes of the cell
pins' rails are held against the run's pin voltages, and the target fails
unless 95% of them agree within 10% of the run's worst drop. Note that the
run draws each slice's current at the ends of its strap pins through one load
pin, so the drop at that pin is not a bound of the joints'.

The combined figure adds the worst joint drop of the four slices to the
slice's worst drop. It is a bound, because a cell's shift from the joints is
a weighted mean of theirs. The combined map adds to each cell the drops at
both ends of its nearest strap, the worst of the four slices at each joint,
weighed by the cell's height between them.

In the release build of 1.5 (run hot_spots_1_5, in the clone of run
release_1_5_rerun) no figure reaches a hot spot of IR drop or current
density. The combined drop is at most 2.86 mV (0.24%) on VDD and 2.58 mV on
VSS against 24 mV, and the rebuild agrees with the run within 6.6% of its
worst drop at 95% of the top's cell pins on VDD and 3.4% on VSS. In the
release build of 1.4 the combined drop was 2.86 mV on VDD and 2.57 mV on
VSS, and the rebuild agreed within 6.5% and 4.1% (run joints_1_4). Summed
along the paths alone it agreed within 10.8% and 9.7%, and the VDD figure
failed the check in the release run of 1.4.

.. figure:: images/hot_ir_combined_VDD.png
   :width: 30%

   Slice cells' VDD drop at 1.25 times the workload's power with the top's
   drop at the joints added, 0 to 5 mV, the joints marked by crosses (the
   combined map of make ir-maps in the clone of run release_1_5_rerun).

Floorplan check
---------------

``make floorplan-check`` runs the check on the placed DEF of each level with
the flow's settings for it. Every rule prints one line, and a failed rule
fails the target. A failed rule is open instead when ``signoff/pending``
lists the sign-off goal that holds the same target, since sign-off takes no
row for a check of the project's own. Only the band's utilization has such
a goal, ``band_utilization_pct``. The check then ends with ``floorplan OPEN``
and passes, except in the release run (``SIGNOFF_FLAGS=--release``), where
an open item fails it as it fails sign-off.

+-------------------+--------------------------------------------------------+
| rule              | target                                                 |
+===================+========================================================+
| utilization       | 53% in the slice and 58% in the band, within 3 points  |
+-------------------+--------------------------------------------------------+
| keep-outs         | a hard blockage of 5 um or more round every macro      |
|                   | inside the core, and no cell on a macro or its         |
|                   | keep-out                                               |
+-------------------+--------------------------------------------------------+
| fences            | every member inside its fence, no other cell inside an |
|                   | exclusive one                                          |
+-------------------+--------------------------------------------------------+
| RAM positions     | flush east, the north and south strips at the core's   |
|                   | edges, channels of 75 to 90 um, pins facing as in the  |
|                   | table above, a west column of 180 um or more           |
+-------------------+--------------------------------------------------------+
| slice positions   | u_slice0 to u_slice3 in R0, west to east on one row,   |
|                   | channels of at most 25 um, a band of 60 um or more     |
+-------------------+--------------------------------------------------------+
| ports             | slice: every signal port on the north edge above the   |
|                   | column, on Metal2 or Metal4, supplies on TopMetal1 at  |
|                   | both ends of the straps; top: as in the table of ports,|
|                   | three taps of each supply on each of the north and     |
|                   | south edges                                            |
+-------------------+--------------------------------------------------------+
| layers            | signals on Metal2 to TopMetal1; Metal5 supply straps   |
|                   | only over RAMs; TopMetal2 empty in the slice and only  |
|                   | VDD and VSS at the top                                 |
+-------------------+--------------------------------------------------------+
| scan              | no flop without scan, every scan enable from           |
|                   | ``scan_en``, four chains of the level's own flops of   |
|                   | at most 1,200 each from ``scan_in[i]`` to              |
|                   | ``scan_out[i]``, every flop in one, none ending on a   |
|                   | synchronizer's first stage                             |
+-------------------+--------------------------------------------------------+
| reset trees       | every net that reaches 64 or more asynchronous set and |
|                   | reset pins buffered, at most eight loads a net and at  |
|                   | most eight stages                                      |
+-------------------+--------------------------------------------------------+
| routing lane      | slice: the soft blockage of the lane beside the south  |
|                   | strip in place, and under 10% of it taken by cells     |
+-------------------+--------------------------------------------------------+

The placement step of each level fails on its own, before this check, on a
constraint that matches nothing (a warning of the timer in the log of the
step that first reads the constraints), an unconstrained endpoint (judged
before the exceptions are read, as sign-off judges it), a macro that is not
fixed, lies outside the core, is off the manufacturing grid or overlaps
another, and a supply pin that is not on its net. The power grid step fails
when a supply net's shapes do not form one connected grid.

Placement results
-----------------

Figures with ideal clocks and wires estimated from the placement, setup at
the slow corner and hold at both corners. They follow the repair of slew and
fanout, the reset trees, the scan stitching, legalization and a setup repair
that keeps pins and logic (flow/scripts/place_repair.tcl). The top times the
slices by the timing views of the placed slice, so its paths through them are
estimates. Overflow is that of a global route of the placed level
(``make layout-congestion``). The figures were made at 8.51 ns. At the
8.0 ns of release 1.3 every setup slack of a path that ``core_clk``
captures is 0.51 ns less, while hold and the paths into ``hclk`` keep
theirs.

+-------------+----------+----------+----------+----------+-----------+
| level       | WNS (ns) | TNS (ns) | hold (ns)| overflow | cell use  |
+=============+==========+==========+==========+==========+===========+
| demod_slice | +1.04    | 0        | -0.55    | 0        | 51.3%     |
+-------------+----------+----------+----------+----------+-----------+
| demod       | +1.39    | 0        | +0.09    | 0        | 57.2%     |
+-------------+----------+----------+----------+----------+-----------+

+----------------------------------------+---------+
| slice paths, setup                     | slack   |
+========================================+=========+
| lane terms and partial sum             | +1.04   |
+----------------------------------------+---------+
| decision register                      | +1.68   |
+----------------------------------------+---------+
| tap file                               | +1.22   |
+----------------------------------------+---------+
| RAM read, worst of five                | +1.16   |
+----------------------------------------+---------+
| into the RAMs, functional and BIST     | +2.19,  |
|                                        | +6.04   |
+----------------------------------------+---------+
| BIST collars                           | +2.42   |
+----------------------------------------+---------+
| sample and configuration inputs        | +1.74,  |
|                                        | +1.76   |
+----------------------------------------+---------+
| byte, status and BIST outputs          | +1.08,  |
|                                        | +1.25   |
+----------------------------------------+---------+
| reset recovery, removal                | +2.25,  |
|                                        | +0.79   |
+----------------------------------------+---------+

+----------------------------------------+---------+
| top paths, setup                       | slack   |
+========================================+=========+
| ``rs_ready`` into the merge            | +1.39   |
+----------------------------------------+---------+
| byte link out                          | +1.82   |
+----------------------------------------+---------+
| AHB in, out                            | +2.34,  |
|                                        | +1.91   |
+----------------------------------------+---------+
| samples in                             | +3.84   |
+----------------------------------------+---------+
| out of the slices into the merge       | +3.81   |
+----------------------------------------+---------+
| reset into the slices, in the band     | +2.45,  |
|                                        | +4.65   |
+----------------------------------------+---------+
| register file reset                    | +2.77   |
+----------------------------------------+---------+
| BIST controller                        | +3.20   |
+----------------------------------------+---------+

Every hold miss of the slice lies at a RAM input (``A_BIST_DIN``,
``A_BIST_ADDR`` and ``A_DIN``, -0.23 ns at the fast corner and -0.55 ns at the
slow one), where the RAM's hold time of 0.4 to 1.0 ns meets a register
beside it. The RAM clocks' early schedule and the hold repair behind the
clock tree are to settle them. The reset reaches the slice pins at 3.01 to
3.29 ns, within the slice's budget of 3.5 ns.

Not yet checked at this stage: the clock tree, hold with propagated clocks,
detailed routing, antennas, the IR drop and TopMetal density fill.
