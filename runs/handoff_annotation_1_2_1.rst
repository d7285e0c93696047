handoff_annotation_1_2_1
========================

With the testbench of 1.2.1, run handoff_1_2_1 annotated 99.1% of the
slice's cell pins and 99.5% of the top's, against 97.9% and 98.5% in run
handoff_1_2, while the power stayed the same. The new pins are those of the
20 RAM macros. The kit's functional model of the macro is a ``celldefine``
module, and the simulator's activity file holds no scope for a cell. The
bench's RAM model of 1.2.1 (tb/ram_model.sv) is an ordinary module, so its
instances and their ports now appear in the file.

Cause
-----

A bench of one RAM instance, written out by the options of the hand-off's
activity run (tools/handoff.mk), gave these scopes in its activity file:

.. list-table::
   :header-rows: 1

   * - model of RM_IHPSG13_1P_512x64_c2_bm_bist
     - scopes in the file
   * - the kit's wrapper and core model
     - the bench only, with no scope for the RAM
   * - the same wrapper, a scratch copy without its ``celldefine`` lines
     - the bench, the RAM and the kit's core instance
   * - tb/ram_model.sv over the kit's core model
     - the bench, the RAM (every port, 64 bits of A_DOUT included) and the
       core instance

Measurement
-----------

The slice's power was computed as in ``make handoff-power``, with
handoff/activity_power.tcl followed by a count of annotated pins by kind,
once with the slice's file of handoff_1_2_1 and once with a copy of it
from which the five RAM instances' scopes were cut out:

.. list-table::
   :header-rows: 1

   * - activity file
     - annotated pins
     - logic cells
     - RAM pins
     - power
   * - handoff_1_2_1 as built
     - 119,982 of 121,092 (99.1%)
     - 118,572 of 119,352
     - 1,410 of 1,740
     - 20.168 mW
   * - the same, RAM scopes cut out
     - 118,572 of 121,092 (97.9%)
     - 118,572 of 119,352
     - 0 of 1,740
     - 20.168 mW

Without the RAM scopes the count is that of handoff_1_2, so the whole
difference is the RAM pins. The power is the same to the microwatt, because
the timer gives an unannotated input the activity of its annotated driver,
and the RAMs' Liberty power depends on their inputs alone. Each RAM's
macro power is equal in both runs (0.10 to 0.97 mW).

Of each RAM's 348 pins, 66 stay unannotated in the file as built: A_CLK and
A_BIST_CLK, whose activity the timer takes from the clocks of the
constraints, and the 64 bits of A_DOUT. The file does hold A_DOUT in the
RAM's scope, and why the timer does not read it for the macro's outputs was
not traced. Their loads are annotated cell inputs, so the power does not
depend on it.

Not run
-------

The top was not counted the same way. Its rise (98.5% to 99.5%, about
5,400 pins) is four times the slice's 1,410 to within the rounding of the
two figures, and the top holds no RAM outside the slices.
