module deinterleaver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        restart,
  input  logic        ready,
  input  logic [1:0]  group_valid,
  input  logic [15:0] group_byte,
  input  logic [1:0]  group_start,
  output logic [1:0]  group_take,
  output logic        ram_access_0,
  output logic        ram_write_0,
  output logic [8:0]  ram_address_0,
  output logic [63:0] ram_write_data_0,
  output logic [63:0] ram_write_mask_0,
  input  logic [63:0] ram_read_data_0,
  output logic        ram_access_1,
  output logic        ram_write_1,
  output logic [8:0]  ram_address_1,
  output logic [63:0] ram_write_data_1,
  output logic [63:0] ram_write_mask_1,
  input  logic [63:0] ram_read_data_1,
  output logic        ram_access_2,
  output logic        ram_write_2,
  output logic [8:0]  ram_address_2,
  output logic [63:0] ram_write_data_2,
  output logic [63:0] ram_write_mask_2,
  input  logic [63:0] ram_read_data_2,
  output logic [1:0]  byte_valid,
  output logic [15:0] byte_data,
  output logic [1:0]  byte_sop,
  output logic        idle
);

  // the three rams form one space of 12,288 bytes (ram in bits 13:12, word in
  // 11:3, lane in 2:0). Channel 0 keeps its branches in bytes 0 to 5,303 and
  // channel 1 in 5,304 to 10,607, and the 104 branch pointers follow.
  localparam logic [13:0] CHANNEL_SPAN = 14'd5304;
  localparam logic [13:0] POINTER_BASE = 14'd10608;

  logic        gate_enable;
  logic        gated_clock;
  logic [2:0]  phase;
  logic [1:0]  job_active;

  // ram port
  logic [2:0]  bus_access;
  logic        bus_write;
  logic [8:0]  bus_address;
  logic [7:0]  bus_byte;
  logic [7:0]  bus_lanes;

  // each channel's view of the shared port
  logic        slot_channel;
  logic [1:0]  take;
  logic [1:0]  take_bypass;
  logic [13:0] take_pointer_address [2];
  logic [13:0] job_pointer_address [2];
  logic [13:0] job_address [2];
  logic [7:0]  job_byte [2];
  logic [7:0]  job_pointer [2];
  logic [1:0]  job_bypass;

  assign gate_enable = ((|group_valid) & ready) | (|job_active) | (|byte_valid) | (|group_start) | restart;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(test_enable),
    .gated_clk  (gated_clock)
  );

  // slot frame
  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n)
      phase <= '0;
    else
      phase <= phase + 3'd1;
  end

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    localparam logic [2:0] OFFSET = 3'(4 * channel);
    localparam logic [13:0] DATA_BASE = 14'(channel) * CHANNEL_SPAN;
    localparam logic [13:0] POINTER_FIRST = POINTER_BASE + 14'(52 * channel);

    logic [2:0]  step;
    logic [5:0]  branch;
    logic [7:0]  block;
    logic [13:0] base;
    logic [7:0]  length;
    logic [5:0]  job_branch;
    logic        job_sop;
    logic [7:0]  job_length;
    logic [7:0]  pointer_next;
    logic [7:0]  read_byte;
    logic [1:0]  data_ram;
    logic [63:0] data_word;

    assign step = phase - OFFSET;

    // a byte is taken in the last slot of the previous byte
    assign take[channel] = (step == 3'd7) & group_valid[channel] & ready;
    assign take_bypass[channel] = branch == 6'd51;
    assign group_take[channel] = take[channel];

    assign length = 8'd204 - {branch, 2'b00};
    assign take_pointer_address[channel] = POINTER_FIRST + 14'(branch);

    // commutator
    always_ff @(posedge gated_clock or negedge rst_n) begin
      if (!rst_n) begin
        branch <= '0;
        block <= '0;
        base <= DATA_BASE;
      end else if (restart || group_start[channel]) begin
        branch <= '0;
        block <= '0;
        base <= DATA_BASE;
      end else if (take[channel]) begin
        branch <= (branch == 6'd51) ? 6'd0 : branch + 6'd1;
        block <= (block == 8'd206) ? 8'd0 : block + 8'd1;
        base <= (branch == 6'd51) ? DATA_BASE : base + 14'(length);
      end
    end

    // job of one byte
    assign job_length = 8'd204 - {job_branch, 2'b00};
    assign pointer_next = (job_pointer[channel] + 8'd1 == job_length) ? 8'd0 : job_pointer[channel] + 8'd1;
    assign job_pointer_address[channel] = POINTER_FIRST + 14'(job_branch);

    always_ff @(posedge gated_clock or negedge rst_n) begin
      if (!rst_n) begin
        job_active[channel] <= 1'b0;
        job_branch <= '0;
        job_sop <= 1'b0;
        job_bypass[channel] <= 1'b0;
        job_byte[channel] <= '0;
        job_address[channel] <= '0;
        job_pointer[channel] <= '0;
      end else begin
        if (step == 3'd7) begin
          job_active[channel] <= take[channel];
          if (take[channel]) begin
            job_branch <= branch;
            job_sop <= block == 8'd51;
            job_bypass[channel] <= take_bypass[channel];
            job_byte[channel] <= group_byte[8 * channel +: 8];
            job_address[channel] <= base;
          end
        end
        if (step == 3'd2)
          job_pointer[channel] <= ram_read_data_2[8 * job_pointer_address[channel][2:0] +: 8];
        if (step == 3'd3) begin
          job_address[channel] <= job_address[channel] + 14'(job_pointer[channel]);
          job_pointer[channel] <= pointer_next;
        end
      end
    end

    // output byte
    assign data_ram = job_address[channel][13:12];
    assign data_word = (data_ram == 2'd0) ? ram_read_data_0 : (data_ram == 2'd1) ? ram_read_data_1 : ram_read_data_2;
    assign read_byte = job_bypass[channel] ? job_byte[channel] : data_word[8 * job_address[channel][2:0] +: 8];

    always_ff @(posedge gated_clock or negedge rst_n) begin
      if (!rst_n) begin
        byte_valid[channel] <= 1'b0;
        byte_sop[channel] <= 1'b0;
        byte_data[8 * channel +: 8] <= '0;
      end else begin
        byte_valid[channel] <= job_active[channel] & (step == 3'd7);
        if (job_active[channel] && step == 3'd7) begin
          byte_sop[channel] <= job_sop;
          byte_data[8 * channel +: 8] <= read_byte;
        end
      end
    end
  end

  // shared ram port
  // every access is loaded in the cycle before its slot, phases 0 to 3 for
  // channel 1 and phases 4 to 7 for channel 0
  assign slot_channel = ~phase[2];

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      bus_access <= '0;
      bus_write <= 1'b0;
      bus_address <= '0;
      bus_byte <= '0;
      bus_lanes <= '0;
    end else begin
      case (phase[1:0])
        2'd3: begin
          bus_access <= (take[slot_channel] & ~take_bypass[slot_channel]) ? 3'b100 : 3'b000;
          bus_write <= 1'b0;
          bus_address <= take_pointer_address[slot_channel][11:3];
        end
        2'd0: begin
          bus_access <= (job_active[slot_channel] & ~job_bypass[slot_channel]) ? (3'b001 << job_address[slot_channel][13:12]) : 3'b000;
          bus_write <= 1'b0;
          bus_address <= job_address[slot_channel][11:3];
        end
        2'd1: begin
          bus_write <= 1'b1;
          bus_byte <= job_byte[slot_channel];
          bus_lanes <= 8'd1 << job_address[slot_channel][2:0];
        end
        default: begin
          bus_access <= (job_active[slot_channel] & ~job_bypass[slot_channel]) ? 3'b100 : 3'b000;
          bus_write <= 1'b1;
          bus_address <= job_pointer_address[slot_channel][11:3];
          bus_byte <= job_pointer[slot_channel];
          bus_lanes <= 8'd1 << job_pointer_address[slot_channel][2:0];
        end
      endcase
    end
  end

  assign ram_access_0 = bus_access[0];
  assign ram_access_1 = bus_access[1];
  assign ram_access_2 = bus_access[2];
  assign ram_write_0 = bus_write;
  assign ram_write_1 = bus_write;
  assign ram_write_2 = bus_write;
  assign ram_address_0 = bus_address;
  assign ram_address_1 = bus_address;
  assign ram_address_2 = bus_address;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    assign ram_write_data_0[8 * lane +: 8] = bus_byte;
    assign ram_write_data_1[8 * lane +: 8] = bus_byte;
    assign ram_write_data_2[8 * lane +: 8] = bus_byte;
    assign ram_write_mask_0[8 * lane +: 8] = {8{bus_lanes[lane]}};
    assign ram_write_mask_1[8 * lane +: 8] = {8{bus_lanes[lane]}};
    assign ram_write_mask_2[8 * lane +: 8] = {8{bus_lanes[lane]}};
  end

  assign idle = ~(|job_active) & ~(|byte_valid);

endmodule
