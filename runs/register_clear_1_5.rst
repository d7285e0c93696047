register_clear_1_5
==================

Release 1.5 clears the register file synchronously, adds the reset clear
arc check to ``make signoff`` and holds the band to its utilization target
again (design review R-6, RC-1 to RC-3). This record gives the runs that
decided it. Figures are at the slow corner unless stated.

Clear arcs on the layout of 1.4
-------------------------------

The new check (``make reset-arcs``) ran on the routed views of the clone of
run ``release_1_4`` (run ``reset_arcs_1_4``). It fails at the slow corner in
``func`` and ``mbist`` and passes at the fast corner:

.. code-block:: text

   arcs u_reset_ctrl.register_delay[1]$_DFF_P_ -> ahb_hrdata: 24 ports, worst -1.179 ns at ahb_hrdata[15], 24 late, 0 excepted
   arcs u_reset_ctrl.u_register_reset.stage2$_DFF_PP0_ -> ahb_hrdata: 24 ports, worst -0.190 ns at ahb_hrdata[15], 1 late, 0 excepted
   RESET_ARCS FAIL func slow: 25 late paths, worst -1.179 ns from u_reset_ctrl.register_delay[1]$_DFF_P_ to ahb_hrdata[15]

The worst path leaves the copy flop at 3.875 ns, passes the OR, the
test-mode select and the delay cell (4.632 ns), the clear of the
``reset_sync`` (4.879 ns), the reset tree (5.916 ns) and the clear of
``u_cfg_sync.status_hclk[351]`` (6.713 ns), then the read select and the
output and hold buffers, and reaches ``ahb_hrdata[15]`` at 9.374 ns against
8.195 ns required. The probe of release 1.4 started at the ``reset_sync``'s
clock pin, which the assertion does not use, and gave 0.140 ns (run
``reset_clear_1_4``). OpenSTA gives -1.130 ns on the same path, since it
takes the output budget's capture clock later.

The first draw of exceptions held only the AHB reset on ``ahb_*`` and the
core reset on the link outputs, and the check also failed on 16 bits of ``scan_out`` (worst -0.619 ns at ``scan_out[5]``):
the core reset clears the last flop of each slice chain, and ``scan_out``
has a 2.0 ns budget in ``func``. Nothing samples ``scan_out`` outside test
mode, so that is the third exception.

Fix
---

The register file, the ``hclk`` side of ``cfg_sync`` and its two
synchronizers take a synchronous clear from the copy's second flop, at the
third ``hclk`` edge after the fall, and no register behind ``ahb_hrdata``
has an asynchronous reset. The address decode reads CORE_READY as 0 from
the clear's first edge. The core side's held status word lost its reset and
its load in reset (RC-2). ``reset_sync`` is gone, and with it the top's
capture-mode delay cell in front of it.

Layout
------

Synthesis and both layouts ran again on the sources of c7cbb16, before that
commit was made (run ``layout_1_5``). The
slice's sources did not change, and its DEF is that of 1.4 byte for byte
(fd0169d1...). The top:

+-------------------------------+-----------------+-----------------+
| figure                        | 1.4             | c7cbb16         |
+===============================+=================+=================+
| cells from synthesis          | 15,421          | 15,444          |
+-------------------------------+-----------------+-----------------+
| band utilization (placed)     | 65.9%           | 65.6%           |
+-------------------------------+-----------------+-----------------+
| routed cell area, fill aside  | 383,782 um2     | 377,803 um2     |
+-------------------------------+-----------------+-----------------+
| global route overflow         | 8,726           | 5,459           |
+-------------------------------+-----------------+-----------------+
| worst setup slack, final      | 0.00 ns (latch) | 0.00 ns (latch) |
+-------------------------------+-----------------+-----------------+

The global router's overflow counts against its reduced layer capacities;
the detailed router finished with no violation at both builds. On the new
layout the check passes in all four sessions (run ``reset_arcs_1_5``):

.. code-block:: text

   launching u_reset_ctrl.ahb_delay[1]$_DFF_P_ (hclk)
   launching u_reset_ctrl.core_delay[2]$_DFF_P_ (core_clk)
   arcs u_reset_ctrl.ahb_delay[1]$_DFF_P_ -> ahb_hrdata: 28 ports, worst -0.093 ns at ahb_hrdata[12], 0 late, 2 excepted
   arcs u_reset_ctrl.core_delay[2]$_DFF_P_ -> rs_data: 8 ports, worst -1.394 ns at rs_data[1], 0 late, 8 excepted
   arcs u_reset_ctrl.core_delay[2]$_DFF_P_ -> scan_out: 19 ports, worst -0.727 ns at scan_out[5], 0 late, 15 excepted
   RESET_ARCS PASS func slow

Band utilization
----------------

With the listed range removed, the floorplan check fails on the top placed
at c7cbb16:

.. code-block:: text

   FAIL  utilization 65.6% of 525372 um2, target 58.0% +-3
   floorplan FAIL: 1 failed, 0 open

A first row for the miss, ``demod_slice:floorplan:utilization``, stopped
sign-off at once:

.. code-block:: text

   SIGNOFF ERROR: signoff/pending: demod_slice:floorplan:utilization must name one check of this configuration (lock, design, ...)

The goal ``band_utilization_pct`` therefore holds the target in the top's
configuration. On the routed top of 1.4 it read 73.887% against at most 61
(``--only placement,goals``), higher than the check's 65.9% by the clock
tree and the repairs. With its row in ``signoff/pending`` the floorplan
check ends ``floorplan OPEN`` and exits 0, and with ``SIGNOFF_FLAGS=--release``
it ends ``floorplan FAIL: 0 failed, 1 open, and a release has none open``.

Not checked
-----------

The race of RC-2 is not simulated. The check's own failure paths for no
launching flop, no path and an unreadable slack were not triggered.
