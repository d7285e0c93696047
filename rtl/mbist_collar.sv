module mbist_collar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_en,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic        bist_pattern,
  input  logic [63:0] read_data,
  output logic        fail
);

  logic bist_en_last;
  logic read_staged;
  logic pattern_staged;
  logic read_issued;
  logic read_registered;
  logic pattern_issued;
  logic pattern_registered;
  logic mismatch;

  // follow the read through the wrapper's input stage, the ram and its data
  // register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_staged        <= 1'b0;
      read_issued        <= 1'b0;
      read_registered    <= 1'b0;
      pattern_staged     <= 1'b0;
      pattern_issued     <= 1'b0;
      pattern_registered <= 1'b0;
    end else begin
      read_staged        <= bist_en & bist_read & ~bist_write;
      read_issued        <= read_staged;
      read_registered    <= read_issued;
      pattern_staged     <= bist_pattern;
      pattern_issued     <= pattern_staged;
      pattern_registered <= pattern_issued;
    end
  end

  assign mismatch = |(read_data ^ {64{pattern_registered}});

  // sticky fail flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_last <= 1'b0;
      fail         <= 1'b0;
    end else begin
      bist_en_last <= bist_en;
      if (bist_en & ~bist_en_last)
        fail <= 1'b0;
      else if (read_registered & mismatch)
        fail <= 1'b1;
    end
  end

endmodule
