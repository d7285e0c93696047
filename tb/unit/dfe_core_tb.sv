`timescale 1ns/1ps

module dfe_core_tb;

  parameter int LANES = 6;

  localparam int CYCLES      = 24 / LANES;
  localparam int SEGMENT     = 832;
  localparam int MAIN_TAP    = 16;
  localparam int CTX_WORDS   = demod_pkg::DFE_CTX_WORDS;
  localparam int MAX_SAMPLES = 16 * SEGMENT;
  localparam int MAX_SOFT    = 16 * SEGMENT;

  // inputs change this long after a rising edge
  localparam real DRIVE_NS = 1.0;

  logic        clk;
  logic        rst_n;
  logic        restart;
  logic        run_start;
  logic        run_field;
  logic        run_gap;
  logic [3:0]  run_mu_ff;
  logic [3:0]  run_mu_fb;
  logic        run_done;
  logic        busy;
  logic        sample_valid;
  logic [9:0]  sample_data;
  logic        sample_ready;
  logic        soft_valid;
  logic [7:0]  soft_value;
  logic        soft_data;
  logic        soft_segment_start;
  logic        soft_field;
  logic        soft_gap;
  logic        ctx_shift;
  logic [63:0] ctx_in;
  logic [63:0] ctx_out;

  dfe_core #(
    .LANES(LANES)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (1'b0),
    .restart           (restart),
    .run_start         (run_start),
    .run_field         (run_field),
    .run_gap           (run_gap),
    .run_mu_ff         (run_mu_ff),
    .run_mu_fb         (run_mu_fb),
    .run_done          (run_done),
    .busy              (busy),
    .sample_valid      (sample_valid),
    .sample_data       (sample_data),
    .sample_ready      (sample_ready),
    .soft_valid        (soft_valid),
    .soft_value        (soft_value),
    .soft_data         (soft_data),
    .soft_segment_start(soft_segment_start),
    .soft_field        (soft_field),
    .soft_gap          (soft_gap),
    .ctx_shift         (ctx_shift),
    .ctx_in            (ctx_in),
    .ctx_out           (ctx_out)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // reference computation, one channel at a time, straight from the formulas
  int ff_tap   [2][24];
  int fb_tap   [2][49];
  int x_stream [2][MAX_SAMPLES];
  int r_stream [2][MAX_SAMPLES];
  bit e_minus  [2][MAX_SAMPLES];
  int count    [2];
  bit seg_field [2][16];
  bit seg_gap   [2][16];
  int pn_symbol [511];

  // expected soft outputs of each channel, in order
  int expect_value [2][MAX_SOFT];
  bit expect_data  [2][MAX_SOFT];
  bit expect_start [2][MAX_SOFT];
  bit expect_field [2][MAX_SOFT];
  bit expect_gap   [2][MAX_SOFT];
  int expect_count [2];
  int checked_count [2];

  int errors;
  int outputs_checked;

  // corner cases reached by the reference computation
  int saturated_high;
  int saturated_low;
  int wrapped_sums;
  int clipped_decisions;
  int clipped_soft;
  int trained_symbols;

  function automatic int sat16(int value);
    if (value > 32767)
      saturated_high++;
    if (value < -32768)
      saturated_low++;
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  // update term of release 1.1: value / 2**shift rounded to nearest, ties
  // away from zero
  function automatic int update_term(int value, int shift);
    if (shift == 0)
      return value;
    if (value < 0)
      return -((-value + (1 << (shift - 1))) >> shift);
    return (value + (1 << (shift - 1))) >> shift;
  endfunction

  function automatic int x_at(int ch, int n);
    return (n < 0) ? 0 : x_stream[ch][n];
  endfunction

  function automatic int r_at(int ch, int n);
    return (n < 0) ? 0 : r_stream[ch][n];
  endfunction

  function automatic void reset_channel(int ch);
    for (int k = 0; k < 24; k++)
      ff_tap[ch][k] = 0;
    ff_tap[ch][16] = 16384;
    for (int j = 0; j <= 48; j++)
      fb_tap[ch][j] = 0;
    count[ch] = 0;
    expect_count[ch] = 0;
    checked_count[ch] = 0;
  endfunction

  function automatic void build_pn();
    bit [8:0] p;
    p = 9'b000000010;
    for (int i = 0; i < 511; i++) begin
      pn_symbol[i] = p[8] ? 5 : -5;
      p = {p[7:0], p[8] ^ p[7] ^ p[5] ^ p[4] ^ p[2] ^ p[1]};
    end
  endfunction

  function automatic void model_sample(int ch, int x, int mu_ff, int mu_fb);
    int n;
    int s;
    int sum;
    int y;
    int q;
    int r;
    int position;
    int segment;
    bit field;
    bit known;
    int v;

    n = count[ch];
    x_stream[ch][n] = x;

    if (n >= 2) begin
      s = e_minus[ch][n-2] ? -1 : 1;
      if (mu_ff != 15)
        for (int k = 0; k < 24; k++)
          ff_tap[ch][k] = sat16(ff_tap[ch][k] - s * update_term(x_at(ch, n - 2 - k), mu_ff));
      if (mu_fb != 15)
        for (int j = 1; j <= 48; j++)
          fb_tap[ch][j] = sat16(fb_tap[ch][j] - s * update_term(64 * r_at(ch, n - 2 - j), mu_fb));
    end

    sum = 0;
    for (int k = 0; k < 24; k++)
      sum += (ff_tap[ch][k] * x_at(ch, n - k)) >>> 8;
    for (int j = 1; j <= 48; j++)
      sum += (fb_tap[ch][j] * r_at(ch, n - j)) >>> 2;
    y = sum & 32'h000f_ffff;
    if (y >= 32'h0008_0000)
      y -= 32'h0010_0000;
    if (y != sum)
      wrapped_sums++;

    q = y >>> 13;
    if (q < -4 || q > 3)
      clipped_decisions++;
    if (q < -4)
      q = -4;
    if (q > 3)
      q = 3;

    known = 0;
    position = 0;
    segment = 0;
    field = 0;
    r = 2 * q + 1;
    if (n >= MAIN_TAP) begin
      position = (n - MAIN_TAP) % SEGMENT;
      segment = (n - MAIN_TAP) / SEGMENT;
      field = seg_field[ch][segment];
      if (position < 4) begin
        known = 1;
        r = (position == 0 || position == 3) ? 5 : -5;
      end else if (field && position <= 514) begin
        known = 1;
        r = pn_symbol[position - 4];
      end
    end
    r_stream[ch][n] = r;
    e_minus[ch][n] = (y - 4096 * r) < 0;
    if (known)
      trained_symbols++;

    v = y >>> 9;
    if (v < -128 || v > 127)
      clipped_soft++;
    if (v < -128)
      v = -128;
    if (v > 127)
      v = 127;

    if (n >= MAIN_TAP) begin
      expect_value[ch][expect_count[ch]] = v;
      expect_data[ch][expect_count[ch]]  = !field && position >= 4;
      expect_start[ch][expect_count[ch]] = position == 0;
      expect_field[ch][expect_count[ch]] = field;
      expect_gap[ch][expect_count[ch]]   = seg_gap[ch][segment] && position == 0;
      expect_count[ch]++;
    end

    count[ch]++;
  endfunction

  // transmitted symbols and a short multipath channel
  int symbol_history [2][8];

  function automatic int random_level();
    return 2 * $urandom_range(7, 0) - 7;
  endfunction

  function automatic int channel_sample(int ch, int level);
    int x;
    for (int i = 7; i > 0; i--)
      symbol_history[ch][i] = symbol_history[ch][i-1];
    symbol_history[ch][0] = level;
    if (ch == 0)
      x = 64 * level + 21 * symbol_history[ch][1] - 12 * symbol_history[ch][3] + 6 * symbol_history[ch][6];
    else
      x = 58 * level - 17 * symbol_history[ch][2] + 9 * symbol_history[ch][5];
    x += $urandom_range(16, 0) - 8;
    if (x > 511)
      x = 511;
    if (x < -512)
      x = -512;
    return x;
  endfunction

  int segment_samples [SEGMENT];

  // a weak input (gain) needs a main tap beyond its range while the field
  // sync trains, so f[16] runs into a limit, upward for a positive gain and
  // downward for a negative one
  function automatic void make_segment(int ch, bit field, int gain);
    int level;
    for (int p = 0; p < SEGMENT; p++) begin
      if (p < 4)
        level = (p == 0 || p == 3) ? 5 : -5;
      else if (field && p <= 514)
        level = pn_symbol[p - 4];
      else
        level = random_level();
      segment_samples[p] = (gain != 0) ? gain * level : channel_sample(ch, level);
    end
  endfunction

  // soft output check and pacing
  int loaded;
  bit monitoring;
  longint last_soft_cycle;
  longint cycle;
  int stall_percent;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge clk) begin
    if (monitoring && soft_valid) begin
      if (cycle - last_soft_cycle < longint'(CYCLES) && last_soft_cycle >= 0) begin
        errors++;
        $display("%0t: soft outputs %0d cycles apart", $time, cycle - last_soft_cycle);
      end
      last_soft_cycle = cycle;
      if (checked_count[loaded] >= expect_count[loaded]) begin
        errors++;
        $display("%0t: channel %0d: soft output with none expected", $time, loaded);
      end else begin
        int i;
        i = checked_count[loaded];
        if (int'($signed(soft_value)) != expect_value[loaded][i] || soft_data != expect_data[loaded][i] ||
            soft_segment_start != expect_start[loaded][i] || soft_field != expect_field[loaded][i] ||
            soft_gap != expect_gap[loaded][i]) begin
          errors++;
          if (errors < 20)
            $display("%0t: channel %0d output %0d: got %0d data %0b start %0b field %0b gap %0b, expected %0d data %0b start %0b field %0b gap %0b",
                     $time, loaded, i, $signed(soft_value), soft_data, soft_segment_start, soft_field, soft_gap,
                     expect_value[loaded][i], expect_data[loaded][i], expect_start[loaded][i],
                     expect_field[loaded][i], expect_gap[loaded][i]);
        end
        checked_count[loaded]++;
        outputs_checked++;
      end
    end
  end

  // taps read straight from the banks of the tap file
  localparam int SLOTS    = 3 * LANES;
  localparam int FB_SLOTS = 2 * LANES;

  typedef enum int {RESET_TAPS, ROUND_TRIP, APART, ONE_HOT} check_t;
  localparam int CHECKS = 4;
  localparam string CHECK_NAME [CHECKS] = '{"taps after reset and restart", "taps kept across the chain",
                                            "turn apart from chain_shift", "one-hot pointer"};

  int failures [CHECKS];
  int kept_taps [2][CYCLES][SLOTS];
  int tap_sets_checked;

  // each check prints its own first errors, whatever the soft outputs do
  function automatic void fail(check_t check, string message);
    errors++;
    failures[check]++;
    if (failures[check] <= 10)
      $display("%0t: %s", $time, message);
  endfunction

  function automatic int tap_at(int group, int slot);
    return int'($signed(dut.u_tap_file.bank[group][16*slot +: 16]));
  endfunction

  function automatic string tap_name(int group, int slot);
    if (slot < LANES)
      return $sformatf("f[%0d]", group * LANES + slot);
    return $sformatf("b[%0d]", ((group + 1) % CYCLES) * FB_SLOTS + slot - LANES + 1);
  endfunction

  function automatic void check_reset_taps(string when);
    int expected;
    for (int g = 0; g < CYCLES; g++)
      for (int s = 0; s < SLOTS; s++) begin
        expected = (s < LANES && g * LANES + s == MAIN_TAP) ? 16384 : 0;
        if (tap_at(g, s) != expected)
          fail(RESET_TAPS, $sformatf("%s = %0d after %s, expected %0d", tap_name(g, s), tap_at(g, s), when, expected));
      end
    tap_sets_checked++;
  endfunction

  function automatic void keep_taps(int ch);
    for (int g = 0; g < CYCLES; g++)
      for (int s = 0; s < SLOTS; s++)
        kept_taps[ch][g][s] = tap_at(g, s);
  endfunction

  function automatic void check_kept_taps(int ch, string when);
    for (int g = 0; g < CYCLES; g++)
      for (int s = 0; s < SLOTS; s++)
        if (tap_at(g, s) != kept_taps[ch][g][s])
          fail(ROUND_TRIP, $sformatf("channel %0d: %s = %0d after %s, %0d before", ch, tap_name(g, s), tap_at(g, s),
                                     when, kept_taps[ch][g][s]));
    tap_sets_checked++;
  endfunction

  // The banks match release 1.1's ring only while the update and the chain
  // take turns and exactly one bank is read.
  always @(negedge clk) begin
    if (dut.turn && dut.chain_shift)
      fail(APART, "turn and chain_shift both asserted");
    if (!$onehot(dut.u_tap_file.pointer))
      fail(ONE_HOT, $sformatf("tap file pointer %b not one-hot", dut.u_tap_file.pointer));
  end

  // one segment run of the loaded channel
  task automatic run_segment(bit field, bit gap, int mu_ff, int mu_fb, int gain = 0);
    int index;
    int done_count;
    longint start_cycle;
    bit offered;
    bit taken;

    make_segment(loaded, field, gain);
    seg_field[loaded][count[loaded] / SEGMENT] = field;
    seg_gap[loaded][count[loaded] / SEGMENT] = gap;
    for (int p = 0; p < SEGMENT; p++)
      model_sample(loaded, segment_samples[p], mu_ff, mu_fb);

    @(posedge clk);
    #(DRIVE_NS);
    run_start = 1'b1;
    run_field = field;
    run_gap   = gap;
    run_mu_ff = 4'(mu_ff);
    run_mu_fb = 4'(mu_fb);
    start_cycle = cycle;
    @(posedge clk);
    #(DRIVE_NS);
    run_start = 1'b0;
    run_field = 1'bx;
    run_gap   = 1'bx;
    run_mu_ff = 4'bx;
    run_mu_fb = 4'bx;

    index = 0;
    done_count = 0;
    while (done_count == 0) begin
      offered = (index < SEGMENT) && ($urandom_range(99, 0) >= stall_percent);
      sample_valid = offered;
      sample_data  = offered ? 10'(segment_samples[index]) : 10'bx;
      @(negedge clk);
      taken = offered && sample_ready;
      if (!busy) begin
        errors++;
        $display("%0t: busy low during a run", $time);
      end
      if (run_done)
        done_count++;
      if (cycle - start_cycle > 4 * CYCLES * SEGMENT) begin
        errors++;
        $display("%0t: run did not finish", $time);
        break;
      end
      @(posedge clk);
      #(DRIVE_NS);
      if (taken)
        index++;
    end
    sample_valid = 1'b0;
    sample_data  = 10'bx;
    if (index != SEGMENT) begin
      errors++;
      $display("%0t: run took %0d samples", $time, index);
    end
    if (stall_percent == 0)
      $display("channel %0d: %0d cycles from run_start to run_done", loaded, cycle - start_cycle);

    @(negedge clk);
    if (run_done || busy) begin
      errors++;
      $display("%0t: run_done or busy still high after the run", $time);
    end
    if (checked_count[loaded] != expect_count[loaded]) begin
      errors++;
      $display("%0t: channel %0d: %0d soft outputs, expected %0d", $time, loaded, checked_count[loaded], expect_count[loaded]);
      checked_count[loaded] = expect_count[loaded];
    end
    @(posedge clk);
    #(DRIVE_NS);
  endtask

  // context switch through the chain, with idle cycles between words
  logic [63:0] saved [2][CTX_WORDS];

  task automatic switch_to(int ch);
    keep_taps(loaded);
    for (int w = 0; w < CTX_WORDS; w++) begin
      while ($urandom_range(3, 0) == 0) begin
        @(posedge clk);
        #(DRIVE_NS);
      end
      ctx_shift = 1'b1;
      ctx_in = saved[ch][w];
      saved[loaded][w] = ctx_out;
      @(posedge clk);
      #(DRIVE_NS);
      ctx_shift = 1'b0;
      ctx_in = 64'bx;
    end
    loaded = ch;
    check_kept_taps(ch, "the switch back");
  endtask

  // read the loaded context by passing it once round the chain, and give it
  // to the other channel too
  task automatic copy_context();
    keep_taps(loaded);
    for (int w = 0; w < CTX_WORDS; w++) begin
      while ($urandom_range(3, 0) == 0) begin
        @(posedge clk);
        #(DRIVE_NS);
      end
      ctx_shift = 1'b1;
      ctx_in = ctx_out;
      saved[0][w] = ctx_out;
      saved[1][w] = ctx_out;
      @(posedge clk);
      #(DRIVE_NS);
      ctx_shift = 1'b0;
      ctx_in = 64'bx;
    end
    check_kept_taps(loaded, "a pass round the chain");
    keep_taps(1 - loaded);
  endtask

  task automatic restart_core();
    @(posedge clk);
    #(DRIVE_NS);
    restart = 1'b1;
    @(posedge clk);
    #(DRIVE_NS);
    restart = 1'b0;
    do
      @(negedge clk);
    while (busy);
    check_reset_taps("the restart");
    @(posedge clk);
    #(DRIVE_NS);
    for (int ch = 0; ch < 2; ch++)
      reset_channel(ch);
    copy_context();
  endtask

  initial begin
    errors = 0;
    outputs_checked = 0;
    tap_sets_checked = 0;
    failures = '{default: 0};
    saturated_high = 0;
    saturated_low = 0;
    wrapped_sums = 0;
    clipped_decisions = 0;
    clipped_soft = 0;
    trained_symbols = 0;
    cycle = 0;
    monitoring = 0;
    last_soft_cycle = -1;
    loaded = 0;
    stall_percent = 0;
    build_pn();
    for (int ch = 0; ch < 2; ch++) begin
      reset_channel(ch);
      for (int i = 0; i < 8; i++)
        symbol_history[ch][i] = 0;
    end

    // a falling edge, so that two-state simulation applies the reset too
    rst_n        = 1'b1;
    restart      = 1'b0;
    run_start    = 1'b0;
    run_field    = 1'b0;
    run_gap      = 1'b0;
    run_mu_ff    = '0;
    run_mu_fb    = '0;
    sample_valid = 1'b0;
    sample_data  = '0;
    ctx_shift    = 1'b0;
    ctx_in       = '0;
    #(DRIVE_NS);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #(DRIVE_NS);
    rst_n = 1'b1;
    monitoring = 1;
    @(posedge clk);
    #(DRIVE_NS);
    check_reset_taps("reset");
    copy_context();

    // channel 0 trains on a field sync segment, then runs data
    run_segment(1'b1, 1'b1, 8, 8);
    stall_percent = 25;
    run_segment(1'b0, 1'b0, 8, 8);

    // channel 1 starts from the reset context
    switch_to(1);
    stall_percent = 0;
    run_segment(1'b0, 1'b1, 6, 7);
    stall_percent = 10;
    run_segment(1'b1, 1'b0, 6, 7);

    // channel 0 again: a gap, frozen taps, then the largest steps
    switch_to(0);
    run_segment(1'b0, 1'b1, 15, 15);
    run_segment(1'b0, 1'b0, 0, 0);
    run_segment(1'b0, 1'b0, 3, 1);

    // channel 1 again, with f[16] driven into both limits
    switch_to(1);
    run_segment(1'b0, 1'b0, 12, 4);
    run_segment(1'b1, 1'b0, 0, 15, 26);
    run_segment(1'b1, 1'b0, 0, 15, -26);
    run_segment(1'b1, 1'b0, 0, 15, -26);
    run_segment(1'b1, 1'b0, 15, 9);

    switch_to(0);
    run_segment(1'b1, 1'b0, 9, 9);

    // restart, then both channels from the reset state once more
    restart_core();
    stall_percent = 0;
    run_segment(1'b0, 1'b1, 8, 8);
    switch_to(1);
    run_segment(1'b1, 1'b1, 7, 7);
    switch_to(0);
    stall_percent = 30;
    run_segment(1'b1, 1'b0, 5, 10);

    repeat (10) @(posedge clk);
    $display("reference: %0d tap steps saturated high and %0d low, %0d wrapped sums, %0d clipped decisions, %0d clipped soft values, %0d training symbols",
             saturated_high, saturated_low, wrapped_sums, clipped_decisions, clipped_soft, trained_symbols);
    if (errors == 0)
      $display("PASS dfe_core_tb LANES=%0d: %0d soft outputs and %0d tap sets checked, no mismatch", LANES,
               outputs_checked, tap_sets_checked);
    else begin
      for (int c = 0; c < CHECKS; c++)
        if (failures[c] != 0)
          $display("%s: %0d errors", CHECK_NAME[c], failures[c]);
      $fatal(1, "dfe_core_tb LANES=%0d: %0d errors in %0d soft outputs and %0d tap sets", LANES, errors,
             outputs_checked, tap_sets_checked);
    end
    $finish;
  end

endmodule
