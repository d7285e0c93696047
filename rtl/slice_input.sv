module slice_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        ready,
  input  logic [1:0]  enable,
  input  logic [1:0]  sample_valid,
  input  logic [19:0] sample_data,
  input  logic [1:0]  sample_seg_sync,
  input  logic [1:0]  sample_field_sync,
  input  logic [8:0]  read_pointer0,
  input  logic [8:0]  read_pointer1,
  input  logic        read_request,
  input  logic [8:0]  read_address,
  output logic        read_grant,
  output logic        ram_access,
  output logic        ram_write,
  output logic [8:0]  ram_address,
  output logic [63:0] ram_write_data,
  output logic [1:0]  segment_ready,
  output logic [1:0]  segment_field,
  output logic [1:0]  segment_gap,
  input  logic [1:0]  segment_take,
  output logic [1:0]  overflow,
  output logic [1:0]  discard,
  output logic        empty
);

  logic [1:0]  word_done;
  logic [7:0]  word_address [2];
  logic [59:0] word_data [2];
  logic [59:0] slot_data [2];
  logic [1:0]  channel_empty;
  logic [8:0]  read_pointer [2];

  assign read_pointer[0] = read_pointer0;
  assign read_pointer[1] = read_pointer1;

  for (genvar c = 0; c < 2; c++) begin : g_channel
    slice_framer u_framer (
      .clk              (clk),
      .rst_n            (rst_n),
      .test_enable      (test_enable),
      .ready            (ready),
      .enable           (enable[c]),
      .sample_valid     (sample_valid[c]),
      .sample_data      (sample_data[10*c +: 10]),
      .sample_seg_sync  (sample_seg_sync[c]),
      .sample_field_sync(sample_field_sync[c]),
      .read_pointer     (read_pointer[c]),
      .word_done        (word_done[c]),
      .word_address     (word_address[c]),
      .word_data        (word_data[c]),
      .slot_data        (slot_data[c]),
      .segment_ready    (segment_ready[c]),
      .segment_field    (segment_field[c]),
      .segment_gap      (segment_gap[c]),
      .segment_take     (segment_take[c]),
      .overflow         (overflow[c]),
      .discard          (discard[c]),
      .empty            (channel_empty[c])
    );
  end

  assign empty = &channel_empty;

  // channel 1 word held over a collision
  // its slot registers keep the word for exactly one more cycle, because the
  // next sample can overwrite slot 0 no earlier than the edge that writes it
  logic       late;
  logic [7:0] late_address;
  logic       late_load;
  logic       late_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      late <= 1'b0;
    else
      late <= word_done[0] & word_done[1];
  end

  // the address follows channel 1's write pointer, through a gate that opens
  // only when the pointer has moved
  assign late_load = word_address[1] != late_address;

  clock_gate u_late_gate (
    .clk        (clk),
    .enable     (late_load),
    .test_enable(test_enable),
    .gated_clk  (late_clk)
  );

  always_ff @(posedge late_clk or negedge rst_n) begin
    if (!rst_n)
      late_address <= '0;
    else
      late_address <= word_address[1];
  end

  // buffer ram port, writes first
  logic        write_now;
  logic [59:0] write_word;

  assign write_now  = word_done[0] | word_done[1] | late;
  assign read_grant = read_request & ~write_now;
  assign ram_access = write_now | read_request;
  assign ram_write  = write_now;

  always_comb begin
    if (word_done[0]) begin
      ram_address = {1'b0, word_address[0]};
      write_word  = word_data[0];
    end else if (late) begin
      ram_address = {1'b1, late_address};
      write_word  = slot_data[1];
    end else if (word_done[1]) begin
      ram_address = {1'b1, word_address[1]};
      write_word  = word_data[1];
    end else begin
      ram_address = read_address;
      write_word  = word_data[1];
    end
  end

  assign ram_write_data = {4'b0000, write_word};

endmodule
