module merge_fifo (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  logic [8:0] push_entry,
  input  logic       pop,
  output logic [8:0] head,
  output logic       occupied,
  output logic       drop
);

  logic [8:0] entry [16];
  logic [4:0] write_pointer;
  logic [4:0] read_pointer;
  logic       full;
  logic       write;

  assign occupied = write_pointer != read_pointer;
  assign full     = (write_pointer[3:0] == read_pointer[3:0]) & (write_pointer[4] != read_pointer[4]);
  assign write    = push & ~full;
  assign drop     = push & full;
  assign head     = entry[read_pointer[3:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (write)
        write_pointer <= write_pointer + 5'd1;
      if (pop)
        read_pointer <= read_pointer + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++)
        entry[i] <= '0;
    end else if (write) begin
      entry[write_pointer[3:0]] <= push_entry;
    end
  end

endmodule
