`timescale 1ns/1ps

// Adaptation of the model's equalizer at several step shifts: the multipath
// channel of the testbench's multipath run (echoes of 0.25, -0.15 and 0.1 at
// 2, 5 and 11 symbols, gain 0.85, noise 0.08) and the clean channel beside it
// (noise 0.1), from the sample sources of tb/demod_tb_pkg.sv with the seeds of
// channels 0 and 1 of that run. The bench knows no update rule: built with the
// model of one release, it gives that release's figures, and the same seeds
// give both releases the same stimulus.
//
// Over the second half of each run it prints, per channel, seed and shift
// (both shifts equal, as in the multipath run):
//   ser       data symbol decisions that differ from the transmitted level
//   training  training decisions that differ from their reference
//   mse_lsb   mean square of y - 4096 r, in LSB of y, r the reference of the
//             symbol (training symbol or decision); y is recomputed from the
//             segment's samples and references with the taps at its end, for
//             positions 48 to 831, where the model's delay lines still hold
//             every operand
//   ff, fb    every tap, averaged over the segment ends
// It passes when the recomputed y of position 831 is the model's own y at
// every segment end, and the shift of the multipath run, 5, adapts: at most
// 1% of the data symbols in error on the multipath channel with every seed.
module tap_adaptation_tb;

  import demod_model_pkg::*;
  import demod_tb_pkg::sample_source;

  localparam int SEGMENT = SEGMENT_LENGTH;
  localparam int FIRST_SCORED = FB_TAPS;
  localparam int BENCH_SHIFT = 5;

  int failures = 0;

  function automatic sample_source new_source(string kind, int seed, int channel);
    sample_source source;
    real taps[];
    source = new(seed * 131 + 17 * channel + 1, 1'b1, 312);
    if (kind == "multipath") begin
      taps = '{1.0, 0.0, 0.25, 0.0, 0.0, -0.15, 0.0, 0.0, 0.0, 0.0, 0.0, 0.1};
      source.set_channel(taps, 0.08, 0.85);
    end else begin
      taps = '{1.0};
      source.set_channel(taps, 0.1, 1.0);
    end
    return source;
  endfunction

  // y of position i of the segment just equalized, from the taps at its end
  function automatic int recomputed_y(channel_model model, int i);
    int sum;
    sum = 0;
    for (int k = 0; k < FF_TAPS; k++)
      sum += (model.ff_tap[k] * model.x_line[FF_HISTORY + i - k]) >>> 8;
    for (int j = 1; j <= FB_TAPS; j++)
      sum += (model.fb_tap[j] * model.r_line[FB_HISTORY + i - j]) >>> 2;
    return (sum <<< 12) >>> 12;
  endfunction

  function automatic void run(string kind, int seed, int channel, int shift, int segments);
    sample_source source;
    channel_model model;
    int level;
    bit seg;
    bit field;
    bit in_field;
    logic signed [9:0] x;
    int sent [2 * SEGMENT];
    bit sent_data [2 * SEGMENT];
    longint index;
    int position;
    int done;
    int window;
    longint data_symbols;
    longint symbol_errors;
    longint training_before;
    longint training_errors_before;
    real square_sum;
    longint scored;
    real ff_sum [FF_TAPS];
    real fb_sum [FB_TAPS + 1];
    real ser;
    real training;
    string line;

    source = new_source(kind, seed, channel);
    model = new();
    model.set_steps(shift, shift);
    model.set_enable(1'b1);
    window = segments / 2;
    index = 0;
    position = 0;
    in_field = 0;
    done = 0;
    data_symbols = 0;
    symbol_errors = 0;
    training_before = 0;
    training_errors_before = 0;
    square_sum = 0.0;
    scored = 0;
    foreach (ff_sum[k])
      ff_sum[k] = 0.0;
    foreach (fb_sum[j])
      fb_sum[j] = 0.0;

    while (done < segments) begin
      source.transmitter.next_symbol(level, seg, field);
      x = source.channel.next_sample(level);
      position = seg ? 0 : position + 1;
      in_field = seg ? field : in_field;
      sent[index % (2 * SEGMENT)] = level;
      sent_data[index % (2 * SEGMENT)] = position >= 4 && !in_field;
      model.push_sample(x, seg, field);
      index++;
      if (model.segments_done() == done)
        continue;
      done++;
      model.discard_bytes();
      if (done == segments - window) begin
        training_before = model.training_symbols();
        training_errors_before = model.training_errors();
      end
      if (recomputed_y(model, SEGMENT - 1) != model.latest_y()) begin
        failures++;
        $display("FAIL %s, seed %0d, shift %0d, segment %0d: y of position 831 recomputed as %0d, the model's %0d",
                 kind, seed, shift, done, recomputed_y(model, SEGMENT - 1), model.latest_y());
      end
      if (done <= segments - window)
        continue;

      // decisions of the segment before the one just equalized are complete
      for (longint p = index - 2 * SEGMENT; p < index - SEGMENT; p++)
        if (sent_data[p % (2 * SEGMENT)]) begin
          data_symbols++;
          if (model.decision_at(p) != sent[p % (2 * SEGMENT)])
            symbol_errors++;
        end
      for (int i = FIRST_SCORED; i < SEGMENT; i++) begin
        real error;
        error = real'(recomputed_y(model, i) - 4096 * model.r_line[FB_HISTORY + i]);
        square_sum += error * error;
        scored++;
      end
      foreach (ff_sum[k])
        ff_sum[k] += real'(model.ff_tap[k]);
      foreach (fb_sum[j])
        fb_sum[j] += real'(model.fb_tap[j]);
    end

    ser = real'(symbol_errors) / real'(data_symbols);
    training = real'(model.training_errors() - training_errors_before) /
               real'(model.training_symbols() - training_before);
    $display("FIGURE %s seed %0d shift %0d segments %0d ser %0.6f training %0.6f mse_lsb %0.0f", kind, seed, shift,
             segments, ser, training, square_sum / real'(scored));
    line = "";
    foreach (ff_sum[k])
      line = {line, $sformatf(" %0.2f", ff_sum[k] / window)};
    $display("FIGURE %s seed %0d shift %0d ff%s", kind, seed, shift, line);
    line = "";
    for (int j = 1; j <= FB_TAPS; j++)
      line = {line, $sformatf(" %0.2f", fb_sum[j] / window)};
    $display("FIGURE %s seed %0d shift %0d fb%s", kind, seed, shift, line);

    if (kind == "multipath" && shift == BENCH_SHIFT && ser > 0.01) begin
      failures++;
      $display("FAIL multipath, seed %0d: %0.4f of the data symbols in error at shift %0d", seed, ser, shift);
    end
  endfunction

  initial begin
    int segments;
    if (!$value$plusargs("segments=%d", segments))
      segments = 626;
    for (int seed = 1; seed <= 4; seed++)
      for (int shift = 4; shift <= 14; shift++) begin
        run("multipath", seed, 0, shift, segments);
        run("clean", seed, 1, shift, segments);
      end
    if (failures == 0)
      $display("PASS tap_adaptation_tb");
    else
      $fatal(1, "FAIL tap_adaptation_tb: %0d failures", failures);
    $finish;
  end

endmodule
