Function checks of release 1.1 (rounded tap update)
===================================================

Sign-off's function group on the configuration of release 1.1, whose design
files are the patched copy of ``make eco-sources`` (build/eco/src: eco/rtl.patch
of commit 9b13482, eco/model.patch and eco/tests.patch):

::

    signoff run -j 8 signoff/demod_eco.toml --only lock,design,bench,mutants,coverage \
      --out build/eco/signoff_function

The first run showed a mutant of the new rounding logic that no run caught.
The mbist run was changed in eco/tests.patch, and the same command, at
``-j 4``, was run again on the changed tests. No other group of sign-off was
run; those of the layout belong to the physical ECO.

Figures
-------

The 1.0 figures are those of tb/README.rst (sections Results and Mutants,
configuration signoff/demod.toml).

.. list-table::
   :header-rows: 1

   * - run
     - bench
     - mutants, all
     - mutants, control
     - lines
     - branches
     - channel_ksps, switch_cycles
   * - 1.0
     - 12 of 12
     - 28 of 30
     - 18 of 20
     - 99.5%
     - 97.7% to 98.0%
     - 10,793, 77
   * - 1.1, first run (-j 8)
     - 12 of 12
     - 27 of 30
     - 18 of 20
     - 99.49% (1,371 of 1,378)
     - 97.70% (552 of 565)
     - 10,793, 77
   * - 1.1, mbist run changed (-j 4)
     - 12 of 12
     - 28 of 30
     - 18 of 20
     - 99.49% (1,371 of 1,378)
     - 97.70% (552 of 565)
     - 10,793, 77

Both runs end ``SIGNOFF PARTIAL demod_eco (not signed off): 5 passed`` with
every group outside ``--only`` not run. Mutants took 464 s and 662 s. Each
draw also had one mutant proved equivalent in each group (merge_fifo.sv line
41 and deinterleaver.sv line 141) and one set aside by rule (a clock gate's
test enable). The uncovered lines and branches are the same in both runs;
among them is dfe_core.sv line 221, the freeze of ``step_ff``, because no run
sets MU_FF to 15.

The survivor
------------

::

    survivor 0 (all): rtl/dfe_core.sv:210: bit 3 of 'shift-4'd1' stuck at 0,
    in the logic of u_slice3.u_dfe.u_tap_file.round_fb

The round bit of a feedback term then reads bit ``(m - 1) mod 8`` of 64 r
instead of bit m - 1. The change shows only at feedback shifts 9 to 14, where
it reads a bit that is always 0, and first at 9, where the references +5 and
+7 should round up to a step of 1 and step 0 instead. No run fed an uncoded
stream, whose bytes follow small differences in the soft values, at a
feedback shift above 7: the mbist run's channel 6 ran at 5 and 7, and
fabric_reset's channel 5 at 9 carried a clean coded stream for four segments,
whose decoded bytes are the source bytes whatever the taps do within the eye.

In the 1.1 bench, channel 6 of the mbist run goes on after BIST for nine
segments (eleven segment starts) through the echoes of the multipath run with
noise of 0.1, at MU_FF 5 and MU_FB 9. The run still passes on 1.1, with
1,104 bytes of channel 6 against 288 before and 74,944 core cycles against
70,478. Before the second sign-off run, the mutant was applied by hand to a
copy of the patched sources outside the repository, reading bit ``(m - 1)
mod 8`` for the feedback round bit of every slice; the changed mbist run
failed on it (``channel 6 byte 351: link 4c sop 0, model cc sop 0``). Three
smaller changes passed on it: channel 6 at shifts 11 and 9 for three more
segments, and at 11 and 9 from the restart on for its usual three segments,
clean or through the echoes. A short run decodes too few bytes that leave
the deinterleaver before the end. The second sign-off run
caught the drawn mutant in the mbist run. The hand-applied mutant also fails
the unit bench tap_rounding, with 1,104 feedback steps that differ from the
rule.

The other survivors, in both runs, are the mutants of slice_reader.sv line
46, reset_sync.sv line 22, deinterleaver.sv line 143 and top_counters.sv
line 74 that tb/README.rst lists among those that no test can catch; none is
in code that release 1.1 changes.

Other runs
----------

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make eco-bench``
     - 12 of 12 pass on the patched copy in Verilator 5.046, 34.4 s in
       all; workload ``channel_ksps`` 10,793 and ``switch_cycles`` 77;
       multipath 266 bytes of each channel checked against the transmitter
   * - ``make eco-unit``
     - 8 of 8 unit benches pass on the patched copy, tap_rounding with
       196,608 feedforward and 6,144 feedback steps of dfe_core and 55,680
       model terms, none differing from the rule
   * - ``make eco-unit-frozen``
     - tap_rounding fails on the frozen RTL and model, as it must; first
       mismatch ``dfe_core feedforward step of lane 0, up at shift 1: 1
       gives 0, the rule 1``; 79,872 feedforward and 1,344 feedback steps
       and 22,604 model terms differ
   * - ``make unit``
     - the 7 unit benches of 1.0 pass from the frozen sources with the
       changed recipe of mk/bench.mk
