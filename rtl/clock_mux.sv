module clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic select_test,
  output logic clk
);

  // select_test is static in every mode, so a plain mux cell serves
  sg13g2_mux2_2 u_cell (
    .A0(functional_clk),
    .A1(test_clk),
    .S (select_test),
    .X (clk)
  );

endmodule
