`timescale 1ns/1ps

// stuck bits on ram data out
// bound into every ram macro, each copy picks its target by instance name,
// because sign-off flattens the slice for its mutants and the path to a ram
// then changes
module mbist_ram_fault;

  int fault;
  string where;

  function automatic bit holds(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit at(string slice, string ram);
    return holds(where, slice) && holds(where, ram);
  endfunction

  initial begin
    where = $sformatf("%m");
    if (!$value$plusargs("fault=%d", fault))
      fault = 0;
    case (fault)
      1: if (at("u_slice0", "u_ibuf_ram")) force RM_IHPSG13_1P_512x64_c2_bm_bist.A_DOUT[5] = 1'b1;
      2: if (at("u_slice3", "u_dint_ram2")) force RM_IHPSG13_1P_512x64_c2_bm_bist.A_DOUT[0] = 1'b0;
      3: begin
        if (at("u_slice1", "u_ibuf_ram")) force RM_IHPSG13_1P_512x64_c2_bm_bist.A_DOUT[63] = 1'b0;
        if (at("u_slice1", "u_ctx_ram")) force RM_IHPSG13_1P_512x64_c2_bm_bist.A_DOUT[17] = 1'b1;
        if (at("u_slice1", "u_dint_ram0")) force RM_IHPSG13_1P_512x64_c2_bm_bist.A_DOUT[40] = 1'b0;
        if (at("u_slice1", "u_dint_ram1")) force RM_IHPSG13_1P_512x64_c2_bm_bist.A_DOUT[1] = 1'b1;
        if (at("u_slice1", "u_dint_ram2")) force RM_IHPSG13_1P_512x64_c2_bm_bist.A_DOUT[32] = 1'b1;
      end
      default: ;
    endcase
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist mbist_ram_fault u_fault ();

module mbist_fault_tb;

  localparam logic [11:0] STATUS_ADDRESS      = 12'h004;
  localparam logic [11:0] BIST_CTRL_ADDRESS   = 12'h010;
  localparam logic [11:0] BIST_STATUS_ADDRESS = 12'h014;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] WORD   = 3'b010;

  localparam real DRIVE_NS = 1.0;

  real core_period_ns = 8.51;
  real hclk_period_ns = 10.0;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic [19:0] scan_out;
  logic        rs_valid;
  logic [7:0]  rs_data;
  logic [2:0]  rs_channel;
  logic        rs_sop;

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = WORD;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

  demod dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .scan_clk       (scan_clk),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out),
    .smp_valid      (8'd0),
    .smp_data       (80'd0),
    .smp_seg_sync   (8'd0),
    .smp_field_sync (8'd0),
    .rs_valid       (rs_valid),
    .rs_data        (rs_data),
    .rs_channel     (rs_channel),
    .rs_sop         (rs_sop),
    .rs_ready       (1'b1),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hreadyout),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp)
  );

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.3;
    forever #(hclk_period_ns / 2.0) hclk = ~hclk;
  end

  initial
    forever #20.0 scan_clk = ~scan_clk;

  int errors = 0;
  longint core_cycle = 0;

  always @(posedge core_clk)
    core_cycle++;

  function automatic void fail(string text);
    errors++;
    $display("ERROR at %0t ns: %s", $time, text);
  endfunction

  // watchdog
  // a fault-free run ends near 7,000 core cycles
  initial begin
    wait (core_cycle == 15000);
    fail("watchdog: no verdict after 15,000 core cycles");
    $display("BENCH FAIL");
    $finish;
  end

  // one single transfer, address phase then data phase
  task automatic bus(bit write, logic [11:0] address, logic [31:0] wdata,
                     output logic [31:0] rdata, output bit error);
    bit ready;
    @(posedge hclk);
    #(DRIVE_NS);
    ahb_hsel = 1'b1;
    ahb_htrans = NONSEQ;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = WORD;
    @(posedge hclk);
    #(DRIVE_NS);
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    do begin
      @(negedge hclk);
      ready = ahb_hreadyout;
      error = ahb_hresp;
      rdata = ahb_hrdata;
      @(posedge hclk);
    end while (!ready);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data, string what);
    logic [31:0] unused;
    bit error;
    bus(1'b1, address, data, unused, error);
    if (error)
      fail($sformatf("write of %08x to %03x %s answered ERROR", data, address, what));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    bus(1'b0, address, '0, data, error);
    if (error)
      fail($sformatf("read of %03x answered ERROR", address));
  endtask

  // polls every 20 hclk cycles
  task automatic wait_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask,
                               int limit_hclk, string what, output logic [31:0] data);
    for (int waited = 0; ; waited += 20) begin
      reg_read(address, data);
      if ((data & mask) == expected)
        return;
      if (waited >= limit_hclk) begin
        fail($sformatf("%s: %03x reads %08x after %0d hclk cycles", what, address, data, waited));
        return;
      end
      repeat (20) @(posedge hclk);
    end
  endtask

  // flag of ram r of slice k on bit 4 + 5k + r
  function automatic logic [31:0] expected_status(int fault);
    case (fault)
      1: return 32'h6 | (32'h1 << 4);
      2: return 32'h6 | (32'h1 << (4 + 5 * 3 + 4));
      3: return 32'h6 | (32'h1f << (4 + 5 * 1));
      default: return 32'h2;
    endcase
  endfunction

  initial begin
    int fault;
    logic [31:0] data;
    longint start;

    if (!$value$plusargs("fault=%d", fault))
      fault = 0;

    // resets
    repeat (6) @(posedge core_clk);
    @(posedge hclk);
    #(DRIVE_NS);
    hresetn = 1'b1;
    @(posedge core_clk);
    #(DRIVE_NS);
    core_rst_n = 1'b1;

    // start conditions
    wait_register(STATUS_ADDRESS, 32'h3, 32'h7, 2000, "CORE_READY and ALL_IDLE after reset", data);
    reg_read(BIST_STATUS_ADDRESS, data);
    if (data !== 32'h0)
      fail($sformatf("BIST_STATUS after reset: %08x", data));

    reg_write(BIST_CTRL_ADDRESS, 32'h1, "with every channel idle");
    start = core_cycle;
    reg_read(BIST_STATUS_ADDRESS, data);
    if (data !== 32'h1)
      fail($sformatf("BIST_STATUS right after the start: %08x, expected BUSY alone", data));

    // run to done
    wait_register(BIST_STATUS_ADDRESS, 32'h2, 32'h3, 12000, "DONE of the run", data);
    $display("BIST_STATUS %08x after about %0d core cycles", data, core_cycle - start);
    if (data !== expected_status(fault))
      fail($sformatf("BIST_STATUS with fault %0d: %08x, expected %08x", fault, data, expected_status(fault)));
    reg_read(STATUS_ADDRESS, data);
    if (data[1:0] !== 2'b11)
      fail($sformatf("STATUS after BIST: %08x, expected CORE_READY and ALL_IDLE", data));

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
