module top_reset_ctrl (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic hclk,
  input  logic hresetn,
  input  logic test_mode,
  output logic link_clear_n,
  output logic core_reset_n,
  output logic ahb_reset_n,
  output logic register_clear_n
);

  logic [2:0] core_delay;
  logic [1:0] ahb_delay;
  logic [1:0] register_delay;

  // assertion delay chains
  // these flops sample the reset pins themselves and take no reset of their
  // own, so core_rst_n must be held low for four core_clk cycles and hresetn
  // for three hclk cycles, also when an edge falls within the first flop's
  // setup window
  always_ff @(posedge core_clk) begin
    core_delay <= {core_delay[1:0], core_rst_n};
  end

  always_ff @(posedge hclk) begin
    ahb_delay      <= {ahb_delay[0], hresetn};
    register_delay <= {register_delay[0], core_rst_n};
  end

  // the link stage clears at the third edge after assertion, from the second
  // synchronizer stage, and the rest of the core just after that edge, so a
  // byte on the link is never cut mid-transfer; release passes straight through
  // in test mode the ports drive the resets directly, because the chains are
  // scan flops on the same clock as the flops they would reset
  assign link_clear_n = core_delay[1];
  assign core_reset_n = test_mode ? core_rst_n : (core_rst_n | core_delay[2]);
  assign ahb_reset_n  = test_mode ? hresetn : (hresetn | ahb_delay[1]);

  // register file clear
  // synchronous, so that the register file changes only at hclk edges and
  // its read data stays a register path to the AHB outputs
  assign register_clear_n = register_delay[1];

endmodule
