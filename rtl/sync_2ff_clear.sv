module sync_2ff_clear (
  input  logic clk,
  input  logic clear_n,
  input  logic d,
  output logic q
);

  logic stage1;

  always_ff @(posedge clk) begin
    stage1 <= clear_n & d;
    q      <= clear_n & stage1;
  end

endmodule
