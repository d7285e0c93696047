`timescale 1ns / 1ps

// equalizer stand-in: takes 832 samples at one every C cycles, passes one soft
// value per sample, and keeps a context chain whose contents depend on the
// channel and on how many runs it has made, so that a wrong save, restore or
// copy shows up at the next run of that channel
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

  localparam int CYCLES  = (24 + LANES - 1) / LANES;
  localparam int WORDS   = demod_pkg::DFE_CTX_WORDS;
  localparam int LATENCY = 12;

  logic [63:0] chain [WORDS];
  int          runs [2];
  int          errors;
  int          taken;
  int          pause;
  int          tail;
  int          channel;
  int          restarting;
  bit          running;
  bit          stall;
  bit          field;
  bit          gap;

  function automatic logic [63:0] context_word(int c, int n, int i);
    if (n == 0)
      return {16'h4000, 16'(i), 32'hdfe0_0000};
    return {8'(8'hc0 + c), 8'(n), 16'(i), 32'(c * 977 + n * 131 + i * 7)};
  endfunction

  assign ctx_out      = chain[0];
  assign busy         = running || (restarting > 0);
  assign sample_ready = running && (taken < 832) && (pause == 0) && !stall;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < WORDS; i++)
        chain[i] <= context_word(0, 0, i);
      runs[0]            <= 0;
      runs[1]            <= 0;
      errors             <= 0;
      running            <= 1'b0;
      restarting         <= 0;
      taken              <= 0;
      pause              <= 0;
      tail               <= 0;
      run_done           <= 1'b0;
      soft_valid         <= 1'b0;
      soft_value         <= '0;
      soft_data          <= 1'b0;
      soft_segment_start <= 1'b0;
      soft_field         <= 1'b0;
      soft_gap           <= 1'b0;
    end else begin
      run_done           <= 1'b0;
      soft_valid         <= 1'b0;
      soft_segment_start <= 1'b0;

      // the reset context takes a cycle a word to load, as in the equalizer
      if (restart) begin
        if (running) begin
          $display("FAIL equalizer restart while running");
          errors <= errors + 1;
        end
        restarting <= WORDS;
        runs[0]    <= 0;
        runs[1]    <= 0;
      end else if (restarting > 0) begin
        restarting <= restarting - 1;
        for (int i = 0; i < WORDS - 1; i++)
          chain[i] <= chain[i + 1];
        chain[WORDS - 1] <= context_word(0, 0, WORDS - restarting);
      end

      if (ctx_shift) begin
        if (busy) begin
          $display("FAIL equalizer context shifted while running");
          errors <= errors + 1;
        end
        for (int i = 0; i < WORDS - 1; i++)
          chain[i] <= chain[i + 1];
        chain[WORDS - 1] <= ctx_in;
      end

      if (run_start) begin
        if (running) begin
          $display("FAIL run_start while the equalizer runs");
          errors <= errors + 1;
        end
        running <= 1'b1;
        taken   <= 0;
        pause   <= 0;
        field   <= run_field;
        gap     <= run_gap;
      end else if (running) begin
        if (pause > 0)
          pause <= pause - 1;
        if (sample_valid && sample_ready) begin
          if (taken == 0) begin
            int bad;
            bad = 0;
            channel <= sample_data[9];
            for (int i = 0; i < WORDS; i++) begin
              if (chain[i] !== context_word(sample_data[9], runs[sample_data[9]], i)) begin
                if (bad == 0)
                  $display("FAIL equalizer context word %0d of channel %0d after %0d runs: %h", i,
                           sample_data[9], runs[sample_data[9]], chain[i]);
                bad++;
              end
            end
            errors <= errors + bad;
          end
          taken              <= taken + 1;
          pause              <= CYCLES - 1;
          soft_valid         <= 1'b1;
          soft_value         <= {sample_data[9], sample_data[6:0]};
          soft_data          <= 1'b1;
          soft_segment_start <= (taken == 0);
          soft_field         <= field;
          soft_gap           <= gap;
          if (taken == 831)
            tail <= LATENCY;
        end
        if (taken == 832) begin
          if (tail == 0) begin
            running  <= 1'b0;
            run_done <= 1'b1;
            for (int i = 0; i < WORDS; i++)
              chain[i] <= context_word(channel, runs[channel] + 1, i);
            runs[channel] <= runs[channel] + 1;
          end else begin
            tail <= tail - 1;
          end
        end
      end
    end
  end

endmodule

// trellis stand-in: checks its context at the first soft value of each run,
// stays busy for a random drain after each soft value, and meanwhile reads
// and writes its channel's survivor area through the shared port
module trellis_dec (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        restart,
  input  logic        channel,
  input  logic        soft_valid,
  input  logic [7:0]  soft_value,
  input  logic        soft_data,
  input  logic        soft_segment_start,
  input  logic        soft_field,
  input  logic        soft_gap,
  output logic        idle,
  output logic        surv_request,
  output logic        surv_write,
  output logic [8:0]  surv_address,
  output logic [63:0] surv_write_data,
  output logic [63:0] surv_write_mask,
  input  logic        surv_grant,
  input  logic [63:0] surv_read_data,
  input  logic        ctx_shift,
  input  logic [63:0] ctx_in,
  output logic [63:0] ctx_out,
  output logic        pack_valid,
  output logic        pack_channel,
  output logic [3:0]  pack_decoder,
  output logic [15:0] pack_bytes,
  output logic        pack_start
);

  localparam int WORDS = demod_pkg::TRELLIS_CTX_WORDS;

  logic [63:0] chain [WORDS];
  logic [63:0] shadow [512];
  logic [63:0] expected [2];
  logic [1:0]  reading;
  int          runs [2];
  int          errors;
  int          drain;
  int          reads;
  int          writes;

  function automatic logic [63:0] context_word(int c, int n, int i);
    if (n == 0)
      return {16'h7e11, 16'(i), 32'h0};
    return {8'(8'ha0 + c), 8'(n), 16'(i), 32'(c * 311 + n * 17 + i * 5)};
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  assign ctx_out      = chain[0];
  assign idle         = (drain == 0) && !surv_request && (reading == 2'b00);
  assign pack_valid   = 1'b0;
  assign pack_channel = 1'b0;
  assign pack_decoder = '0;
  assign pack_bytes   = '0;
  assign pack_start   = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < WORDS; i++)
        chain[i] <= context_word(0, 0, i);
      for (int a = 0; a < 512; a++)
        shadow[a] <= '0;
      runs[0]         <= 0;
      runs[1]         <= 0;
      errors          <= 0;
      drain           <= 0;
      reads           <= 0;
      writes          <= 0;
      reading         <= '0;
      surv_request    <= 1'b0;
      surv_write      <= 1'b0;
      surv_address    <= '0;
      surv_write_data <= '0;
      surv_write_mask <= '0;
    end else begin
      if (restart) begin
        for (int i = 0; i < WORDS; i++)
          chain[i] <= context_word(0, 0, i);
        for (int a = 0; a < 512; a++)
          shadow[a] <= '0;
        runs[0] <= 0;
        runs[1] <= 0;
      end

      if (ctx_shift) begin
        if (!idle) begin
          $display("FAIL decoder context shifted while busy");
          errors <= errors + 1;
        end
        for (int i = 0; i < WORDS - 1; i++)
          chain[i] <= chain[i + 1];
        chain[WORDS - 1] <= ctx_in;
      end

      if (soft_valid) begin
        if (soft_segment_start) begin
          int bad;
          if (channel !== soft_value[7])
            $display("FAIL decoder channel input %b during a run of channel %0d", channel, soft_value[7]);
          bad = 0;
          for (int i = 0; i < WORDS; i++) begin
            if (chain[i] !== context_word(soft_value[7], runs[soft_value[7]], i)) begin
              if (bad == 0)
                $display("FAIL decoder context word %0d of channel %0d after %0d runs: %h", i,
                         soft_value[7], runs[soft_value[7]], chain[i]);
              bad++;
            end
          end
          errors <= errors + bad + (channel !== soft_value[7]);
          for (int i = 0; i < WORDS; i++)
            chain[i] <= context_word(soft_value[7], runs[soft_value[7]] + 1, i);
          runs[soft_value[7]] <= runs[soft_value[7]] + 1;
        end
        drain <= $urandom_range(40, 5);
      end else if (drain > 0) begin
        drain <= drain - 1;
      end

      // survivor traffic
      reading[1]  <= reading[0];
      expected[1] <= expected[0];
      reading[0]  <= 1'b0;
      if (reading[1] && surv_read_data !== expected[1]) begin
        $display("FAIL survivor read %h, expected %h", surv_read_data, expected[1]);
        errors <= errors + 1;
      end

      if (surv_request && surv_grant) begin
        surv_request <= 1'b0;
        if (surv_write) begin
          shadow[surv_address] <= (shadow[surv_address] & ~surv_write_mask) | (surv_write_data & surv_write_mask);
          writes <= writes + 1;
        end else begin
          reading[0]  <= 1'b1;
          expected[0] <= shadow[surv_address];
          reads       <= reads + 1;
        end
      end else if (!surv_request && drain > 1 && !restart && $urandom_range(3, 0) == 0) begin
        surv_request    <= 1'b1;
        surv_write      <= $urandom_range(1, 0) == 1;
        surv_address    <= 9'(channel ? demod_pkg::SURV_BASE_CHANNEL1 : demod_pkg::SURV_BASE_CHANNEL0) + 9'($urandom_range(127, 0));
        surv_write_data <= random_word();
        surv_write_mask <= {{8{1'($urandom())}}, {8{1'($urandom())}}, {8{1'($urandom())}}, {8{1'($urandom())}},
                            {8{1'($urandom())}}, {8{1'($urandom())}}, {8{1'($urandom())}}, {8{1'($urandom())}}};
      end
    end
  end

endmodule

module slice_control_tb;

  localparam int LANES        = 6;
  localparam int C            = (24 + LANES - 1) / LANES;
  localparam int SEGMENT      = demod_pkg::SEGMENT_SYMBOLS;
  localparam int NOMINAL      = 10918;
  localparam int SWITCH_LIMIT = 100;

  // a segment that completes just after its partner was chosen waits for the
  // switch to the partner, the partner's run with the stand-ins' latency and
  // drain, and the switch back
  localparam int WAIT_LIMIT   = SEGMENT * C + 12 + 48 + 2 * SWITCH_LIMIT + 16;
  localparam int QUEUE        = 4;

  logic        clk;
  logic        rst_n;
  logic [1:0]  smp_valid;
  logic [19:0] smp_data;
  logic [1:0]  smp_seg_sync;
  logic [1:0]  smp_field_sync;
  logic [1:0]  byte_valid;
  logic [15:0] byte_data;
  logic [1:0]  byte_sop;
  logic [1:0]  cfg_enable;
  logic [7:0]  cfg_mu_ff;
  logic [7:0]  cfg_mu_fb;
  logic [1:0]  sts_segment;
  logic [1:0]  sts_overflow;
  logic [1:0]  sts_discard;
  logic        sts_switch_done;
  logic [7:0]  sts_switch_cycles;
  logic        sts_idle;
  logic        sts_ready;
  logic        bist_en;
  logic [8:0]  bist_addr;
  logic        bist_write;
  logic        bist_read;
  logic        bist_pattern;
  logic [4:0]  bist_fail;
  logic [3:0]  scan_out;

  demod_slice #(
    .LANES(LANES)
  ) dut (
    .core_clk         (clk),
    .core_rst_n       (rst_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (4'b0000),
    .scan_out         (scan_out),
    .smp_valid        (smp_valid),
    .smp_data         (smp_data),
    .smp_seg_sync     (smp_seg_sync),
    .smp_field_sync   (smp_field_sync),
    .byte_valid       (byte_valid),
    .byte_data        (byte_data),
    .byte_sop         (byte_sop),
    .cfg_enable       (cfg_enable),
    .cfg_mu_ff        (cfg_mu_ff),
    .cfg_mu_fb        (cfg_mu_fb),
    .sts_segment      (sts_segment),
    .sts_overflow     (sts_overflow),
    .sts_discard      (sts_discard),
    .sts_switch_done  (sts_switch_done),
    .sts_switch_cycles(sts_switch_cycles),
    .sts_idle         (sts_idle),
    .sts_ready        (sts_ready),
    .bist_en          (bist_en),
    .bist_addr        (bist_addr),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_pattern     (bist_pattern),
    .bist_fail        (bist_fail)
  );

  initial begin
    clk = 1'b0;
    forever #4.255 clk = ~clk;
  end

  int errors;
  int cycle;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("FAIL %0d: %s", cycle, message);
  endfunction

  // sample sources
  // each channel sends at period/1000 cycles a sample, and its data carries
  // the channel in bit 9 and a running count below
  bit  source_on [2];
  int  period [2];
  int  phase [2];
  int  position [2];
  int  segment_count [2];
  int  sample_count [2];
  int  early_at [2];
  int  extra [2];
  int  extra_left [2];

  always @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      bit emit;
      emit = 1'b0;
      if (source_on[c]) begin
        phase[c] += 1000;
        if (phase[c] >= period[c]) begin
          phase[c] -= period[c];
          emit = 1'b1;
        end
      end
      smp_valid[c]      <= emit;
      smp_seg_sync[c]   <= 1'b0;
      smp_field_sync[c] <= 1'b0;
      if (emit) begin
        if (position[c] >= SEGMENT && extra_left[c] > 0) begin
          extra_left[c]--;
        end else begin
          if (position[c] >= SEGMENT || position[c] == early_at[c]) begin
            if (position[c] == early_at[c])
              early_at[c] = -1;
            position[c] = 0;
            segment_count[c]++;
          end
          smp_seg_sync[c]   <= (position[c] == 0);
          smp_field_sync[c] <= (position[c] == 0) && (segment_count[c] % 4 == 0);
          position[c]++;
          if (position[c] == SEGMENT) begin
            extra_left[c] = extra[c];
            extra[c]      = 0;
          end
        end
        smp_data[10 * c +: 10] <= {1'(c), 9'(sample_count[c])};
        sample_count[c]++;
      end
    end
  end

  // framing reference
  // runs on the registered samples that the slice sees, and takes the
  // occupancy from the reader's pointers
  logic [9:0] expected_data [2][QUEUE][SEGMENT];
  bit         expected_field [2][QUEUE];
  bit         expected_gap [2][QUEUE];
  int         expected_time [2][QUEUE];
  int         head [2];
  int         tail [2];

  bit         under_way [2];
  int         count [2];
  int         write_word [2];
  int         start_word [2];
  bit         gap [2];
  bit         current_field [2];
  bit         current_gap [2];
  bit         predicted_overflow [2];
  bit         predicted_discard [2];
  int         overflows [2];
  int         discards [2];
  int         peak_words [2];

  function automatic bit is_full(int word, int pointer);
    return ((word - pointer) & 511) == 256;
  endfunction

  always @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      bit         valid;
      bit         seg_sync;
      bit         field_sync;
      logic [9:0] data;
      int         pointer;
      int         words;
      bit         overflow_now;
      bit         discard_now;

      valid      = dut.sample_valid[c];
      seg_sync   = dut.sample_seg_sync[c];
      field_sync = dut.sample_field_sync[c];
      data       = dut.sample_data[10 * c +: 10];
      pointer    = c ? int'(dut.read_pointer1) : int'(dut.read_pointer0);

      if (dut.sts_overflow[c] !== predicted_overflow[c])
        fail($sformatf("channel %0d overflow pulse %b, expected %b", c, dut.sts_overflow[c], predicted_overflow[c]));
      if (dut.sts_discard[c] !== predicted_discard[c])
        fail($sformatf("channel %0d discard pulse %b, expected %b", c, dut.sts_discard[c], predicted_discard[c]));

      overflow_now = 1'b0;
      discard_now  = 1'b0;

      if (!dut.ready) begin
        under_way[c]  = 1'b0;
        count[c]      = 0;
        write_word[c] = 0;
        start_word[c] = 0;
        gap[c]        = 1'b1;
        head[c]       = tail[c];
      end else if (!dut.enable[c]) begin
        if (under_way[c])
          write_word[c] = start_word[c];
        under_way[c] = 1'b0;
        gap[c]       = 1'b1;
      end else if (valid && seg_sync) begin
        int base;
        base        = under_way[c] ? start_word[c] : write_word[c];
        discard_now = under_way[c];
        if (is_full(base, pointer)) begin
          overflow_now  = 1'b1;
          write_word[c] = base;
          under_way[c]  = 1'b0;
          gap[c]        = 1'b1;
        end else begin
          current_gap[c]   = gap[c] | under_way[c];
          current_field[c] = field_sync;
          gap[c]           = 1'b0;
          start_word[c]    = base;
          write_word[c]    = base;
          under_way[c]     = 1'b1;
          expected_data[c][tail[c] % QUEUE][0] = data;
          count[c]         = 1;
        end
      end else if (valid && under_way[c]) begin
        if (count[c] % 6 == 0 && is_full(write_word[c], pointer)) begin
          overflow_now  = 1'b1;
          discard_now   = 1'b1;
          write_word[c] = start_word[c];
          under_way[c]  = 1'b0;
          gap[c]        = 1'b1;
        end else begin
          expected_data[c][tail[c] % QUEUE][count[c]] = data;
          count[c]++;
          if (count[c] % 6 == 0 || count[c] == SEGMENT)
            write_word[c]++;
          if (count[c] == SEGMENT) begin
            expected_field[c][tail[c] % QUEUE] = current_field[c];
            expected_gap[c][tail[c] % QUEUE]   = current_gap[c];
            expected_time[c][tail[c] % QUEUE]  = cycle;
            tail[c]++;
            under_way[c] = 1'b0;
            if (tail[c] - head[c] > QUEUE - 1)
              fail($sformatf("channel %0d holds more complete segments than the buffer can", c));
          end
        end
      end

      predicted_overflow[c] = overflow_now;
      predicted_discard[c]  = discard_now;
      overflows[c] += overflow_now;
      discards[c]  += discard_now;

      words = (write_word[c] - pointer) & 511;
      if (under_way[c] && count[c] % 6 != 0)
        words++;
      if (words > peak_words[c])
        peak_words[c] = words;
      if (words > 256)
        fail($sformatf("channel %0d occupies %0d words", c, words));
    end
  end

  // run monitor
  // every sample that enters the equalizer is compared with the reference,
  // and each run's kind, gap mark, step sizes, wait and switch are checked
  bit  in_run;
  int  run_taken;
  int  run_channel;
  int  last_channel;
  bit  run_field_seen;
  bit  run_gap_seen;
  int  run_mu_ff_seen;
  int  run_mu_fb_seen;
  int  run_done_cycle;
  int  finish_cycle;
  bit  finish_open;
  int  switch_expected;
  bit  switch_due;
  int  switches;
  int  switch_peak;
  int  wait_peak;
  int  runs [2];
  int  segment_pulses [2];
  int  stall_end;
  int  collisions;

  always @(posedge clk) begin
    if (!dut.ready) begin
      in_run       = 1'b0;
      last_channel = 0;
      finish_open  = 1'b0;
      finish_cycle = cycle;
      switch_due   = 1'b0;
    end else begin
      if (finish_open && cycle > run_done_cycle && dut.decoder_idle && !dut.equalizer_busy) begin
        finish_open  = 1'b0;
        finish_cycle = cycle;
      end

      if (dut.run_done) begin
        run_done_cycle = cycle;
        finish_open    = 1'b1;
      end

      if (dut.run_start) begin
        if (in_run)
          fail("run started before the previous one took its samples");
        in_run         = 1'b1;
        run_taken      = 0;
        run_field_seen = dut.run_field;
        run_gap_seen   = dut.run_gap;
        run_mu_ff_seen = dut.run_mu_ff;
        run_mu_fb_seen = dut.run_mu_fb;
      end

      if (sts_switch_done) begin
        switches++;
        if (sts_switch_cycles > switch_peak)
          switch_peak = sts_switch_cycles;
        if (sts_switch_cycles > SWITCH_LIMIT)
          fail($sformatf("switch took %0d cycles", sts_switch_cycles));
        if (!switch_due)
          fail("switch reported without a change of channel");
        else if (switch_expected >= 0 && sts_switch_cycles != switch_expected)
          fail($sformatf("switch reported %0d cycles, measured %0d", sts_switch_cycles, switch_expected));
        switch_due = 1'b0;
      end else if (switch_due) begin
        fail("change of channel without a switch report");
        switch_due = 1'b0;
      end

      if (dut.sample_to_equalizer && dut.equalizer_sample_ready) begin
        logic [9:0] data;
        data = dut.sample_to_equalizer_data;
        if (!in_run) begin
          fail("sample outside a run");
        end else begin
          if (run_taken == 0) begin
            int slot;
            int waited;
            run_channel = data[9];
            slot = head[run_channel] % QUEUE;
            if (head[run_channel] == tail[run_channel]) begin
              fail($sformatf("run of channel %0d without a complete segment", run_channel));
            end else begin
              if (run_field_seen !== expected_field[run_channel][slot])
                fail($sformatf("channel %0d run field mark %b", run_channel, run_field_seen));
              if (run_gap_seen !== expected_gap[run_channel][slot])
                fail($sformatf("channel %0d run gap mark %b", run_channel, run_gap_seen));
              if (run_mu_ff_seen != cfg_mu_ff[4 * run_channel +: 4] || run_mu_fb_seen != cfg_mu_fb[4 * run_channel +: 4])
                fail($sformatf("channel %0d step sizes %0d %0d", run_channel, run_mu_ff_seen, run_mu_fb_seen));
              waited = cycle - expected_time[run_channel][slot];
              if (expected_time[run_channel][slot] > stall_end + WAIT_LIMIT) begin
                if (waited > wait_peak)
                  wait_peak = waited;
                if (waited > WAIT_LIMIT)
                  fail($sformatf("channel %0d segment waited %0d cycles", run_channel, waited));
              end
            end
            // the other channel first on a tie, so a channel runs twice in a
            // row only if its partner had nothing complete at the decision
            if (run_channel == last_channel && head[1 - run_channel] != tail[1 - run_channel]
                && expected_time[1 - run_channel][head[1 - run_channel] % QUEUE] < run_done_cycle)
              fail($sformatf("channel %0d ran again while its partner waited", run_channel));
            if (run_channel != last_channel) begin
              int from;
              from = finish_cycle;
              if (expected_time[run_channel][slot] + 1 > from)
                from = expected_time[run_channel][slot] + 1;
              switch_expected = finish_open ? -1 : cycle - from;
              switch_due      = 1'b1;
            end
            last_channel = run_channel;
          end
          if (head[run_channel] != tail[run_channel]) begin
            if (data !== expected_data[run_channel][head[run_channel] % QUEUE][run_taken])
              fail($sformatf("channel %0d sample %0d is %h, expected %h", run_channel, run_taken, data,
                             expected_data[run_channel][head[run_channel] % QUEUE][run_taken]));
          end
          run_taken++;
          if (run_taken == SEGMENT) begin
            in_run = 1'b0;
            runs[run_channel]++;
            if (head[run_channel] != tail[run_channel])
              head[run_channel]++;
          end
        end
      end
    end

    for (int c = 0; c < 2; c++)
      segment_pulses[c] += sts_segment[c];
    collisions += dut.u_input.late;
  end

  // ram contents after a restart
  function automatic logic [63:0] ram_word(int ram, int address);
    case (ram)
      0:       return dut.u_ibuf_ram.u_ram.i_SRAM_1P_behavioral_bm_bist.memory[address];
      1:       return dut.u_ctx_ram.u_ram.i_SRAM_1P_behavioral_bm_bist.memory[address];
      2:       return dut.u_dint_ram0.u_ram.i_SRAM_1P_behavioral_bm_bist.memory[address];
      3:       return dut.u_dint_ram1.u_ram.i_SRAM_1P_behavioral_bm_bist.memory[address];
      default: return dut.u_dint_ram2.u_ram.i_SRAM_1P_behavioral_bm_bist.memory[address];
    endcase
  endfunction

  // the stand-ins' reset contexts
  function automatic logic [63:0] reset_context(int word);
    if (word < demod_pkg::DFE_CTX_WORDS)
      return {16'h4000, 16'(word), 32'hdfe0_0000};
    return {16'h7e11, 16'(word - demod_pkg::DFE_CTX_WORDS), 32'h0};
  endfunction

  // the sequence drives inputs just after an edge, clear of the slice's own sampling
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic check_restart(string when);
    int start;
    int mismatches;
    start = cycle;
    while (!sts_ready && cycle - start < 2000)
      step();
    if (!sts_ready) begin
      fail($sformatf("no ready after %s", when));
      return;
    end
    $display("ready %0d cycles after %s", cycle - start, when);
    mismatches = 0;
    for (int ram = 0; ram < 5; ram++) begin
      for (int address = 0; address < 512; address++) begin
        logic [63:0] want;
        int          word;
        want = '0;
        word = address - demod_pkg::CTX_BASE_CHANNEL1;
        if (ram == 1 && word >= 0 && word < demod_pkg::DFE_CTX_WORDS + demod_pkg::TRELLIS_CTX_WORDS)
          want = reset_context(word);
        if (ram_word(ram, address) !== want) begin
          mismatches++;
          if (mismatches <= 4)
            fail($sformatf("after %s ram %0d word %0d is %h, expected %h", when, ram, address, ram_word(ram, address), want));
        end
      end
    end
  endtask

  task automatic run_cycles(int cycles);
    repeat (cycles) step();
  endtask

  task automatic wait_idle(string when);
    int start;
    start = cycle;
    while (!(sts_idle && tail[0] == head[0] && tail[1] == head[1]) && cycle - start < 40000)
      step();
    if (!sts_idle)
      fail($sformatf("slice not idle after %s", when));
  endtask

  // march through every ram on the bist port
  task automatic bist_pass(bit write, bit read, bit pattern, int words);
    for (int address = 0; address < words; address++) begin
      bist_write   = write;
      bist_read    = read;
      bist_pattern = pattern;
      bist_addr    = 9'(address);
      step();
    end
    bist_write = 1'b0;
    bist_read  = 1'b0;
    run_cycles(4);
  endtask

  task automatic bist_run();
    int start;
    cfg_enable = 2'b00;
    wait_idle("disabling both channels");
    bist_en = 1'b1;
    run_cycles(3);
    if (dut.ready)
      fail("units not stopped during bist");
    if (!sts_ready)
      fail("ready status dropped during bist");
    if (bist_fail !== 5'b00000)
      fail($sformatf("fail flags %b at bist start", bist_fail));

    bist_pass(1'b1, 1'b0, 1'b0, 512);
    bist_pass(1'b0, 1'b1, 1'b0, 512);
    if (bist_fail !== 5'b00000)
      fail($sformatf("fail flags %b after reading zeros", bist_fail));
    bist_pass(1'b1, 1'b0, 1'b1, 512);
    bist_pass(1'b0, 1'b1, 1'b1, 512);
    if (bist_fail !== 5'b00000)
      fail($sformatf("fail flags %b after reading ones", bist_fail));

    // a read against the wrong background must flag every ram
    bist_pass(1'b0, 1'b1, 1'b0, 1);
    if (bist_fail !== 5'b11111)
      fail($sformatf("fail flags %b after a wrong background", bist_fail));

    bist_en = 1'b0;
    run_cycles(4);
    if (sts_ready)
      fail("ready status held into the restart after bist");
    if (bist_fail !== 5'b11111)
      fail("fail flags not held after bist");

    // the flags clear when the enable rises again, and the restart that had
    // begun may have cleared the first words, so they are written again
    bist_en = 1'b1;
    run_cycles(4);
    if (bist_fail !== 5'b00000)
      fail($sformatf("fail flags %b not cleared by a new run", bist_fail));
    bist_pass(1'b1, 1'b0, 1'b1, 8);
    bist_pass(1'b0, 1'b1, 1'b1, 8);
    if (bist_fail !== 5'b00000)
      fail($sformatf("fail flags %b on a clean read", bist_fail));
    bist_en = 1'b0;
    run_cycles(2);
    check_restart("bist");
  endtask

  initial begin
    errors     = 0;
    cycle      = 0;
    stall_end  = -WAIT_LIMIT;
    collisions = 0;
    rst_n      = 1'b0;
    smp_valid  = '0;
    smp_data   = '0;
    smp_seg_sync   = '0;
    smp_field_sync = '0;
    cfg_enable = 2'b00;
    cfg_mu_ff  = 8'h88;
    cfg_mu_fb  = 8'h88;
    bist_en    = 1'b0;
    bist_addr  = '0;
    bist_write = 1'b0;
    bist_read  = 1'b0;
    bist_pattern = 1'b0;
    for (int c = 0; c < 2; c++) begin
      source_on[c]     = 1'b1;
      period[c]        = NOMINAL;
      phase[c]         = 0;
      position[c]      = 300 + 200 * c;
      segment_count[c] = 0;
      sample_count[c]  = 0;
      early_at[c]      = -1;
      extra[c]         = 0;
      extra_left[c]    = 0;
      head[c]          = 0;
      tail[c]          = 0;
      gap[c]           = 1'b1;
    end

    run_cycles(5);
    rst_n = 1'b1;
    check_restart("reset");

    // both channels at the nominal rate, in step, so that words of both
    // channels complete in the same cycle, with changed step sizes,
    // an early sync and samples after 832
    cfg_enable = 2'b11;
    cfg_mu_ff  = 8'h53;
    cfg_mu_fb  = 8'h74;
    run_cycles(30000);
    early_at[0] = 500;
    extra[1]    = 20;
    cfg_mu_ff  = 8'h62;
    run_cycles(30000);
    $display("nominal: runs %0d %0d, switches %0d, peak switch %0d, peak wait %0d", runs[0], runs[1], switches,
             switch_peak, wait_peak);

    // rates 0.5% apart
    period[0] = NOMINAL - NOMINAL / 200;
    run_cycles(60000);
    $display("offset: runs %0d %0d, peak words %0d %0d, peak wait %0d", runs[0], runs[1], peak_words[0],
             peak_words[1], wait_peak);
    if (overflows[0] + overflows[1] != 0)
      fail("overflow with rates 0.5% apart");
    period[0] = NOMINAL;

    // silent partner
    source_on[1] = 1'b0;
    run_cycles(40000);
    source_on[1] = 1'b1;
    if (overflows[0] + overflows[1] != 0)
      fail("overflow with a silent partner");
    $display("silent partner: runs %0d %0d, peak wait %0d", runs[0], runs[1], wait_peak);

    // one segment a channel at a sample every cycle
    for (int c = 0; c < 2; c++) begin
      position[c] = SEGMENT;
      period[c]   = 1000;
    end
    run_cycles(SEGMENT + 2);
    for (int c = 0; c < 2; c++)
      period[c] = NOMINAL;
    run_cycles(20000);

    // disable in mid-segment, enable in mid-segment
    cfg_enable = 2'b10;
    run_cycles(15000);
    cfg_enable = 2'b11;
    run_cycles(20000);

    // overflow: the equalizer stalls long enough for both buffers to fill
    dut.u_dfe.stall = 1'b1;
    stall_end       = 1 << 30;
    run_cycles(24000);
    dut.u_dfe.stall = 1'b0;
    stall_end       = cycle;
    if (overflows[0] == 0 || overflows[1] == 0)
      fail("no overflow during the stall");
    run_cycles(30000);

    // memory bist, then traffic again from the restart
    bist_run();
    cfg_enable = 2'b11;
    run_cycles(40000);

    source_on[0] = 1'b0;
    source_on[1] = 1'b0;
    cfg_enable   = 2'b00;
    wait_idle("the last samples");

    for (int c = 0; c < 2; c++)
      if (segment_pulses[c] != runs[c])
        fail($sformatf("channel %0d: %0d segment pulses for %0d runs", c, segment_pulses[c], runs[c]));
    if (dut.u_dfe.errors != 0 || dut.u_trellis.errors != 0)
      fail($sformatf("stand-ins found %0d and %0d errors", dut.u_dfe.errors, dut.u_trellis.errors));

    $display("runs %0d %0d, switches %0d, peak switch %0d cycles, peak wait %0d cycles", runs[0], runs[1], switches,
             switch_peak, wait_peak);
    $display("peak occupancy %0d %0d words, overflows %0d %0d, discards %0d %0d", peak_words[0], peak_words[1],
             overflows[0], overflows[1], discards[0], discards[1]);
    $display("survivor reads %0d, writes %0d, buffer write collisions %0d", dut.u_trellis.reads,
             dut.u_trellis.writes, collisions);
    if (errors == 0)
      $display("PASS slice_control_tb");
    else
      $error("slice_control_tb failed with %0d errors", errors);
    $finish;
  end

endmodule
