module top_counters (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   sts_segment,
  input  logic [7:0]   sts_overflow,
  input  logic [7:0]   sts_discard,
  input  logic [7:0]   fifo_drop,
  input  logic [3:0]   sts_switch_done,
  input  logic [31:0]  sts_switch_cycles,
  input  logic [3:0]   sts_idle,
  input  logic [3:0]   sts_ready,
  output logic [127:0] segment_count,
  output logic [191:0] event_count,
  output logic [63:0]  switch_count,
  output logic [3:0]   slice_idle,
  output logic [3:0]   slice_ready
);

  logic [7:0]  segment_seen;
  logic [7:0]  overflow_seen;
  logic [7:0]  discard_seen;
  logic [7:0]  drop_seen;
  logic [3:0]  switch_seen;
  logic [31:0] switch_cycles_seen;

  // capture from the slices and the merge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_seen       <= '0;
      overflow_seen      <= '0;
      discard_seen       <= '0;
      drop_seen          <= '0;
      switch_seen        <= '0;
      switch_cycles_seen <= '0;
      slice_idle         <= '0;
      slice_ready        <= '0;
    end else begin
      segment_seen       <= sts_segment;
      overflow_seen      <= sts_overflow;
      discard_seen       <= sts_discard;
      drop_seen          <= fifo_drop;
      switch_seen        <= sts_switch_done;
      switch_cycles_seen <= sts_switch_cycles;
      slice_idle         <= sts_idle;
      slice_ready        <= sts_ready;
    end
  end

  // channel counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_count <= '0;
      event_count   <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (segment_seen[c])
          segment_count[16*c +: 16] <= segment_count[16*c +: 16] + 16'd1;
        if (overflow_seen[c])
          event_count[24*c +: 8] <= event_count[24*c +: 8] + 8'd1;
        if (discard_seen[c])
          event_count[24*c + 8 +: 8] <= event_count[24*c + 8 +: 8] + 8'd1;
        if (drop_seen[c])
          event_count[24*c + 16 +: 8] <= event_count[24*c + 16 +: 8] + 8'd1;
      end
    end
  end

  // switch time, last and largest
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_count <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (switch_seen[k]) begin
          switch_count[16*k +: 8] <= switch_cycles_seen[8*k +: 8];
          if (switch_cycles_seen[8*k +: 8] > switch_count[16*k + 8 +: 8])
            switch_count[16*k + 8 +: 8] <= switch_cycles_seen[8*k +: 8];
        end
      end
    end
  end

endmodule
