module seg_sched (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,
  input  logic       ready,
  input  logic [1:0] segment_ready,
  input  logic [1:0] segment_field,
  input  logic [1:0] segment_gap,
  output logic [1:0] segment_take,
  input  logic [7:0] mu_ff,
  input  logic [7:0] mu_fb,
  output logic       fetch,
  output logic       fetch_channel,
  output logic       run_start,
  output logic       run_field,
  output logic       run_gap,
  output logic [3:0] run_mu_ff,
  output logic [3:0] run_mu_fb,
  input  logic       run_done,
  input  logic       equalizer_busy,
  input  logic       decoder_idle,
  output logic       switch_start,
  input  logic       switch_done,
  output logic       channel,
  output logic [1:0] segment_end,
  output logic       busy
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    SWITCH,
    RUN
  } state_t;

  state_t state;
  logic   target;
  logic   any_ready;
  logic   pick;
  logic   drained;

  // the channel that did not run last goes first on a tie
  assign any_ready = |segment_ready;
  assign pick      = (&segment_ready) ? ~channel : segment_ready[1];

  // idle is registered behind the soft input, so it is read no earlier than
  // the cycle after run_done to avoid a stale high
  assign drained = decoder_idle & ~equalizer_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      channel       <= 1'b0;
      target        <= 1'b0;
      segment_take  <= '0;
      fetch         <= 1'b0;
      run_start     <= 1'b0;
      run_field     <= 1'b0;
      run_gap       <= 1'b0;
      switch_start  <= 1'b0;
      segment_end   <= '0;
    end else if (!ready) begin
      state        <= IDLE;
      channel      <= 1'b0;
      segment_take <= '0;
      fetch        <= 1'b0;
      run_start    <= 1'b0;
      switch_start <= 1'b0;
      segment_end  <= '0;
    end else begin
      segment_take <= '0;
      fetch        <= 1'b0;
      run_start    <= 1'b0;
      switch_start <= 1'b0;
      segment_end  <= '0;

      case (state)
        IDLE: begin
          if (any_ready) begin
            target       <= pick;
            segment_take <= pick ? 2'b10 : 2'b01;
            fetch        <= 1'b1;
            run_field    <= segment_field[pick];
            run_gap      <= segment_gap[pick];
            if (pick == channel) begin
              state     <= RUN;
              run_start <= 1'b1;
            end else if (drained) begin
              state        <= SWITCH;
              switch_start <= 1'b1;
            end else begin
              state <= DRAIN;
            end
          end
        end

        DRAIN: begin
          if (drained) begin
            state        <= SWITCH;
            switch_start <= 1'b1;
          end
        end

        SWITCH: begin
          if (switch_done) begin
            state     <= RUN;
            channel   <= target;
            run_start <= 1'b1;
          end
        end

        default: begin
          if (run_done) begin
            state                <= IDLE;
            segment_end[channel] <= 1'b1;
          end
        end
      endcase
    end
  end

  // step sizes of the run, loaded with run_start
  logic       step_load;
  logic       step_clk;
  logic       step_channel;

  assign step_load    = ready & (((state == IDLE) & any_ready & (pick == channel)) | ((state == SWITCH) & switch_done));
  assign step_channel = (state == SWITCH) ? target : pick;

  clock_gate u_step_gate (
    .clk        (clk),
    .enable     (step_load),
    .test_enable(test_enable),
    .gated_clk  (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_mu_ff <= '0;
      run_mu_fb <= '0;
    end else begin
      run_mu_ff <= mu_ff[4*step_channel +: 4];
      run_mu_fb <= mu_fb[4*step_channel +: 4];
    end
  end

  assign fetch_channel = target;
  assign busy          = (state != IDLE);

endmodule
