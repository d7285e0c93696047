--- a/tb/demod_tb.sv
+++ b/tb/demod_tb.sv
@@ -1236,14 +1236,19 @@
     restart_models();
     for (int c = 0; c < CHANNELS; c++)
       check[c].segments_base = 0;
-    set_channels(8'h48, 1'b1, 5, 7);
+    // channel 6 goes on through echoes with a feedback shift of 9, at which the
+    // terms of the references +5 and +7 round up; uncoded, its bytes follow small
+    // differences in its taps
+    multipath(6, 0.1);
+    set_channels(8'h08, 1'b1, 5, 7);
+    set_channels(8'h40, 1'b1, 5, 9);
     set_channels(8'h01, 1'b1, 5, 0);
     set_channels(8'h02, 1'b1, 9, 15);
     source[0].cycles_milli = 9000;
     source[0].start(4);
     source[1].start(2);
     source[3].start(5);
-    source[6].start(5);
+    source[6].start(11);
 
     // the pair stops at a segment boundary and swaps its shifts once every complete
     // segment has run, so that the models take them from the next segment on
--- a/tb/unit/dfe_core_tb.sv
+++ b/tb/unit/dfe_core_tb.sv
@@ -113,6 +113,16 @@
     return value;
   endfunction
 
+  // update term of release 1.1: value / 2**shift rounded to nearest, ties
+  // away from zero
+  function automatic int update_term(int value, int shift);
+    if (shift == 0)
+      return value;
+    if (value < 0)
+      return -((-value + (1 << (shift - 1))) >> shift);
+    return (value + (1 << (shift - 1))) >> shift;
+  endfunction
+
   function automatic int x_at(int ch, int n);
     return (n < 0) ? 0 : x_stream[ch][n];
   endfunction
@@ -161,10 +171,10 @@
       s = e_minus[ch][n-2] ? -1 : 1;
       if (mu_ff != 15)
         for (int k = 0; k < 24; k++)
-          ff_tap[ch][k] = sat16(ff_tap[ch][k] - s * (x_at(ch, n - 2 - k) >>> mu_ff));
+          ff_tap[ch][k] = sat16(ff_tap[ch][k] - s * update_term(x_at(ch, n - 2 - k), mu_ff));
       if (mu_fb != 15)
         for (int j = 1; j <= 48; j++)
-          fb_tap[ch][j] = sat16(fb_tap[ch][j] - s * ((64 * r_at(ch, n - 2 - j)) >>> mu_fb));
+          fb_tap[ch][j] = sat16(fb_tap[ch][j] - s * update_term(64 * r_at(ch, n - 2 - j), mu_fb));
     end
 
     sum = 0;
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -60,7 +60,8 @@
        the figures of the specification (Byte order)
    * - ``dfe_core``
      - the equalizer against the specification's formulas, with context
-       switches and a restart
+       switches and a restart; the tap update with the rounded terms of
+       release 1.1
    * - ``trellis``
      - the trellis decoder, byte packing and the deinterleaver against a
        transmitter and a reference decoder of the bench's own, with runs
@@ -73,6 +74,21 @@
    * - ``top_units``
      - the top's units: input distribution, register file, crossings, byte
        merge, BIST controller and resets
+   * - ``tap_rounding``
+     - the update terms of the tap update against the rounded rule of
+       release 1.1 (specification, Tap update), computed in the bench: every
+       10-bit sample and every 4-bit reference at every shift from 0 to 15,
+       as the step up and down of every feedforward lane and feedback slot
+       of ``dfe_core``'s tap file and as the model's terms at its three
+       places; shift 15 leaves the model's taps unchanged. It fails on the
+       1.0 rule (``make eco-unit-frozen``)
+
+``tb/figures/tap_adaptation`` is a bench of the model alone, not a unit bench:
+the adaptation of the equalizer at step shifts 4 to 14 on the multipath
+channel of the multipath run and on a clean channel, four seeds each, with
+data symbol errors, residual error of y and the mean taps as ``FIGURE``
+lines. ``make eco-adaptation`` builds it with the model of release 1.0 and
+with that of release 1.1 and compares the two (scripts/tap_adaptation.py).
 
 A run takes ``+test=NAME``, ``+seed=N`` (default 1) and ``+period_ns``, which
 sign-off adds with the period of ``core_clk``. ``+watchdog_cycles=N`` replaces
@@ -164,7 +180,9 @@
      - channels 0 and 6 uncoded and channel 3 coded, BIST, then the same
        channels and channel 1, uncoded; channels 0 and 1 share slice 0 at 9
        cycles a sample with MU_FF and MU_FB of 5 and 0 against 9 and 15,
-       swapped after two segments each
+       swapped after two segments each; channel 6 goes on for nine segments
+       through the echoes of the multipath run with noise of 0.1, at MU_FF 5
+       and MU_FB 9, where the feedback terms of +5 and +7 round up
      - START refused during traffic and while segments still run; a START
        whose data phase ends just before ``hresetn`` starts a run; a run right
        after traffic passes with DONE alone, FAIL and the flags clear; an
--- a/tb/unit/tap_rounding.f
+++ b/tb/unit/tap_rounding.f
@@ -0,0 +1,11 @@
+-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
+-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
+rtl/demod_pkg.sv
+rtl/clock_gate.sv
+rtl/dfe_lane.sv
+rtl/dfe_slicer.sv
+rtl/dfe_tap_file.sv
+rtl/dfe_training.sv
+rtl/dfe_core.sv
+model/demod_model_pkg.sv
+tb/unit/tap_rounding_tb.sv
--- a/tb/unit/tap_rounding_tb.sv
+++ b/tb/unit/tap_rounding_tb.sv
@@ -0,0 +1,228 @@
+`timescale 1ns/1ps
+
+// The update terms of the tap update (specification, Tap update) against the
+// rounded rule of release 1.1, computed here in real arithmetic: a value v at
+// shift m gives v / 2**m rounded to nearest, ties away from zero. Every 10-bit
+// sample and every 4-bit reference r, as 64 r, at every shift from 0 to 15:
+//
+//   - dfe_core: the step of every feedforward lane and feedback slot of the
+//     tap file, up and down, with the shifts, the update operands and the
+//     stepped taps forced while the core rests in reset;
+//   - the model: the terms that channel_model computes at its three places,
+//     x_step and r_step from the delay lines before a run and r_step of each
+//     new reference during it, for runs whose delay lines hold the values.
+//
+// Shift 15 must also leave every tap of the model where it was.
+module tap_rounding_tb;
+
+  import demod_model_pkg::*;
+
+  localparam int LANES    = 6;
+  localparam int FB_SLOTS = 2 * LANES;
+  localparam int SAMPLES  = 1024;
+  localparam int LEVELS   = 16;
+  localparam int SHIFTS   = 16;
+  localparam int X_LINE   = FF_HISTORY + SEGMENT_LENGTH;
+
+  logic clk;
+  logic rst_n;
+
+  dfe_core #(
+    .LANES(LANES)
+  ) dut (
+    .clk               (clk),
+    .rst_n             (rst_n),
+    .test_enable       (1'b0),
+    .restart           (1'b0),
+    .run_start         (1'b0),
+    .run_field         (1'b0),
+    .run_gap           (1'b0),
+    .run_mu_ff         (4'd0),
+    .run_mu_fb         (4'd0),
+    .run_done          (),
+    .busy              (),
+    .sample_valid      (1'b0),
+    .sample_data       (10'd0),
+    .sample_ready      (),
+    .soft_valid        (),
+    .soft_value        (),
+    .soft_data         (),
+    .soft_segment_start(),
+    .soft_field        (),
+    .soft_gap          (),
+    .ctx_shift         (1'b0),
+    .ctx_in            (64'd0),
+    .ctx_out           ()
+  );
+
+  // the places checked, each with the values that it must have seen at every shift
+  typedef enum int {RTL_FF, RTL_FB, MODEL_X, MODEL_R_LINE, MODEL_R_RUN} place_t;
+  localparam int PLACES = 5;
+  localparam string PLACE_NAME [PLACES] = '{"dfe_core feedforward step", "dfe_core feedback step",
+                                            "model x_step", "model r_step of the line",
+                                            "model r_step of a new reference"};
+
+  bit seen [PLACES][SHIFTS][SAMPLES];
+  logic [16 * 3 * LANES - 1:0] zero_ring [24 / LANES] = '{default: '0};
+  int checked [PLACES];
+  int differ [PLACES];
+  int mismatches;
+
+  // the rule: magnitude / 2**shift, plus one half, rounded down, with the sign back
+  function automatic int rule(int value, int shift);
+    real magnitude;
+    magnitude = $floor(real'(value < 0 ? -value : value) / (2.0 ** shift) + 0.5);
+    return value < 0 ? -$rtoi(magnitude) : $rtoi(magnitude);
+  endfunction
+
+  // the rule itself: within one half of the exact quotient, a tie away from zero,
+  // and the term of -v the negative of that of v
+  function automatic void check_rule();
+    for (int shift = 0; shift < SHIFTS; shift++)
+      for (int value = -512; value < 512; value++) begin
+        int scaled;
+        scaled = rule(value, shift) * (1 << shift);
+        if (2 * (scaled > value ? scaled - value : value - scaled) > (1 << shift) ||
+            (2 * (value - scaled) == (1 << shift) && value > 0) ||
+            (2 * (scaled - value) == (1 << shift) && value < 0) ||
+            (value > -512 && rule(-value, shift) != -rule(value, shift)))
+          $fatal(1, "tap_rounding_tb: the bench's rule gives %0d for %0d at shift %0d", rule(value, shift), value, shift);
+      end
+  endfunction
+
+  // value is the operand: a sample, or 64 r for a reference r
+  function automatic void check_term(place_t place, int shift, int value, int term, string where);
+    checked[place]++;
+    seen[place][shift][place inside {RTL_FB, MODEL_R_LINE, MODEL_R_RUN} ? value / 64 + 8 : value + 512] = 1;
+    if (term != rule(value, shift)) begin
+      mismatches++;
+      differ[place]++;
+      if (differ[place] <= 3)
+        $display("FAIL %s%s at shift %0d: %0d gives %0d, the rule %0d", PLACE_NAME[place], where, shift, value,
+                 term, rule(value, shift));
+    end
+  endfunction
+
+  // dfe_core: what a tap moves by. The tap file's ring position 1, the taps
+  // being stepped, is forced to 0, so that its stepped word holds +term for a
+  // step up and -term for a step down, whatever part of the term the core
+  // and the tap file each make. Lane i takes the 10-bit sample n + 170 i and
+  // slot q the 4-bit reference n + q, both modulo their range, so that each
+  // lane and each slot sees every value as n runs.
+  task automatic check_rtl(int shift);
+    logic [9:0] samples [LANES];
+    logic [3:0] references [FB_SLOTS];
+    string direction;
+
+    force dut.mu_ff = 4'(shift);
+    force dut.mu_fb = 4'(shift);
+    for (int down = 0; down < 2; down++) begin
+      force dut.step_down = 1'(down);
+      if (down)
+        direction = "down";
+      else
+        direction = "up";
+      for (int n = 0; n < SAMPLES; n++) begin
+        for (int i = 0; i < LANES; i++)
+          samples[i] = 10'((n + 170 * i) % SAMPLES);
+        for (int q = 0; q < FB_SLOTS; q++)
+          references[q] = 4'((n + q) % LEVELS);
+        force dut.update_sample = samples;
+        force dut.update_reference = references;
+        #1;
+        for (int i = 0; i < LANES; i++)
+          check_term(RTL_FF, shift, int'($signed(samples[i])), moved(i, down),
+                     $sformatf(" of lane %0d, %s", i, direction));
+        if (n < LEVELS)
+          for (int q = 0; q < FB_SLOTS; q++)
+            check_term(RTL_FB, shift, 64 * int'($signed(references[q])), moved(LANES + q, down),
+                       $sformatf(" of slot %0d, %s", q, direction));
+      end
+    end
+  endtask
+
+  // the step of tap slot s, signed as the term
+  function automatic int moved(int s, int down);
+    int tap;
+    tap = int'($signed(dut.u_tap_file.stepped[16 * s +: 16]));
+    return down ? -tap : tap;
+  endfunction
+
+  // the model: the run of a new channel_model whose delay lines hold the
+  // samples ((i + 858 pass) mod 1024) - 512 and the references (i mod 16) - 8
+  function automatic void check_model(int shift, int pass);
+    channel_model model;
+    int x_in [X_LINE];
+    int r_in [FB_HISTORY];
+    int ff_before [FF_TAPS];
+    int fb_before [FB_TAPS + 1];
+
+    model = new();
+    model.set_steps(shift, shift);
+    for (int i = 0; i < X_LINE; i++) begin
+      x_in[i] = (i + X_LINE * pass) % SAMPLES - 512;
+      model.x_line[i] = x_in[i];
+    end
+    for (int i = 0; i < FB_HISTORY; i++) begin
+      r_in[i] = i % LEVELS - 8;
+      model.r_line[i] = r_in[i];
+    end
+    ff_before = model.ff_tap;
+    fb_before = model.fb_tap;
+    model.process_segment();
+
+    foreach (x_in[i])
+      check_term(MODEL_X, shift, x_in[i], model.x_step[i], "");
+    foreach (r_in[i])
+      check_term(MODEL_R_LINE, shift, 64 * r_in[i], model.r_step[i], "");
+    for (int i = FB_HISTORY; i < FB_HISTORY + SEGMENT_LENGTH; i++)
+      check_term(MODEL_R_RUN, shift, 64 * model.r_line[i], model.r_step[i], "");
+
+    if (shift == 15 && (model.ff_tap != ff_before || model.fb_tap != fb_before)) begin
+      mismatches++;
+      $display("FAIL model at shift 15: the taps moved");
+    end
+  endfunction
+
+  initial begin
+    int missing;
+
+    mismatches = 0;
+    clk = 1'b0;
+    rst_n = 1'b0;
+    check_rule();
+    #1;
+    force dut.u_tap_file.ring = zero_ring;
+
+    for (int shift = 0; shift < SHIFTS; shift++) begin
+      check_rtl(shift);
+      check_model(shift, 0);
+      check_model(shift, 1);
+    end
+
+    // every sample at every shift, in every lane for the core; every reference
+    // in every slot; the references of a run are those that its decisions give
+    missing = 0;
+    for (int place = 0; place < PLACES; place++) begin
+      int values;
+      values = 0;
+      for (int shift = 0; shift < SHIFTS; shift++)
+        foreach (seen[place][shift][v])
+          values += seen[place][shift][v];
+      $display("%-32s %6d terms, %6d differ from the rule, %5d values and shifts", PLACE_NAME[place],
+               checked[place], differ[place], values);
+      if (place != MODEL_R_RUN && values != SHIFTS * (place inside {RTL_FB, MODEL_R_LINE} ? LEVELS : SAMPLES)) begin
+        missing++;
+        $display("FAIL %s: %0d of the values and shifts not reached", PLACE_NAME[place],
+                 SHIFTS * (place inside {RTL_FB, MODEL_R_LINE} ? LEVELS : SAMPLES) - values);
+      end
+    end
+
+    if (mismatches == 0 && missing == 0)
+      $display("PASS tap_rounding_tb: every term of the core and the model follows the rounded rule");
+    else
+      $fatal(1, "tap_rounding_tb: %0d terms differ from the rule, %0d places not covered", mismatches, missing);
+    $finish;
+  end
+
+endmodule
--- a/tb/figures/tap_adaptation.f
+++ b/tb/figures/tap_adaptation.f
@@ -0,0 +1,4 @@
+model/vsb_tx_pkg.sv
+model/demod_model_pkg.sv
+tb/demod_tb_pkg.sv
+tb/figures/tap_adaptation_tb.sv
--- a/tb/figures/tap_adaptation_tb.sv
+++ b/tb/figures/tap_adaptation_tb.sv
@@ -0,0 +1,186 @@
+`timescale 1ns/1ps
+
+// Adaptation of the model's equalizer at several step shifts: the multipath
+// channel of the testbench's multipath run (echoes of 0.25, -0.15 and 0.1 at
+// 2, 5 and 11 symbols, gain 0.85, noise 0.08) and the clean channel beside it
+// (noise 0.1), from the sample sources of tb/demod_tb_pkg.sv with the seeds of
+// channels 0 and 1 of that run. The bench knows no update rule: built with the
+// model of one release, it gives that release's figures, and the same seeds
+// give both releases the same stimulus.
+//
+// Over the second half of each run it prints, per channel, seed and shift
+// (both shifts equal, as in the multipath run):
+//   ser       data symbol decisions that differ from the transmitted level
+//   training  training decisions that differ from their reference
+//   mse_lsb   mean square of y - 4096 r, in LSB of y, r the reference of the
+//             symbol (training symbol or decision); y is recomputed from the
+//             segment's samples and references with the taps at its end, for
+//             positions 48 to 831, where the model's delay lines still hold
+//             every operand
+//   ff, fb    every tap, averaged over the segment ends
+// It passes when the recomputed y of position 831 is the model's own y at
+// every segment end, and the shift of the multipath run, 5, adapts: at most
+// 1% of the data symbols in error on the multipath channel with every seed.
+module tap_adaptation_tb;
+
+  import demod_model_pkg::*;
+  import demod_tb_pkg::sample_source;
+
+  localparam int SEGMENT = SEGMENT_LENGTH;
+  localparam int FIRST_SCORED = FB_TAPS;
+  localparam int BENCH_SHIFT = 5;
+
+  int failures = 0;
+
+  function automatic sample_source new_source(string kind, int seed, int channel);
+    sample_source source;
+    real taps[];
+    source = new(seed * 131 + 17 * channel + 1, 1'b1, 312);
+    if (kind == "multipath") begin
+      taps = '{1.0, 0.0, 0.25, 0.0, 0.0, -0.15, 0.0, 0.0, 0.0, 0.0, 0.0, 0.1};
+      source.set_channel(taps, 0.08, 0.85);
+    end else begin
+      taps = '{1.0};
+      source.set_channel(taps, 0.1, 1.0);
+    end
+    return source;
+  endfunction
+
+  // y of position i of the segment just equalized, from the taps at its end
+  function automatic int recomputed_y(channel_model model, int i);
+    int sum;
+    sum = 0;
+    for (int k = 0; k < FF_TAPS; k++)
+      sum += (model.ff_tap[k] * model.x_line[FF_HISTORY + i - k]) >>> 8;
+    for (int j = 1; j <= FB_TAPS; j++)
+      sum += (model.fb_tap[j] * model.r_line[FB_HISTORY + i - j]) >>> 2;
+    return (sum <<< 12) >>> 12;
+  endfunction
+
+  function automatic void run(string kind, int seed, int channel, int shift, int segments);
+    sample_source source;
+    channel_model model;
+    int level;
+    bit seg;
+    bit field;
+    bit in_field;
+    logic signed [9:0] x;
+    int sent [2 * SEGMENT];
+    bit sent_data [2 * SEGMENT];
+    longint index;
+    int position;
+    int done;
+    int window;
+    longint data_symbols;
+    longint symbol_errors;
+    longint training_before;
+    longint training_errors_before;
+    real square_sum;
+    longint scored;
+    real ff_sum [FF_TAPS];
+    real fb_sum [FB_TAPS + 1];
+    real ser;
+    real training;
+    string line;
+
+    source = new_source(kind, seed, channel);
+    model = new();
+    model.set_steps(shift, shift);
+    model.set_enable(1'b1);
+    window = segments / 2;
+    index = 0;
+    position = 0;
+    in_field = 0;
+    done = 0;
+    data_symbols = 0;
+    symbol_errors = 0;
+    training_before = 0;
+    training_errors_before = 0;
+    square_sum = 0.0;
+    scored = 0;
+    foreach (ff_sum[k])
+      ff_sum[k] = 0.0;
+    foreach (fb_sum[j])
+      fb_sum[j] = 0.0;
+
+    while (done < segments) begin
+      source.transmitter.next_symbol(level, seg, field);
+      x = source.channel.next_sample(level);
+      position = seg ? 0 : position + 1;
+      in_field = seg ? field : in_field;
+      sent[index % (2 * SEGMENT)] = level;
+      sent_data[index % (2 * SEGMENT)] = position >= 4 && !in_field;
+      model.push_sample(x, seg, field);
+      index++;
+      if (model.segments_done() == done)
+        continue;
+      done++;
+      model.discard_bytes();
+      if (done == segments - window) begin
+        training_before = model.training_symbols();
+        training_errors_before = model.training_errors();
+      end
+      if (recomputed_y(model, SEGMENT - 1) != model.latest_y()) begin
+        failures++;
+        $display("FAIL %s, seed %0d, shift %0d, segment %0d: y of position 831 recomputed as %0d, the model's %0d",
+                 kind, seed, shift, done, recomputed_y(model, SEGMENT - 1), model.latest_y());
+      end
+      if (done <= segments - window)
+        continue;
+
+      // decisions of the segment before the one just equalized are complete
+      for (longint p = index - 2 * SEGMENT; p < index - SEGMENT; p++)
+        if (sent_data[p % (2 * SEGMENT)]) begin
+          data_symbols++;
+          if (model.decision_at(p) != sent[p % (2 * SEGMENT)])
+            symbol_errors++;
+        end
+      for (int i = FIRST_SCORED; i < SEGMENT; i++) begin
+        real error;
+        error = real'(recomputed_y(model, i) - 4096 * model.r_line[FB_HISTORY + i]);
+        square_sum += error * error;
+        scored++;
+      end
+      foreach (ff_sum[k])
+        ff_sum[k] += real'(model.ff_tap[k]);
+      foreach (fb_sum[j])
+        fb_sum[j] += real'(model.fb_tap[j]);
+    end
+
+    ser = real'(symbol_errors) / real'(data_symbols);
+    training = real'(model.training_errors() - training_errors_before) /
+               real'(model.training_symbols() - training_before);
+    $display("FIGURE %s seed %0d shift %0d segments %0d ser %0.6f training %0.6f mse_lsb %0.0f", kind, seed, shift,
+             segments, ser, training, square_sum / real'(scored));
+    line = "";
+    foreach (ff_sum[k])
+      line = {line, $sformatf(" %0.2f", ff_sum[k] / window)};
+    $display("FIGURE %s seed %0d shift %0d ff%s", kind, seed, shift, line);
+    line = "";
+    for (int j = 1; j <= FB_TAPS; j++)
+      line = {line, $sformatf(" %0.2f", fb_sum[j] / window)};
+    $display("FIGURE %s seed %0d shift %0d fb%s", kind, seed, shift, line);
+
+    if (kind == "multipath" && shift == BENCH_SHIFT && ser > 0.01) begin
+      failures++;
+      $display("FAIL multipath, seed %0d: %0.4f of the data symbols in error at shift %0d", seed, ser, shift);
+    end
+  endfunction
+
+  initial begin
+    int segments;
+    if (!$value$plusargs("segments=%d", segments))
+      segments = 626;
+    for (int seed = 1; seed <= 4; seed++)
+      for (int shift = 4; shift <= 14; shift++) begin
+        run("multipath", seed, 0, shift, segments);
+        run("clean", seed, 1, shift, segments);
+      end
+    if (failures == 0)
+      $display("PASS tap_adaptation_tb");
+    else
+      $fatal(1, "FAIL tap_adaptation_tb: %0d failures", failures);
+    $finish;
+  end
+
+endmodule
