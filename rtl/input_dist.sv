module input_dist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  smp_valid,
  input  logic [79:0] smp_data,
  input  logic [7:0]  smp_seg_sync,
  input  logic [7:0]  smp_field_sync,
  output logic [7:0]  slice_valid,
  output logic [79:0] slice_data,
  output logic [7:0]  slice_seg_sync,
  output logic [7:0]  slice_field_sync
);

  // slice k stands about k x 1,000 um east of the west edge, so its pair
  // passes the edge register and k more stages
  for (genvar k = 0; k < 4; k++) begin : g_slice
    logic [25:0] stage [k + 1];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int s = 0; s <= k; s++)
          stage[s] <= '0;
      end else begin
        stage[0] <= {smp_field_sync[2*k +: 2], smp_seg_sync[2*k +: 2], smp_valid[2*k +: 2], smp_data[20*k +: 20]};
        for (int s = 1; s <= k; s++)
          stage[s] <= stage[s - 1];
      end
    end

    assign slice_field_sync[2*k +: 2] = stage[k][25:24];
    assign slice_seg_sync[2*k +: 2]   = stage[k][23:22];
    assign slice_valid[2*k +: 2]      = stage[k][21:20];
    assign slice_data[20*k +: 20]     = stage[k][19:0];
  end

endmodule
