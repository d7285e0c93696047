module byte_pack (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        pack_valid,
  input  logic        pack_channel,
  input  logic [3:0]  pack_decoder,
  input  logic [15:0] pack_bytes,
  input  logic        pack_start,
  output logic [1:0]  group_valid,
  output logic [15:0] group_byte,
  output logic [1:0]  group_start,
  input  logic [1:0]  group_take,
  output logic        idle
);

  // a round's pairs arrive in decoder order, so the pair of decoder 11
  // completes the group, and the pairs of the next round only overwrite
  // bytes that have already left
  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    logic        pair_here;
    logic        gate_enable;
    logic        channel_clock;
    logic [15:0] pairs [12];
    logic        releasing;
    logic [4:0]  release_index;
    logic [3:0]  pair_index;
    logic [15:0] pair;

    assign pair_here = pack_valid & (pack_channel == 1'(channel));
    assign gate_enable = pair_here | group_take[channel];

    clock_gate u_gate (
      .clk        (clk),
      .enable     (gate_enable),
      .test_enable(test_enable),
      .gated_clk  (channel_clock)
    );

    always_ff @(posedge channel_clock or negedge rst_n) begin
      if (!rst_n) begin
        for (int decoder = 0; decoder < 12; decoder++)
          pairs[decoder] <= '0;
      end else if (pair_here) begin
        pairs[pack_decoder] <= pack_bytes;
      end
    end

    // release in order of j, first bytes of decoders 0 to 11, then second bytes
    always_ff @(posedge channel_clock or negedge rst_n) begin
      if (!rst_n) begin
        releasing <= 1'b0;
        release_index <= '0;
      end else if (pair_here && pack_decoder == 4'd11) begin
        releasing <= 1'b1;
        release_index <= '0;
      end else if (group_take[channel]) begin
        releasing <= release_index != 5'd23;
        release_index <= release_index + 5'd1;
      end
    end

    assign pair_index = (release_index < 5'd12) ? release_index[3:0] : 4'(release_index - 5'd12);

    always_comb begin
      pair = '0;
      for (int decoder = 0; decoder < 12; decoder++)
        if (pair_index == 4'(decoder))
          pair = pairs[decoder];
    end

    assign group_byte[8 * channel +: 8] = (release_index < 5'd12) ? pair[15:8] : pair[7:0];
    assign group_valid[channel] = releasing;
    assign group_start[channel] = pack_start & (pack_channel == 1'(channel));

  end

  assign idle = ~g_channel[0].releasing & ~g_channel[1].releasing;

endmodule
