module dfe_lane (
  input  logic signed [15:0] tap_ff,
  input  logic signed [9:0]  sample,
  input  logic signed [15:0] tap_fb [2],
  input  logic signed [3:0]  reference [2],
  output logic signed [17:0] term_ff,
  output logic signed [17:0] term_fb
);

  logic signed [25:0] product_ff;
  logic signed [19:0] product_fb [2];

  // each product is shifted on its own before the sum
  assign product_ff = tap_ff * sample;
  assign term_ff    = product_ff[25:8];

  always_comb begin
    for (int t = 0; t < 2; t++)
      product_fb[t] = tap_fb[t] * reference[t];
    term_fb = 18'($signed(product_fb[0][18:2])) + 18'($signed(product_fb[1][18:2]));
  end

endmodule
