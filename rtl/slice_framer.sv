module slice_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        ready,
  input  logic        enable,
  input  logic        sample_valid,
  input  logic [9:0]  sample_data,
  input  logic        sample_seg_sync,
  input  logic        sample_field_sync,
  input  logic [8:0]  read_pointer,
  output logic        word_done,
  output logic [7:0]  word_address,
  output logic [59:0] word_data,
  output logic [59:0] slot_data,
  output logic        segment_ready,
  output logic        segment_field,
  output logic        segment_gap,
  input  logic        segment_take,
  output logic        overflow,
  output logic        discard,
  output logic        empty
);

  localparam int LAST_SAMPLE = demod_pkg::SEGMENT_SYMBOLS - 1;

  logic       under_way;
  logic [9:0] count;
  logic [2:0] slot;
  logic [8:0] write_pointer;
  logic [8:0] segment_start;
  logic       gap;
  logic       current_field;
  logic       current_gap;

  logic       accept;
  logic       start;
  logic       continuing;
  logic [8:0] start_pointer;
  logic       full_at_start;
  logic       full_at_write;
  logic       lost;
  logic       place;
  logic       last;
  logic [2:0] slot_index;

  // sample classification
  assign accept        = sample_valid & enable & ready;
  assign start         = accept & sample_seg_sync;
  assign continuing    = accept & ~sample_seg_sync & under_way;
  assign start_pointer = under_way ? segment_start : write_pointer;

  // a new word needs a free slot in the channel's 256 words
  assign full_at_start = (start_pointer[8] != read_pointer[8]) & (start_pointer[7:0] == read_pointer[7:0]);
  assign full_at_write = (write_pointer[8] != read_pointer[8]) & (write_pointer[7:0] == read_pointer[7:0]);

  assign lost       = (start & full_at_start) | (continuing & (slot == 3'd0) & full_at_write);
  assign place      = (start | continuing) & ~lost;
  assign last       = continuing & (count == 10'(LAST_SAMPLE));
  assign slot_index = start ? 3'd0 : slot;
  assign word_done  = place & ((slot_index == 3'd5) | last);

  // segment state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      under_way     <= 1'b0;
      gap           <= 1'b1;
      current_field <= 1'b0;
      current_gap   <= 1'b0;
    end else if (!ready || !enable) begin
      under_way <= 1'b0;
      gap       <= 1'b1;
    end else if (start) begin
      if (lost) begin
        under_way <= 1'b0;
        gap       <= 1'b1;
      end else begin
        under_way     <= 1'b1;
        gap           <= 1'b0;
        current_field <= sample_field_sync;
        current_gap   <= gap | under_way;
      end
    end else if (continuing) begin
      if (lost) begin
        under_way <= 1'b0;
        gap       <= 1'b1;
      end else if (last) begin
        under_way <= 1'b0;
      end
    end
  end

  // sample count and slot, loaded with each placed sample
  logic count_load;
  logic count_clk;

  assign count_load = ~ready | place;

  clock_gate u_count_gate (
    .clk        (clk),
    .enable     (count_load),
    .test_enable(test_enable),
    .gated_clk  (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      slot  <= '0;
    end else if (!ready) begin
      count <= '0;
      slot  <= '0;
    end else if (start) begin
      count <= 10'd1;
      slot  <= 3'd1;
    end else begin
      count <= count + 10'd1;
      slot  <= (slot == 3'd5) ? 3'd0 : slot + 3'd1;
    end
  end

  // write pointer
  // a dropped segment, by overflow or by the channel's enable falling, moves
  // it back to the segment's start
  logic pointer_load;
  logic pointer_clk;

  assign pointer_load = ~ready | (~enable & under_way) | start | (continuing & (lost | word_done));

  clock_gate u_pointer_gate (
    .clk        (clk),
    .enable     (pointer_load),
    .test_enable(test_enable),
    .gated_clk  (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n)
      write_pointer <= '0;
    else if (!ready)
      write_pointer <= '0;
    else if (start)
      write_pointer <= start_pointer;
    else if (word_done)
      write_pointer <= write_pointer + 9'd1;
    else
      write_pointer <= segment_start;
  end

  // segment start, loaded through a gate once a segment
  logic start_load;
  logic start_clk;

  assign start_load = ~ready | (start & ~lost);

  clock_gate u_start_gate (
    .clk        (clk),
    .enable     (start_load),
    .test_enable(test_enable),
    .gated_clk  (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n)
      segment_start <= '0;
    else if (!ready)
      segment_start <= '0;
    else
      segment_start <= start_pointer;
  end

  // complete segment waiting for a run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_ready <= 1'b0;
      segment_field <= 1'b0;
      segment_gap   <= 1'b0;
    end else if (!ready) begin
      segment_ready <= 1'b0;
    end else if (last) begin
      segment_ready <= 1'b1;
      segment_field <= current_field;
      segment_gap   <= current_gap;
    end else if (segment_take) begin
      segment_ready <= 1'b0;
    end
  end

  // event pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
      discard  <= 1'b0;
    end else begin
      overflow <= lost;
      discard  <= (start & under_way) | (continuing & lost);
    end
  end

  assign empty = ~under_way & (write_pointer == read_pointer);

  // word assembly
  // each slot loads through its own gate, so a held slot needs no feedback mux
  logic [5:0] slot_load;
  logic [9:0] slot_value [6];

  for (genvar k = 0; k < 6; k++) begin : g_slot
    logic       slot_clk;
    logic [9:0] value;

    assign slot_load[k] = place & (slot_index == 3'(k));

    clock_gate u_gate (
      .clk        (clk),
      .enable     (slot_load[k]),
      .test_enable(test_enable),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n)
        value <= '0;
      else
        value <= sample_data;
    end

    assign slot_value[k] = value;
  end

  assign slot_data = {slot_value[5], slot_value[4], slot_value[3], slot_value[2], slot_value[1], slot_value[0]};

  // word written in the cycle of its last sample
  logic [9:0] word_slot3;
  logic [9:0] word_slot5;

  assign word_slot3   = (slot_index == 3'd3) ? sample_data : slot_value[3];
  assign word_slot5   = (slot_index == 3'd5) ? sample_data : slot_value[5];
  assign word_data    = {word_slot5, slot_value[4], word_slot3, slot_value[2], slot_value[1], slot_value[0]};
  assign word_address = write_pointer[7:0];

endmodule
