module mbist_collar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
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
  logic read_next;
  logic collar_load;
  logic collar_clk;

  assign read_next = bist_en & bist_read & ~bist_write;
  assign mismatch  = |(read_data ^ {64{pattern_registered}});

  // the stages and the fail flag load through a gate whenever one of them
  // would change, and bist_en_last stays on the free clock to see the enable
  // fall
  assign collar_load = ({read_next, read_staged, read_issued, bist_pattern, pattern_staged, pattern_issued} !=
                        {read_staged, read_issued, read_registered, pattern_staged, pattern_issued, pattern_registered}) |
                       (bist_en & ~bist_en_last) | (read_registered & mismatch);

  clock_gate u_gate (
    .clk        (clk),
    .enable     (collar_load),
    .test_enable(test_enable),
    .gated_clk  (collar_clk)
  );

  // follow the read through the wrapper's input stage, the ram and its data
  // register
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_staged        <= 1'b0;
      read_issued        <= 1'b0;
      read_registered    <= 1'b0;
      pattern_staged     <= 1'b0;
      pattern_issued     <= 1'b0;
      pattern_registered <= 1'b0;
    end else begin
      read_staged        <= read_next;
      read_issued        <= read_staged;
      read_registered    <= read_issued;
      pattern_staged     <= bist_pattern;
      pattern_issued     <= pattern_staged;
      pattern_registered <= pattern_issued;
    end
  end

  // sticky fail flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bist_en_last <= 1'b0;
    else
      bist_en_last <= bist_en;
  end

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n)
      fail <= 1'b0;
    else if (bist_en & ~bist_en_last)
      fail <= 1'b0;
    else if (read_registered & mismatch)
      fail <= 1'b1;
  end

endmodule
