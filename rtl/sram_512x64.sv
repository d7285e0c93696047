module sram_512x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        access,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data,
  input  logic        bist_en,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [8:0]  bist_addr,
  input  logic        bist_pattern
);

  logic        bist_en_local;
  logic        bist_read_local;
  logic        bist_write_local;
  logic [8:0]  bist_addr_local;
  logic        bist_pattern_local;
  logic        bist_en_q1;
  logic        bist_en_q2;
  logic        functional_men;
  logic        bist_men;
  logic        read_pending;
  logic        read_clk;
  logic [63:0] ram_dout;

  // bist inputs registered beside the ram
  // one broadcast register per slice would otherwise drive the pins of all
  // five rams across the slice
  logic bist_load;
  logic bist_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bist_en_local <= 1'b0;
    else
      bist_en_local <= bist_en;
  end

  // command and address, through a gate that opens only when they change
  assign bist_load = {bist_read, bist_write, bist_addr, bist_pattern} !=
                     {bist_read_local, bist_write_local, bist_addr_local, bist_pattern_local};

  clock_gate u_bist_gate (
    .clk        (clk),
    .enable     (bist_load),
    .test_enable(test_enable),
    .gated_clk  (bist_clk)
  );

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_read_local    <= 1'b0;
      bist_write_local   <= 1'b0;
      bist_addr_local    <= '0;
      bist_pattern_local <= 1'b0;
    end else begin
      bist_read_local    <= bist_read;
      bist_write_local   <= bist_write;
      bist_addr_local    <= bist_addr;
      bist_pattern_local <= bist_pattern;
    end
  end

  // bist enable guard
  // the datasheet forbids any access in the cycle before and the cycle after
  // A_BIST_EN changes, so both ports are held off while the stages disagree
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q1 <= 1'b0;
      bist_en_q2 <= 1'b0;
    end else begin
      bist_en_q1 <= bist_en_local;
      bist_en_q2 <= bist_en_q1;
    end
  end

  assign functional_men = access & ~bist_en_local & ~bist_en_q1 & ~bist_en_q2;
  assign bist_men = (bist_read_local | bist_write_local) & bist_en_local & bist_en_q1 & bist_en_q2;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_ram (
    .A_CLK      (clk),
    .A_MEN      (functional_men),
    .A_WEN      (write),
    .A_REN      (~write),
    .A_ADDR     (address),
    .A_DIN      (write_data),
    .A_DLY      (1'b1),
    .A_DOUT     (ram_dout),
    .A_BM       (write_mask),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bist_en_q1),
    .A_BIST_MEN (bist_men),
    .A_BIST_WEN (bist_write_local),
    .A_BIST_REN (bist_read_local),
    .A_BIST_ADDR(bist_addr_local),
    .A_BIST_DIN ({64{bist_pattern_local}}),
    .A_BIST_BM  ({64{1'b1}})
  );

  // read data register beside the ram
  // data out arrives late in the cycle, so it goes straight into these flops,
  // which a clock gate loads only after a read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_pending <= 1'b0;
    else
      read_pending <= (functional_men & ~write) | (bist_men & bist_read_local & ~bist_write_local);
  end

  clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_pending),
    .test_enable(test_enable),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n)
      read_data <= '0;
    else
      read_data <= ram_dout;
  end

endmodule
