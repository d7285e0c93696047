`timescale 1ns/1ps

// The update terms of the tap update (specification, Tap update) against the
// rounded rule of release 1.1, computed here in real arithmetic: a value v at
// shift m gives v / 2**m rounded to nearest, ties away from zero. Every 10-bit
// sample and every 4-bit reference r, as 64 r, at every shift from 0 to 15:
//
//   - dfe_core: the step of every feedforward lane and feedback slot of the
//     tap file, up and down, with the shifts, the update operands and the
//     stepped taps forced while the core rests in reset;
//   - the model: the terms that channel_model computes at its three places,
//     x_step and r_step from the delay lines before a run and r_step of each
//     new reference during it, for runs whose delay lines hold the values.
//
// Shift 15 must also leave every tap of the model where it was.
module tap_rounding_tb;

  import demod_model_pkg::*;

  localparam int LANES    = 6;
  localparam int FB_SLOTS = 2 * LANES;
  localparam int SAMPLES  = 1024;
  localparam int LEVELS   = 16;
  localparam int SHIFTS   = 16;
  localparam int X_LINE   = FF_HISTORY + SEGMENT_LENGTH;

  logic clk;
  logic rst_n;

  dfe_core #(
    .LANES(LANES)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (1'b0),
    .restart           (1'b0),
    .run_start         (1'b0),
    .run_field         (1'b0),
    .run_gap           (1'b0),
    .run_mu_ff         (4'd0),
    .run_mu_fb         (4'd0),
    .run_done          (),
    .busy              (),
    .sample_valid      (1'b0),
    .sample_data       (10'd0),
    .sample_ready      (),
    .soft_valid        (),
    .soft_value        (),
    .soft_data         (),
    .soft_segment_start(),
    .soft_field        (),
    .soft_gap          (),
    .ctx_shift         (1'b0),
    .ctx_in            (64'd0),
    .ctx_out           ()
  );

  // the places checked, each with the values that it must have seen at every shift
  typedef enum int {RTL_FF, RTL_FB, MODEL_X, MODEL_R_LINE, MODEL_R_RUN} place_t;
  localparam int PLACES = 5;
  localparam string PLACE_NAME [PLACES] = '{"dfe_core feedforward step", "dfe_core feedback step",
                                            "model x_step", "model r_step of the line",
                                            "model r_step of a new reference"};

  bit seen [PLACES][SHIFTS][SAMPLES];
  int checked [PLACES];
  int differ [PLACES];
  int mismatches;

  // the rule: magnitude / 2**shift, plus one half, rounded down, with the sign back
  function automatic int rule(int value, int shift);
    real magnitude;
    magnitude = $floor(real'(value < 0 ? -value : value) / (2.0 ** shift) + 0.5);
    return value < 0 ? -$rtoi(magnitude) : $rtoi(magnitude);
  endfunction

  // the rule itself: within one half of the exact quotient, a tie away from zero,
  // and the term of -v the negative of that of v
  function automatic void check_rule();
    for (int shift = 0; shift < SHIFTS; shift++)
      for (int value = -512; value < 512; value++) begin
        int scaled;
        scaled = rule(value, shift) * (1 << shift);
        if (2 * (scaled > value ? scaled - value : value - scaled) > (1 << shift) ||
            (2 * (value - scaled) == (1 << shift) && value > 0) ||
            (2 * (scaled - value) == (1 << shift) && value < 0) ||
            (value > -512 && rule(-value, shift) != -rule(value, shift)))
          $fatal(1, "tap_rounding_tb: the bench's rule gives %0d for %0d at shift %0d", rule(value, shift), value, shift);
      end
  endfunction

  // value is the operand: a sample, or 64 r for a reference r
  function automatic void check_term(place_t place, int shift, int value, int term, string where);
    checked[place]++;
    seen[place][shift][place inside {RTL_FB, MODEL_R_LINE, MODEL_R_RUN} ? value / 64 + 8 : value + 512] = 1;
    if (term != rule(value, shift)) begin
      mismatches++;
      differ[place]++;
      if (differ[place] <= 3)
        $display("FAIL %s%s at shift %0d: %0d gives %0d, the rule %0d", PLACE_NAME[place], where, shift, value,
                 term, rule(value, shift));
    end
  endfunction

  // dfe_core: what a tap moves by. The tap file's update operand, the taps
  // of the bank being stepped, is forced to 0, so that its stepped word
  // holds +term for a step up and -term for a step down, whatever part of
  // the term the core and the tap file each make. Lane i takes the 10-bit sample n + 170 i and
  // slot q the 4-bit reference n + q, both modulo their range, so that each
  // lane and each slot sees every value as n runs.
  task automatic check_rtl(int shift);
    logic [9:0] samples [LANES];
    logic [3:0] references [FB_SLOTS];
    string direction;

    force dut.mu_ff = 4'(shift);
    force dut.mu_fb = 4'(shift);
    for (int down = 0; down < 2; down++) begin
      force dut.step_down = 1'(down);
      if (down)
        direction = "down";
      else
        direction = "up";
      for (int n = 0; n < SAMPLES; n++) begin
        for (int i = 0; i < LANES; i++)
          samples[i] = 10'((n + 170 * i) % SAMPLES);
        for (int q = 0; q < FB_SLOTS; q++)
          references[q] = 4'((n + q) % LEVELS);
        force dut.update_sample = samples;
        force dut.update_reference = references;
        #1;
        for (int i = 0; i < LANES; i++)
          check_term(RTL_FF, shift, int'($signed(samples[i])), moved(i, down),
                     $sformatf(" of lane %0d, %s", i, direction));
        if (n < LEVELS)
          for (int q = 0; q < FB_SLOTS; q++)
            check_term(RTL_FB, shift, 64 * int'($signed(references[q])), moved(LANES + q, down),
                       $sformatf(" of slot %0d, %s", q, direction));
      end
    end
  endtask

  // the step of tap slot s, signed as the term
  function automatic int moved(int s, int down);
    int tap;
    tap = int'($signed(dut.u_tap_file.stepped[16 * s +: 16]));
    return down ? -tap : tap;
  endfunction

  // the model: the run of a new channel_model whose delay lines hold the
  // samples ((i + 858 pass) mod 1024) - 512 and the references (i mod 16) - 8
  function automatic void check_model(int shift, int pass);
    channel_model model;
    int x_in [X_LINE];
    int r_in [FB_HISTORY];
    int ff_before [FF_TAPS];
    int fb_before [FB_TAPS + 1];

    model = new();
    model.set_steps(shift, shift);
    for (int i = 0; i < X_LINE; i++) begin
      x_in[i] = (i + X_LINE * pass) % SAMPLES - 512;
      model.x_line[i] = x_in[i];
    end
    for (int i = 0; i < FB_HISTORY; i++) begin
      r_in[i] = i % LEVELS - 8;
      model.r_line[i] = r_in[i];
    end
    ff_before = model.ff_tap;
    fb_before = model.fb_tap;
    model.process_segment();

    foreach (x_in[i])
      check_term(MODEL_X, shift, x_in[i], model.x_step[i], "");
    foreach (r_in[i])
      check_term(MODEL_R_LINE, shift, 64 * r_in[i], model.r_step[i], "");
    for (int i = FB_HISTORY; i < FB_HISTORY + SEGMENT_LENGTH; i++)
      check_term(MODEL_R_RUN, shift, 64 * model.r_line[i], model.r_step[i], "");

    if (shift == 15 && (model.ff_tap != ff_before || model.fb_tap != fb_before)) begin
      mismatches++;
      $display("FAIL model at shift 15: the taps moved");
    end
  endfunction

  initial begin
    int missing;

    mismatches = 0;
    clk = 1'b0;
    rst_n = 1'b0;
    check_rule();
    #1;
    force dut.u_tap_file.update_group = '0;

    for (int shift = 0; shift < SHIFTS; shift++) begin
      check_rtl(shift);
      check_model(shift, 0);
      check_model(shift, 1);
    end

    // every sample at every shift, in every lane for the core; every reference
    // in every slot; the references of a run are those that its decisions give
    missing = 0;
    for (int place = 0; place < PLACES; place++) begin
      int values;
      values = 0;
      for (int shift = 0; shift < SHIFTS; shift++)
        foreach (seen[place][shift][v])
          values += seen[place][shift][v];
      $display("%-32s %6d terms, %6d differ from the rule, %5d values and shifts", PLACE_NAME[place],
               checked[place], differ[place], values);
      if (place != MODEL_R_RUN && values != SHIFTS * (place inside {RTL_FB, MODEL_R_LINE} ? LEVELS : SAMPLES)) begin
        missing++;
        $display("FAIL %s: %0d of the values and shifts not reached", PLACE_NAME[place],
                 SHIFTS * (place inside {RTL_FB, MODEL_R_LINE} ? LEVELS : SAMPLES) - values);
      end
    end

    if (mismatches == 0 && missing == 0)
      $display("PASS tap_rounding_tb: every term of the core and the model follows the rounded rule");
    else
      $fatal(1, "tap_rounding_tb: %0d terms differ from the rule, %0d places not covered", mismatches, missing);
    $finish;
  end

endmodule
