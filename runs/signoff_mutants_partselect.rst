Mutants on the RTL as Yosys reads it
====================================

The first sign-off run of the function checks with mutants (``signoff run
signoff/demod.toml --only lock,design,bench,mutants``, commit 9998bb2) passed
lock, design and the bench, and stopped at the mutants' own start:

::

    error run: with no mutant on, run test=workload of demod_tb does not pass
    on the RTL as Yosys reads it: BENCH FAIL at 486227.4 ns: channel 1 byte 882

Ten of the twelve runs failed on that netlist. In ``registers`` every CFG
register but CFG_0 lost its step shifts, and the decoded bytes differed from
the first block start on.

Cause
-----

Both failures came from a part-select write with a variable base:
``cfg_mu_ff[4*data_channel +: 4]`` in the register file and
``tb_start_states[2*norm_decoder +: 2]`` in the trellis decoder. A module of
three lines, read by ``read_slang`` and written by Yosys 0.69's Verilog
writer, reproduces it: the write becomes a shift by a negative amount whose
result lands in the wrong field, and 199 of 200 random cycles differ from the
RTL. Bit-selects, variable part-select reads and writes to unpacked arrays
are translated correctly.

Fix
---

Each such field is now written in a loop over its constant positions
(commit 3c1b033). No other part-select write with a variable base is left
in the RTL.

.. list-table::
   :header-rows: 1

   * - run
     - bench on the RTL
     - bench as Yosys reads it
     - mutants
   * - before (9998bb2)
     - 12 of 12
     - 2 of 12
     - not run
   * - after (3c1b033)
     - 12 of 12
     - 12 of 12
     - 28 of 30 and 17 of 20 caught with the better tests of bf1bc02
