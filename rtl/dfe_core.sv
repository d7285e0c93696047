module dfe_core #(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        restart,
  input  logic        run_start,
  input  logic        run_field,
  input  logic        run_gap,
  input  logic [3:0]  run_mu_ff,
  input  logic [3:0]  run_mu_fb,
  output logic        run_done,
  output logic        busy,
  input  logic        sample_valid,
  input  logic [9:0]  sample_data,
  output logic        sample_ready,
  output logic        soft_valid,
  output logic [7:0]  soft_value,
  output logic        soft_data,
  output logic        soft_segment_start,
  output logic        soft_field,
  output logic        soft_gap,
  input  logic        ctx_shift,
  input  logic [63:0] ctx_in,
  output logic [63:0] ctx_out
);

  localparam int CYCLES      = 24 / LANES;
  localparam int FB_SLOTS    = 2 * LANES;
  localparam int FF_LENGTH   = 26;
  localparam int FB_LENGTH   = 49;
  localparam int LAST_SYMBOL = demod_pkg::SEGMENT_SYMBOLS - 1;

  // context chain. The tap file holds the low words of every chain bit,
  // CYCLES words for each 64 bits of a tap bank, and the delay lines
  // and run state take the words above, bit by bit. Bits left over travel
  // through the lane term registers, whose contents are not needed between
  // runs.
  localparam int WORDS         = demod_pkg::DFE_CTX_WORDS;
  localparam int POSITION_BITS = 48 * LANES;
  localparam int LINE_BITS     = 64 * WORDS - CYCLES * POSITION_BITS;
  localparam int STATE_BITS    = 10 * FF_LENGTH + 4 * (FB_LENGTH + 1) + 4;
  localparam int TERM_BITS     = 36 * LANES;
  localparam int CARRY_BITS    = LINE_BITS - STATE_BITS;

  // A restart shifts in zeros but for bit 14 of f[16]. Its bank, 16 / LANES,
  // stands (16 / LANES + 1) % CYCLES places after the read bank between runs.
  localparam int MAIN_INDEX = 16 * (16 % LANES) + 14;
  localparam int MAIN_LANE  = MAIN_INDEX % 64;
  localparam int MAIN_WORD  = CYCLES * (MAIN_INDEX / 64) + (16 / LANES + 1) % CYCLES;

  function automatic int tap_words(int lane);
    return CYCLES * ((POSITION_BITS - 1 - lane) / 64 + 1);
  endfunction

  function automatic int line_start(int lane);
    int start;
    start = 0;
    for (int b = 0; b < lane; b++)
      start += WORDS - tap_words(b);
    return start;
  endfunction

  // run control
  logic                run_busy;
  logic                running;
  logic                updating;
  logic                deciding;
  logic [CYCLES-1:0]   phase;
  logic [9:0]          update_symbol;
  logic [3:0]          mu_ff;
  logic [3:0]          mu_fb;
  logic [4:0]          restart_count;
  logic                main_word;

  logic start;
  logic restarting;
  logic chain_shift;
  logic [63:0] chain_in;
  logic advance;
  logic turn;
  logic take_sample;
  logic boundary;
  logic decide;

  assign start       = run_start & ~busy;
  assign restarting  = (restart_count != 5'd0);
  assign chain_shift = ctx_shift | restarting;
  assign main_word   = (restart_count == 5'(WORDS - MAIN_WORD));
  assign chain_in    = restarting ? {63'd0, main_word} << MAIN_LANE : ctx_in;

  assign sample_ready = running & phase[0] & updating;
  assign advance      = running & ~(sample_ready & ~sample_valid);
  assign turn         = advance & updating;
  assign take_sample  = advance & phase[0] & updating;
  assign boundary     = advance & phase[CYCLES-1] & updating;
  assign decide       = advance & phase[2] & deciding;

  assign busy = run_busy | restarting;

  // datapath state
  logic signed [9:0]  ff_line [FF_LENGTH];
  logic signed [3:0]  newest;
  logic signed [3:0]  reference_line [FB_LENGTH];
  logic               step_down;
  logic               error_latest;
  logic               previous_field;
  logic               primed;
  logic [TERM_BITS-1:0] terms;
  logic signed [19:0] partial_sum;
  logic signed [16:0] multiple [8];

  logic [LINE_BITS-1:0] line_view;
  logic [LINE_BITS-1:0] line_next;
  logic [63:0]          tap_chain_in;

  // clock gates
  logic step_clk;
  logic symbol_clk;
  logic training_clk;
  logic decision_clk;
  logic sample_clk;
  logic reference_clk;
  logic lane_clk;
  logic multiple_clk;

  clock_gate u_step_gate (
    .clk        (clk),
    .enable     (start),
    .test_enable(test_enable),
    .gated_clk  (step_clk)
  );

  clock_gate u_symbol_gate (
    .clk        (clk),
    .enable     (start | boundary),
    .test_enable(test_enable),
    .gated_clk  (symbol_clk)
  );

  clock_gate u_training_gate (
    .clk        (clk),
    .enable     (start | decide),
    .test_enable(test_enable),
    .gated_clk  (training_clk)
  );

  clock_gate u_decision_gate (
    .clk        (clk),
    .enable     (decide),
    .test_enable(test_enable),
    .gated_clk  (decision_clk)
  );

  clock_gate u_sample_gate (
    .clk        (clk),
    .enable     (take_sample | chain_shift),
    .test_enable(test_enable),
    .gated_clk  (sample_clk)
  );

  clock_gate u_reference_gate (
    .clk        (clk),
    .enable     (boundary | chain_shift),
    .test_enable(test_enable),
    .gated_clk  (reference_clk)
  );

  clock_gate u_lane_gate (
    .clk        (clk),
    .enable     (advance | chain_shift),
    .test_enable(test_enable),
    .gated_clk  (lane_clk)
  );

  clock_gate u_multiple_gate (
    .clk        (clk),
    .enable     (advance & phase[0]),
    .test_enable(test_enable),
    .gated_clk  (multiple_clk)
  );

  // tap data for the read and update groups, selected by phase. The lanes
  // read group phase - 1 and the update steps group phase. Samples enter at
  // the end of phase 0 and references at the end of phase CYCLES - 1.
  logic [9:0]  read_sample [LANES];
  logic [9:0]  update_sample [LANES];
  logic [3:0]  read_reference [FB_SLOTS];
  logic [3:0]  update_reference [FB_SLOTS];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      read_sample[i]   = '0;
      update_sample[i] = '0;
      for (int p = 0; p < CYCLES; p++) begin
        read_sample[i] = read_sample[i] | ({10{phase[p]}} & ff_line[((p + CYCLES - 1) % CYCLES) * LANES + i]);
        if (p == 0)
          update_sample[i] = update_sample[i] | ({10{phase[p]}} & ff_line[i + 1]);
        else
          update_sample[i] = update_sample[i] | ({10{phase[p]}} & ff_line[p * LANES + i + 2]);
      end
    end
  end

  // feedback group g holds taps b[j] with j - 1 = ((g + 1) % CYCLES) * FB_SLOTS
  // + slot, so b[1] is in the group read at phase 0. Its lane term is 0,
  // since the slicer adds it from the newest reference.
  always_comb begin
    for (int q = 0; q < FB_SLOTS; q++) begin
      read_reference[q]   = '0;
      update_reference[q] = '0;
      for (int p = 0; p < CYCLES; p++) begin
        if (p != 0)
          read_reference[q] = read_reference[q] | ({4{phase[p]}} & reference_line[p * FB_SLOTS + q - 1]);
        else if (q != 0)
          read_reference[q] = read_reference[q] | ({4{phase[p]}} & reference_line[q]);
        update_reference[q] = update_reference[q] | ({4{phase[p]}} & reference_line[((p + 1) % CYCLES) * FB_SLOTS + q + 1]);
      end
    end
  end

  // step sizes, 15 freezes
  // The shifted term is rounded to nearest with ties away from zero, so that
  // a sample and its negative move a tap by opposite steps. The rounding bit
  // enters the tap adder as its carry.
  function automatic logic round_up(
    input logic signed [9:0] value,
    input logic [3:0]        shift
  );
    logic signed [15:0] wide;
    logic [15:0]        below_half;
    wide       = 16'(value);
    below_half = ((16'd1 << shift) - 16'd1) >> 1;
    return (shift != 4'd0) && wide[shift-4'd1] && (|(wide & below_half) || !wide[15]);
  endfunction

  logic signed [9:0]  step_ff [LANES];
  logic signed [9:0]  step_fb [FB_SLOTS];
  logic [LANES-1:0]   round_ff;
  logic [FB_SLOTS-1:0] round_fb;
  logic signed [9:0]  scaled_reference [FB_SLOTS];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      step_ff[i]  = (mu_ff == 4'd15) ? 10'sd0 : $signed(update_sample[i]) >>> mu_ff;
      round_ff[i] = (mu_ff != 4'd15) && round_up($signed(update_sample[i]), mu_ff);
    end
    for (int q = 0; q < FB_SLOTS; q++) begin
      scaled_reference[q] = {update_reference[q], 6'd0};
      step_fb[q]  = (mu_fb == 4'd15) ? 10'sd0 : scaled_reference[q] >>> mu_fb;
      round_fb[q] = (mu_fb != 4'd15) && round_up(scaled_reference[q], mu_fb);
    end
  end

  // tap file
  logic signed [15:0] read_ff [LANES];
  logic signed [15:0] read_fb [FB_SLOTS];

  dfe_tap_file #(
    .LANES(LANES)
  ) u_tap_file (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .update     (turn),
    .step_down  (step_down),
    .step_ff    (step_ff),
    .step_fb    (step_fb),
    .round_ff   (round_ff),
    .round_fb   (round_fb),
    .chain_shift(chain_shift),
    .chain_in   (tap_chain_in),
    .chain_out  (ctx_out),
    .read_ff    (read_ff),
    .read_fb    (read_fb)
  );

  // lanes
  logic [TERM_BITS-1:0] term_next;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic signed [15:0] tap_fb [2];
    logic signed [3:0]  reference [2];
    logic signed [17:0] term_ff;
    logic signed [17:0] term_fb;

    assign tap_fb[0]    = read_fb[2*i];
    assign tap_fb[1]    = read_fb[2*i+1];
    assign reference[0] = read_reference[2*i];
    assign reference[1] = read_reference[2*i+1];

    dfe_lane u_lane (
      .tap_ff   (read_ff[i]),
      .sample   (read_sample[i]),
      .tap_fb   (tap_fb),
      .reference(reference),
      .term_ff  (term_ff),
      .term_fb  (term_fb)
    );

    assign term_next[36*i +: 36] = {term_fb, term_ff};
  end

  // group sum, restarted with group 0 at phase 2
  logic signed [19:0] group_sum;
  logic signed [19:0] partial_next;

  always_comb begin
    group_sum = '0;
    for (int i = 0; i < LANES; i++) begin
      group_sum = group_sum + 20'($signed(terms[36*i +: 18]));
      group_sum = group_sum + 20'($signed(terms[36*i+18 +: 18]));
    end
    partial_next = (phase[2] ? 20'sd0 : partial_sum) + group_sum;
  end

  // odd multiples of b[1], shifted as the feedback terms are
  logic signed [16:0] multiple_next [8];

  always_comb begin
    for (int c = 0; c < 8; c++)
      multiple_next[c] = 17'((read_fb[0] * ((c < 4) ? 2 * c + 1 : 2 * c - 15)) >>> 2);
  end

  // decision
  logic signed [3:0] reference_new;
  logic              error_new;
  logic signed [7:0] soft_new;
  logic              train_known;
  logic              train_plus;
  logic              has_position;
  logic              position_start;
  logic              position_field;
  logic              position_data;
  logic              position_gap;
  logic              last;

  dfe_slicer u_slicer (
    .partial_sum   (partial_sum),
    .multiple      (multiple),
    .previous      (newest),
    .train_known   (train_known),
    .train_plus    (train_plus),
    .reference     (reference_new),
    .error_positive(error_new),
    .soft_level    (soft_new)
  );

  dfe_training u_training (
    .clk           (training_clk),
    .rst_n         (rst_n),
    .start         (start),
    .run_field     (run_field),
    .run_gap       (run_gap),
    .previous_field(previous_field),
    .primed        (primed),
    .decide        (decide),
    .train_known   (train_known),
    .train_plus    (train_plus),
    .has_position  (has_position),
    .segment_start (position_start),
    .field         (position_field),
    .data          (position_data),
    .gap           (position_gap),
    .last          (last)
  );

  // chain view of the delay lines and run state. Each bit of a line runs
  // up the chain from its oldest entry, so that the chain and the line
  // shift through the same flops wherever a chain bit holds both.
  function automatic int sample_index(int k, int j);
    return FF_LENGTH * j + FF_LENGTH - 1 - k;
  endfunction

  function automatic int reference_index(int k, int j);
    return FF_LENGTH * 10 + (FB_LENGTH + 1) * j + FB_LENGTH - 1 - k;
  endfunction

  always_comb begin
    for (int j = 0; j < 10; j++)
      for (int k = 0; k < FF_LENGTH; k++)
        line_view[sample_index(k, j)] = ff_line[k][j];
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < FB_LENGTH; k++)
        line_view[reference_index(k, j)] = reference_line[k][j];
      line_view[reference_index(-1, j)] = newest[j];
    end
    line_view[STATE_BITS-4] = step_down;
    line_view[STATE_BITS-3] = error_latest;
    line_view[STATE_BITS-2] = previous_field;
    line_view[STATE_BITS-1] = primed;
    line_view[STATE_BITS +: CARRY_BITS] = terms[CARRY_BITS-1:0];
  end

  for (genvar b = 0; b < 64; b++) begin : g_chain
    localparam int START  = line_start(b);
    localparam int LENGTH = WORDS - tap_words(b);

    assign tap_chain_in[b] = line_view[START];
    assign line_next[START +: LENGTH] = {chain_in[b], line_view[START + 1 +: LENGTH - 1]};
  end

  // feedforward line
  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < FF_LENGTH; k++)
        ff_line[k] <= '0;
    end else if (chain_shift) begin
      for (int j = 0; j < 10; j++)
        for (int k = 0; k < FF_LENGTH; k++)
          ff_line[k][j] <= line_next[sample_index(k, j)];
    end else begin
      ff_line[0] <= sample_data;
      for (int k = 1; k < FF_LENGTH; k++)
        ff_line[k] <= ff_line[k-1];
    end
  end

  // feedback line and the error sign for the next symbol's update. With
  // four cycles a symbol the decision of two symbols back is already
  // registered here, with three it is made in this cycle.
  always_ff @(posedge reference_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < FB_LENGTH; k++)
        reference_line[k] <= '0;
      step_down <= 1'b0;
    end else if (chain_shift) begin
      for (int j = 0; j < 4; j++)
        for (int k = 0; k < FB_LENGTH; k++)
          reference_line[k][j] <= line_next[reference_index(k, j)];
      step_down <= line_next[STATE_BITS-4];
    end else begin
      reference_line[0] <= decide ? reference_new : newest;
      for (int k = 1; k < FB_LENGTH; k++)
        reference_line[k] <= reference_line[k-1];
      step_down <= decide ? error_new : error_latest;
    end
  end

  // lane terms, partial sum and decision registers
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      terms          <= '0;
      partial_sum    <= '0;
      newest         <= '0;
      error_latest   <= 1'b0;
      previous_field <= 1'b0;
      primed         <= 1'b0;
    end else begin
      terms       <= term_next;
      partial_sum <= partial_next;
      if (chain_shift) begin
        terms[CARRY_BITS-1:0] <= line_next[STATE_BITS +: CARRY_BITS];
        for (int j = 0; j < 4; j++)
          newest[j] <= line_next[reference_index(-1, j)];
        error_latest          <= line_next[STATE_BITS-3];
        previous_field        <= line_next[STATE_BITS-2];
        primed                <= line_next[STATE_BITS-1];
      end else begin
        if (decide) begin
          newest       <= reference_new;
          error_latest <= error_new;
        end
        if (decide & last) begin
          previous_field <= position_field;
          primed         <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge multiple_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 8; c++)
        multiple[c] <= '0;
    end else begin
      multiple <= multiple_next;
    end
  end

  // step sizes of the run
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      mu_ff <= '0;
      mu_fb <= '0;
    end else begin
      mu_ff <= run_mu_ff;
      mu_fb <= run_mu_fb;
    end
  end

  // symbol count of the update
  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n)
      update_symbol <= '0;
    else if (start)
      update_symbol <= '0;
    else
      update_symbol <= update_symbol + 10'd1;
  end

  // run control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_busy      <= 1'b0;
      running       <= 1'b0;
      updating      <= 1'b0;
      deciding      <= 1'b0;
      phase         <= '0;
      restart_count <= '0;
    end else begin
      if (restart & ~busy)
        restart_count <= 5'(WORDS);
      else if (restarting)
        restart_count <= restart_count - 5'd1;

      if (start) begin
        run_busy      <= 1'b1;
        running       <= 1'b1;
        updating      <= 1'b1;
        deciding      <= 1'b0;
        phase         <= CYCLES'(1);
      end else begin
        if (run_done)
          run_busy <= 1'b0;
        if (advance)
          phase <= {phase[CYCLES-2:0], phase[CYCLES-1]};
        if (boundary) begin
          deciding <= 1'b1;
          if (update_symbol == 10'(LAST_SYMBOL))
            updating <= 1'b0;
        end
        if (decide & last) begin
          running  <= 1'b0;
          deciding <= 1'b0;
          phase    <= '0;
        end
      end
    end
  end

  // soft output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_done   <= 1'b0;
      soft_valid <= 1'b0;
    end else begin
      run_done   <= decide & last;
      soft_valid <= decide & has_position;
    end
  end

  always_ff @(posedge decision_clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_value         <= '0;
      soft_data          <= 1'b0;
      soft_segment_start <= 1'b0;
      soft_field         <= 1'b0;
      soft_gap           <= 1'b0;
    end else begin
      soft_value         <= soft_new;
      soft_data          <= position_data;
      soft_segment_start <= position_start;
      soft_field         <= position_field;
      soft_gap           <= position_gap;
    end
  end

endmodule
