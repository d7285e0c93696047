module ctx_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        switch_start,
  input  logic        outgoing,
  input  logic        copy_start,
  output logic        busy,
  output logic        done,
  output logic        ram_access,
  output logic        ram_write,
  output logic [8:0]  ram_address,
  output logic [63:0] ram_write_data,
  input  logic [63:0] equalizer_ctx_out,
  input  logic [63:0] decoder_ctx_out,
  output logic        equalizer_ctx_shift,
  output logic        decoder_ctx_shift,
  input  logic        first_sample,
  output logic        switch_done,
  output logic [7:0]  switch_cycles
);

  localparam int EQUALIZER_WORDS = demod_pkg::DFE_CTX_WORDS;
  localparam int CONTEXT_WORDS   = demod_pkg::DFE_CTX_WORDS + demod_pkg::TRELLIS_CTX_WORDS;

  logic       copy;
  logic       source;
  logic [5:0] word;
  logic [1:0] phase;

  // a switch alternates a read of the incoming word with a write of the
  // outgoing one from the chain's head, and shifts each read word in two
  // cycles later, when the ram's read register holds it
  // the copy after a restart writes channel 1's word, reads it back and
  // shifts it in, four cycles a word, so the chains end unchanged
  logic switch_read;
  logic switch_write;
  logic switch_shift;
  logic switch_last;
  logic copy_read;
  logic copy_write;
  logic copy_shift;
  logic copy_last;
  logic shift;
  logic shift_equalizer;
  logic write_equalizer;
  logic channel;

  assign switch_read  = busy & ~copy & ~phase[0] & (word != 6'(CONTEXT_WORDS));
  assign switch_write = busy & ~copy & phase[0];
  assign switch_shift = busy & ~copy & ~phase[0] & (word != 6'd0);
  assign switch_last  = ~copy & (word == 6'(CONTEXT_WORDS));

  assign copy_write = busy & copy & (phase == 2'd0);
  assign copy_read  = busy & copy & (phase == 2'd1);
  assign copy_shift = busy & copy & (phase == 2'd3);
  assign copy_last  = copy & (phase == 2'd3) & (word == 6'(CONTEXT_WORDS - 1));

  assign shift           = switch_shift | copy_shift;
  assign shift_equalizer = copy ? (word < 6'(EQUALIZER_WORDS)) : (word <= 6'(EQUALIZER_WORDS));
  assign write_equalizer = word < 6'(EQUALIZER_WORDS);

  assign equalizer_ctx_shift = shift & shift_equalizer;
  assign decoder_ctx_shift   = shift & ~shift_equalizer;

  // context ram port
  assign ram_access     = switch_read | switch_write | copy_read | copy_write;
  assign ram_write      = switch_write | copy_write;
  assign channel        = copy | (switch_read ? ~source : source);
  assign ram_address    = (channel ? 9'(demod_pkg::CTX_BASE_CHANNEL1) : 9'(demod_pkg::CTX_BASE_CHANNEL0)) + 9'(word);
  assign ram_write_data = write_equalizer ? equalizer_ctx_out : decoder_ctx_out;

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy   <= 1'b0;
      done   <= 1'b0;
      copy   <= 1'b0;
      source <= 1'b0;
      word   <= '0;
      phase  <= '0;
    end else begin
      done <= 1'b0;
      if (!busy) begin
        word  <= '0;
        phase <= '0;
        if (switch_start | copy_start) begin
          busy   <= 1'b1;
          copy   <= copy_start;
          source <= outgoing;
        end
      end else if (copy) begin
        phase <= phase + 2'd1;
        if (phase == 2'd3)
          word <= word + 6'd1;
        if (copy_last) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end else begin
        phase[0] <= ~phase[0];
        if (phase[0])
          word <= word + 6'd1;
        if (switch_last) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // switch time
  // switch_start follows the cycle in which the outgoing channel was seen
  // finished, so the count is 2 in the cycle after it
  logic       counting;
  logic [7:0] elapsed;
  logic       elapsed_load;
  logic       elapsed_clk;
  logic       cycles_load;
  logic       cycles_clk;

  assign elapsed_load = switch_start | (counting & (elapsed != 8'hff));
  assign cycles_load  = ~switch_start & counting & first_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting    <= 1'b0;
      switch_done <= 1'b0;
    end else begin
      switch_done <= 1'b0;
      if (switch_start) begin
        counting <= 1'b1;
      end else if (counting & first_sample) begin
        counting    <= 1'b0;
        switch_done <= 1'b1;
      end
    end
  end

  clock_gate u_elapsed_gate (
    .clk        (clk),
    .enable     (elapsed_load),
    .test_enable(test_enable),
    .gated_clk  (elapsed_clk)
  );

  always_ff @(posedge elapsed_clk or negedge rst_n) begin
    if (!rst_n)
      elapsed <= '0;
    else if (switch_start)
      elapsed <= 8'd2;
    else
      elapsed <= elapsed + 8'd1;
  end

  clock_gate u_cycles_gate (
    .clk        (clk),
    .enable     (cycles_load),
    .test_enable(test_enable),
    .gated_clk  (cycles_clk)
  );

  always_ff @(posedge cycles_clk or negedge rst_n) begin
    if (!rst_n)
      switch_cycles <= '0;
    else
      switch_cycles <= elapsed;
  end

endmodule
