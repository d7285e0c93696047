First synthesis
===============

The first synthesis of the complete RTL sets the number of equalizer lanes.
The specification allows 6 or 8 and takes the one that brings the slice
nearest its planned 17,000 cells. Both were synthesized at the slow corner
with the functional constraints, the second from a copy of the RTL whose
``LANES`` default was changed in the build folder.

.. list-table::
   :header-rows: 1

   * - figure
     - slice, 6
     - slice, 8
     - top
   * - logic cells
     - 25,222
     - 29,142
     - 11,180
   * - registers
     - 4,180
     - 4,251
     - 3,278
   * - area, RAMs included (um2)
     - 1,161,726
     - 1,200,697
     - 236,913
   * - setup slack, layout estimate (ns)
     - 0.04
     - 0.04
     - 1.27
   * - run time (s)
     - 8
     - 9
     - 3


Logic cells leave out buffers, ties and the five RAMs. Both lane counts are
well over the plan, by 48% and 71%, and under sign-off's bar of 1.5 times the
ceiling of 34,000. Six lanes are nearest the plan and keep the throughput
margin of the specification (75.5% busy), so ``LANES`` stays at 6.

The latest path of both slices runs from the lane phase register into the
partial sums of the equalizer (``u_dfe.phase`` to ``u_dfe.terms``). The
synthesis report with ideal clocks and unbuffered fan-out shows -1.36 ns
there, which the estimate with wires and buffers clears, so the path
still needs watching after placement.

Not checked at this point: the RTL of the equalizer, trellis decoder, byte
packing and deinterleaver was still changing, so the counts are a snapshot,
and no layout has timed either size.
