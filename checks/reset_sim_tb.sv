`timescale 1ns/1ps

module reset_sim_tb;

  localparam int CORE_RESET_CYCLES = 4;
  localparam int FABRIC_RESET_CYCLES = 3;
  localparam int READY_LIMIT = 4000;
  localparam int CYCLES_AFTER_READY = 200;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  always #4.255 core_clk = ~core_clk;

  int unknown_cycles [string];
  int errors = 0;

  task automatic expect_known(string name, logic [31:0] value);
    if ($isunknown(value)) begin
      if (!unknown_cycles.exists(name)) begin
        unknown_cycles[name] = 0;
        $display("RESET FAIL: %s is %0b at %t", name, value, $realtime);
      end
      unknown_cycles[name]++;
      errors++;
    end
  endtask

  task automatic check_slice(string slice, logic [1:0] byte_valid, logic [1:0] byte_sop,
                             logic [1:0] sts_segment, logic [1:0] sts_overflow,
                             logic [1:0] sts_discard, logic sts_switch_done,
                             logic [7:0] sts_switch_cycles, logic sts_idle, logic sts_ready,
                             logic [4:0] bist_fail);
    expect_known({slice, ".byte_valid"}, byte_valid);
    expect_known({slice, ".byte_sop"}, byte_sop);
    expect_known({slice, ".sts_segment"}, sts_segment);
    expect_known({slice, ".sts_overflow"}, sts_overflow);
    expect_known({slice, ".sts_discard"}, sts_discard);
    expect_known({slice, ".sts_switch_done"}, sts_switch_done);
    expect_known({slice, ".sts_switch_cycles"}, sts_switch_cycles);
    expect_known({slice, ".sts_idle"}, sts_idle);
    expect_known({slice, ".sts_ready"}, sts_ready);
    expect_known({slice, ".bist_fail"}, bist_fail);
  endtask

`define CHECK_SLICE(name, path) \
  check_slice(name, path.byte_valid, path.byte_sop, path.sts_segment, path.sts_overflow, \
              path.sts_discard, path.sts_switch_done, path.sts_switch_cycles, path.sts_idle, \
              path.sts_ready, path.bist_fail)

`ifdef SLICE_LEVEL
  logic [3:0] scan_out;
  logic [1:0] byte_valid;
  logic [15:0] byte_data;
  logic [1:0] byte_sop;
  logic [1:0] sts_segment;
  logic [1:0] sts_overflow;
  logic [1:0] sts_discard;
  logic sts_switch_done;
  logic [7:0] sts_switch_cycles;
  logic sts_idle;
  logic sts_ready;
  logic [4:0] bist_fail;

  demod_slice dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out),
    .smp_valid        ('0),
    .smp_data         ('0),
    .smp_seg_sync     ('0),
    .smp_field_sync   ('0),
    .byte_valid       (byte_valid),
    .byte_data        (byte_data),
    .byte_sop         (byte_sop),
    .cfg_enable       ('0),
    .cfg_mu_ff        ('0),
    .cfg_mu_fb        ('0),
    .sts_segment      (sts_segment),
    .sts_overflow     (sts_overflow),
    .sts_discard      (sts_discard),
    .sts_switch_done  (sts_switch_done),
    .sts_switch_cycles(sts_switch_cycles),
    .sts_idle         (sts_idle),
    .sts_ready        (sts_ready),
    .bist_en          (1'b0),
    .bist_addr        ('0),
    .bist_write       (1'b0),
    .bist_read        (1'b0),
    .bist_pattern     (1'b0),
    .bist_fail        (bist_fail)
  );

  task automatic check_core();
    `CHECK_SLICE("demod_slice", dut);
    expect_known("scan_out", scan_out);
  endtask

  // the slice's own ready flag stands for STATUS.CORE_READY
  task automatic wait_ready();
    int cycles;
    cycles = 0;
    while (sts_ready !== 1'b1 && cycles < READY_LIMIT) begin
      @(negedge core_clk);
      cycles++;
    end
    if (sts_ready !== 1'b1) begin
      $display("RESET FAIL: sts_ready not high %0d cycles after reset", READY_LIMIT);
      errors++;
    end else begin
      $display("sts_ready high %0d core_clk cycles after reset", cycles);
    end
  endtask
`else
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  logic hresetn = 1'b0;

  always #5.0 hclk = ~hclk;
  always #20.0 scan_clk = ~scan_clk;

  logic [19:0] scan_out;
  logic        rs_valid;
  logic [7:0]  rs_data;
  logic [2:0]  rs_channel;
  logic        rs_sop;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

  demod dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_clk      (scan_clk),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .smp_valid     ('0),
    .smp_data      ('0),
    .smp_seg_sync  ('0),
    .smp_field_sync('0),
    .rs_valid      (rs_valid),
    .rs_data       (rs_data),
    .rs_channel    (rs_channel),
    .rs_sop        (rs_sop),
    .rs_ready      (1'b1),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    ('0),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );

  task automatic check_core();
    expect_known("rs_valid", rs_valid);
    expect_known("rs_sop", rs_sop);
    expect_known("rs_channel", rs_channel);
    expect_known("scan_out", scan_out);
    `CHECK_SLICE("u_slice0", dut.u_slice0);
    `CHECK_SLICE("u_slice1", dut.u_slice1);
    `CHECK_SLICE("u_slice2", dut.u_slice2);
    `CHECK_SLICE("u_slice3", dut.u_slice3);
  endtask

  task automatic check_fabric();
    expect_known("ahb_hreadyout", ahb_hreadyout);
    expect_known("ahb_hresp", ahb_hresp);
  endtask

  bit fabric_checking = 1'b0;

  always @(negedge hclk)
    if (fabric_checking)
      check_fabric();

  // single read, driven and sampled at the falling edge
  task automatic read_register(logic [11:0] address, output logic [31:0] data, output logic response);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    while (ahb_hreadyout !== 1'b1)
      @(negedge hclk);
    data = ahb_hrdata;
    response = ahb_hresp;
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    logic response;
    int reads;
    reads = 0;
    status = '0;
    while (status[0] !== 1'b1 && reads < READY_LIMIT) begin
      read_register(12'h004, status, response);
      reads++;
      if ($isunknown({status, response})) begin
        $display("RESET FAIL: STATUS read %h, hresp %b", status, response);
        errors++;
      end
    end
    if (status[0] !== 1'b1) begin
      $display("RESET FAIL: STATUS.CORE_READY not set after %0d reads", reads);
      errors++;
    end else begin
      $display("STATUS.CORE_READY set at %t, %0d reads", $realtime, reads);
    end
  endtask
`endif

  // every cycle from the end of each reset on
  bit core_checking = 1'b0;

  always @(negedge core_clk)
    if (core_checking)
      check_core();

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // both resets held for the interface's least number of edges, checked
    // while still asserted, then released just after an edge of their own
    // clock
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #0.5 check_core();
        #0.5 core_rst_n = 1'b1;
        core_checking = 1'b1;
      end
`ifndef SLICE_LEVEL
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
        #0.5 check_fabric();
        #0.5 hresetn = 1'b1;
        fabric_checking = 1'b1;
      end
`endif
    join
    $display("resets released at %t", $realtime);

    wait_ready();
    repeat (CYCLES_AFTER_READY) @(negedge core_clk);

    foreach (unknown_cycles[name])
      $display("unknown: %s in %0d checks", name, unknown_cycles[name]);
    if (errors == 0) begin
      $display("RESET PASS");
      $finish;
    end
    $display("RESET FAIL: %0d checks found an unknown", errors);
    $fatal(1);
  end

endmodule
