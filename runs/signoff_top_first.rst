signoff_top_first
=================

The first whole sign-off run of the routed top (commit 5c15125 with the
layout flow of 30fb29f uncommitted), with the routed slice's views, failed
five checks:

.. code-block:: text

   FAIL  structure    fail constant_output: 4 constant outputs not listed under [[allow]] ...: ahb_hrdata[26], ...
                      fail unread_input: 26 unread inputs not listed under [[allow]] ...: ahb_haddr[0], ahb_haddr[1], ...
   FAIL  crossings    fail reset/core_rst_n: core_rst_n reaches u_slice0.core_rst_n, which is no flip-flop, ... and 2223 more
   FAIL  electrical   fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_in[0], scan_in[10], ...
   FAIL  slack        fail removal/capture/fast_1p32V_m40C: -0.006052 ns (at least 0), core_rst_n to
                      u_reset_ctrl.u_register_reset.stage1$_DFF_PN0_/RESET_B
   ERROR lvs          error inside/demod_slice: nothing shows that this macro is clean: give its SPICE as netlist,
                      or give its gds and sign that off first

Causes and fixes
----------------

- The unread inputs are the address bits under a word, ``HTRANS[0]`` and the
  write data bits that no register field uses, and the constant outputs are
  read data bits that every register returns as 0. They are listed under
  ``[[allow]]`` with that reason.
- The reset entry of ``[[crossing]]`` named ``core_rst_n`` for every load, so
  the check took the reset as asynchronous everywhere, while it is released
  synchronously to ``core_clk`` and timed by recovery and removal there. The
  entry now names the two flops of the fabric's ``reset_sync`` as its only
  targets.
- Sixteen scan inputs lead to slice pins, and the flow buffered only those
  that met a scan flop. Every scan input now gets a buffer
  (flow/scripts/cts_repair.tcl).
- In capture both trees run on ``scan_clk``, and the raw reset reached the
  fabric's ``reset_sync`` 6 ps early. The flow repairs the functional mode,
  in which this path is a crossing, so the reset gets a delay cell in front
  of that ``reset_sync`` (flow/scripts/top_clock_balance.tcl).
- The LVS of the top needs the slice's own run to have passed under
  build/signoff/demod_slice. The slice's run in this pass had been written
  elsewhere.

The slice's run of the same pass failed only on ``test_mode``, which no cell
of the slice reads, since its clock muxes and reset bypasses stand in the top.
It is listed under ``[[allow]]``. Both runs also found the pending rows of IR
drop with nothing failing under them, and these were removed.

With the fixes, structure, crossings, slack, electrical, corners and clocks
of the top pass (a partial run, worst hold +0.003 ns).
