signoff_top_drc
===============

The second whole sign-off run of the top (commit 51d6a6b with the
configuration of cc322b0), after the fixes of signoff_top_first and with the
slice's own run passed, failed only the deck:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3001 s
           fail rule/Slt.c.TM2: 12 of 'Max. TopMetal2 width without requiring a slit = 30.00' at (20.00, 80.00)
                in demod, (841.44, 80.00) in demod, (1662.88, 80.00) in demod and 9 more
   SIGNOFF FAIL demod (not signed off): 29 passed; failed: drc

Its worst hold slack was thin as well:

.. code-block:: text

   Startpoint: scan_in[18] (input port clocked by scan_clk)
   Endpoint: u_byte_merge.g_channel[1].u_fifo.entry[5][8]$_DFFE_PP0P_
                                        0.0034   slack (MET)

Causes and fixes
----------------

The twelve errors are the six supply spines at each edge, 40 um wide against
a limit of 30 um of TopMetal2 without a slit. Each spine is now two strips of
18 um with a gap of 4 um, joined by its fingers, and solid only under its tap
of 40 x 10 um, where the IR run's sources stand (flow/scripts/top_pdn.tcl).
The joints with the slice straps, and so the slice's feed points, are
unchanged.

The chains of the top's own flops start at a scan input whose budget, in
shift and capture, counts from the mean clock arrival of all the top's
registers, while the band's first flops of these chains are clocked later.
The flow repairs hold only in the functional mode, where ``scan_in`` is
held, so each of these scan inputs now gets a delay cell in front of its
first flop (flow/scripts/top_clock_balance.tcl).

The run also measured 125.52 mW for the top with each slice at the 25.35 mW
of its own run, an IR drop of 0.135%, and 93% and 85% of mutants caught.
