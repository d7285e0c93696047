module slice_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        ready,
  input  logic        fetch,
  input  logic        fetch_channel,
  output logic        read_request,
  output logic [8:0]  read_address,
  input  logic        read_grant,
  input  logic [59:0] read_data,
  output logic        sample_valid,
  output logic [9:0]  sample_data,
  input  logic        sample_ready,
  output logic [8:0]  read_pointer0,
  output logic [8:0]  read_pointer1
);

  localparam int SEGMENT_WORDS = (demod_pkg::SEGMENT_SYMBOLS + 5) / 6;
  localparam int LAST_SLOT     = (demod_pkg::SEGMENT_SYMBOLS - 1) % 6;

  logic       channel;
  logic [7:0] words_left;
  logic       in_flight;
  logic       next_valid;
  logic       current_valid;
  logic [2:0] slot;
  logic [8:0] pointer [2];

  logic       take;
  logic       last_word;
  logic       exhaust;
  logic       transfer;

  // word fetch
  // the ram's own read register holds the next word until it is taken
  assign read_request = (words_left != 8'd0) & ~in_flight & ~next_valid;
  assign read_address = {channel, pointer[channel][7:0]};

  // sample hand-off
  assign take      = current_valid & sample_ready;
  assign last_word = (words_left == 8'd0) & ~in_flight & ~next_valid;
  assign exhaust   = take & ((slot == 3'd5) | (last_word & (slot == 3'(LAST_SLOT))));
  assign transfer  = next_valid & (~current_valid | exhaust);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel       <= 1'b0;
      in_flight     <= 1'b0;
      next_valid    <= 1'b0;
      current_valid <= 1'b0;
      slot          <= '0;
    end else if (!ready) begin
      in_flight     <= 1'b0;
      next_valid    <= 1'b0;
      current_valid <= 1'b0;
      slot          <= '0;
    end else begin
      if (fetch)
        channel <= fetch_channel;

      in_flight <= read_grant;

      if (in_flight)
        next_valid <= 1'b1;
      else if (transfer)
        next_valid <= 1'b0;

      if (transfer) begin
        current_valid <= 1'b1;
        slot          <= '0;
      end else if (exhaust) begin
        current_valid <= 1'b0;
      end else if (take) begin
        slot <= slot + 3'd1;
      end
    end
  end

  // words left in the segment
  logic words_load;
  logic words_clk;

  assign words_load = ~ready | fetch | read_grant;

  clock_gate u_words_gate (
    .clk        (clk),
    .enable     (words_load),
    .test_enable(test_enable),
    .gated_clk  (words_clk)
  );

  always_ff @(posedge words_clk or negedge rst_n) begin
    if (!rst_n)
      words_left <= '0;
    else if (!ready)
      words_left <= '0;
    else if (fetch)
      words_left <= 8'(SEGMENT_WORDS);
    else
      words_left <= words_left - 8'd1;
  end

  // read pointers, one gate each
  for (genvar c = 0; c < 2; c++) begin : g_pointer
    logic       pointer_load;
    logic       pointer_clk;
    logic [8:0] value;

    assign pointer_load = ~ready | (~fetch & read_grant & (channel == 1'(c)));

    clock_gate u_gate (
      .clk        (clk),
      .enable     (pointer_load),
      .test_enable(test_enable),
      .gated_clk  (pointer_clk)
    );

    always_ff @(posedge pointer_clk or negedge rst_n) begin
      if (!rst_n)
        value <= '0;
      else if (!ready)
        value <= '0;
      else
        value <= value + 9'd1;
    end

    assign pointer[c] = value;
  end

  // current word, loaded through a gate once every six samples
  logic        current_clk;
  logic [59:0] current;

  clock_gate u_current_gate (
    .clk        (clk),
    .enable     (transfer),
    .test_enable(test_enable),
    .gated_clk  (current_clk)
  );

  always_ff @(posedge current_clk or negedge rst_n) begin
    if (!rst_n)
      current <= '0;
    else
      current <= read_data;
  end

  always_comb begin
    case (slot)
      3'd0:    sample_data = current[9:0];
      3'd1:    sample_data = current[19:10];
      3'd2:    sample_data = current[29:20];
      3'd3:    sample_data = current[39:30];
      3'd4:    sample_data = current[49:40];
      default: sample_data = current[59:50];
    endcase
  end

  assign sample_valid  = current_valid;
  assign read_pointer0 = pointer[0];
  assign read_pointer1 = pointer[1];

endmodule
