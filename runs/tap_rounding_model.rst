Adaptation under the rounded tap update (model)
===============================================

Release 1.1 rounds the two update terms of the tap update to nearest, with
ties away from zero, where release 1.0 rounds them toward minus infinity
(specification, Tap update). This record compares the two rules on the
reference model alone: the model of 1.0 (model/ as frozen) and the model of
1.1 (model/ with eco/model.patch), driven by the same bench with the same
seeds, so that both see the same samples.

Command and bench
-----------------

``make -j 2 eco-adaptation`` builds ``tb/figures/tap_adaptation`` (added by
eco/tests.patch) twice in Verilator 5.046: once in build/eco/frozen, with the
frozen model, and once in build/eco/src, with the patched one. It runs both
(build/eco/adaptation/1.0 and 1.1, 4 min 45 s together) and compares them
with scripts/tap_adaptation.py, whose ``FIGURE`` lines are in
build/eco/adaptation/figures.log.

The bench takes its stimulus from the sample sources of tb/demod_tb_pkg.sv
as the multipath run uses them: a coded stream from the transmitter of
model/, fields of 312 data segments, through the multipath channel of
channel 0 (echoes of 0.25, -0.15 and 0.1 at 2, 5 and 11 symbols, gain 0.85,
noise of 0.08 of a level) and through the clean channel of channel 1 (noise
of 0.1). Seeds 1 to 4 give the sources the seeds of those channels in runs
with ``+seed=1`` to ``+seed=4``. Each run starts from reset with both shifts
equal, from 4 to 14, and lasts 626 segments (field syncs at segments 0 and
313). Every figure is taken over its last 313 segments:

- ``ser``: data symbols whose decision differs from the transmitted level;
- ``mse_lsb``: mean square of ``y - 4096 r`` in LSB of y, with r the
  reference of the symbol (training symbol or decision). y is recomputed
  from the segment's samples and references with the taps at the segment's
  end, for positions 48 to 831, which the model's delay lines still hold. At
  every segment end the recomputed y of position 831 equals the model's own
  y, which the bench checks;
- the mean of every tap over the segment ends. On the clean channel the
  ideal taps are known (f[16] = 16384, every other 0); on the multipath
  channel the mean taps of 1.1 are compared with those of 1.0, seed by seed,
  against the spread over the four seeds.

Results
-------

On the multipath channel shift 5 is the largest that adapts with every seed
and either rule: at 4 the steps are too large and every run ends with more
than 85% of its data symbols in error, and from 6 on the training of the
first field sync segment does not open the eye, so that the decisions stay
wrong (39% to 76% in error). The one exception is seed 2 with the 1.0 rule
at shift 7, which adapted (0.05% in error). Shift 5 is also the shift of the
multipath run. At shift 5, means of four seeds:

.. list-table::
   :header-rows: 1

   * - multipath channel, shift 5
     - rule of 1.0
     - rule of 1.1
   * - data symbols in error
     - 0.050%
     - 0.049%
   * - training decisions in error
     - 0
     - 0
   * - mean square error of y
     - 433,828 LSB^2 (RMS 659 LSB)
     - 416,480 LSB^2 (RMS 645 LSB)
   * - change of the mean square error
     -
     - -4.0% +- 0.4% (-0.18 dB), lower with every seed
   * - RMS over the taps of the mean difference 1.1 - 1.0
     -
     - 1,218 feedforward, 836 feedback (standard errors 28 and 18)

The rounded rule lowers the residual error by 4% with each of the four seeds,
and the symbol error rate does not change measurably (0.041% to 0.055% with
1.0, 0.044% to 0.053% with 1.1). The mean taps differ between the rules by
far more than between seeds. The clean channel shows where: with the 1.0
rule, feedforward taps 17 to 23 settle near -1,200 and feedback taps 1 to 7
near +1,200 (seed 1 at shift 5). On a clean channel each such pair weighs the
same symbol, ``(f[16 + j] * x) >>> 8`` against ``(b[j] * r) >>> 2``, so the
pair's sum is fixed by the error and its difference is free, and the bias of
the floor term moves it. With the 1.1 rule these taps stay within 63 of 0
(seed 1).

.. list-table::
   :header-rows: 1

   * - clean channel, shift
     - data symbols in error, 1.0 / 1.1
     - mean square error of y, 1.0 / 1.1
     - f[16] - 16384, 1.0 / 1.1
     - RMS of the other feedforward taps, 1.0 / 1.1
     - RMS of the feedback taps, 1.0 / 1.1
   * - 5
     - 0 / 0
     - 494,425 / 482,526
     - -18 / -4
     - 660 / 8
     - 457 / 5
   * - 6
     - 0 / 0
     - 283,899 / 271,856
     - -38 / -1
     - 779 / 1
     - 539 / 1
   * - 7
     - 0 / 0
     - 215,220 / 212,166
     - -10 / -70
     - 9 / 13
     - 9 / 9
   * - 8
     - 0.050% / 0
     - 421,872 / 173,414
     - -33 / 0
     - 29 / 0.4
     - 33 / 0.5
   * - 9 to 14
     - 3.9% / 0
     - 2,175,874 / 166,742 to 168,089
     - -221 / 0 to 1
     - 124 / 0 to 0.4
     - 159 / 0 to 0.6

From shift 9 on, no operand exceeds 2**m in magnitude, so the 1.0 term is -1
for every negative operand and 0 for every other, the same at shifts 9 to
14; the taps then drift with the error sign, and 3.9% of the data symbols
and 7.8% of the training decisions come out wrong on a clean channel. The 1.1
term is 0 for operands below 2**(m-1), so from shift 11 the taps stay at
their reset values, as at shift 15, and at 9 and 10 move only on the largest
operands; no symbol is in error. At shift 7 the main tap of 1.1 sits 70 below
its ideal against 10 for 1.0, with the residual error 1.4% lower; this is the
one figure in which 1.1 is further from the ideal.

Shifts 5 to 7 leave no symbol in error with either rule on the clean channel,
so the change is seen there only in the residual error (2.4% and 4.2% lower
at 5 and 6) and in the taps.

What was not run
----------------

- The RTL: these are model figures. The testbench's multipath run checks
  bytes, not taps or y, and passes with both rules (make bench on 1.0, make
  eco-bench on 1.1).
- The residual error is that of the taps at each segment's end, not of the
  taps in use at each symbol; with steps of at most 1/1,000 of a tap a
  symbol at shift 5, the two differ little, but the difference was not
  measured.
- Four seeds, one multipath channel and one noise level. Longer runs, in
  which larger shifts might adapt, other channels and a stuck or dead tap
  were not tried. The multipath channel at shifts 6 to 14 and every channel
  at 4 do not adapt with either rule, and their differences (for example
  +6.2 +- 6.3 in the residual error at multipath shift 7, where one seed
  adapted with 1.0 and none with 1.1) compare failed runs.
