module register_reset_tb;

  localparam realtime CORE_PERIOD = 8.0;
  localparam realtime HCLK_PERIOD = 10.0;
  localparam realtime HCLK_PHASE = 7.7;

  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_BIST_CTRL = 12'h010;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h014;
  localparam logic [11:0] ADDR_CFG_3 = 12'h130;
  localparam logic [11:0] ADDR_SEGMENTS_3 = 12'h134;

  localparam logic [31:0] CFG_RESET = 32'h0000_0880;
  localparam logic [31:0] CFG_3_VALUE = 32'h0000_0360;
  localparam logic [31:0] CFG_3_LATE = 32'h0000_0a50;
  localparam int SEGMENTS = 37;

  int failures = 0;

  function automatic void check(bit condition, string message);
    if (!condition) begin
      failures++;
      if (failures <= 40)
        $display("FAIL %0.1f ns %s", $realtime, message);
    end
  endfunction

  // clocks, hclk rising at HCLK_PHASE + k HCLK_PERIOD
  logic core_clk = 1'b0;
  logic hclk = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(HCLK_PHASE - HCLK_PERIOD / 2);
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // design
  logic        core_rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic [19:0] scan_out;
  logic        rs_valid;
  logic [7:0]  rs_data;
  logic [2:0]  rs_channel;
  logic        rs_sop;

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

  demod dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_clk      (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out),
    .smp_valid     (8'd0),
    .smp_data      (80'd0),
    .smp_seg_sync  (8'd0),
    .smp_field_sync(8'd0),
    .rs_valid      (rs_valid),
    .rs_data       (rs_data),
    .rs_channel    (rs_channel),
    .rs_sop        (rs_sop),
    .rs_ready      (1'b1),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );

  // AHB outputs change only at a rising hclk edge
  bit watching = 1'b0;

  function automatic bit at_hclk_edge();
    realtime cycles;
    cycles = ($realtime - HCLK_PHASE) / HCLK_PERIOD;
    return cycles >= 0 && cycles - $floor(cycles + 0.5) < 1e-4 && $floor(cycles + 0.5) - cycles < 1e-4;
  endfunction

  always @(ahb_hrdata or ahb_hreadyout or ahb_hresp)
    if (watching)
      check(at_hclk_edge(), $sformatf("AHB outputs changed between hclk edges: hreadyout %b hresp %b hrdata %08x",
                                      ahb_hreadyout, ahb_hresp, ahb_hrdata));

  // AHB-Lite master, one transfer at a time
  logic [31:0] response_data;
  bit          response_error;
  int          response_waits;
  int          response_error_cycles;

  task automatic address_phase(input bit write, input logic [11:0] address);
    @(posedge hclk);
    #1;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr  = address;
  endtask

  task automatic data_phase(input bit write, input logic [31:0] data);
    @(posedge hclk);
    #1;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr  = '0;
    ahb_hwdata = write ? data : '0;

    response_waits = 0;
    response_error_cycles = 0;
    @(negedge hclk);
    while (ahb_hreadyout !== 1'b1) begin
      if (ahb_hresp === 1'b1)
        response_error_cycles++;
      else
        response_waits++;
      @(negedge hclk);
    end
    response_error = ahb_hresp === 1'b1;
    response_data  = ahb_hrdata;
  endtask

  function automatic string response_text();
    return $sformatf("%s after %0d wait states and %0d error cycles", response_error ? "ERROR" : "OKAY",
                     response_waits, response_error_cycles);
  endfunction

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    address_phase(1'b0, address);
    data_phase(1'b0, '0);
    check(!response_error, $sformatf("read of %03x answered with %s", address, response_text()));
    data = response_data;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    address_phase(1'b1, address);
    data_phase(1'b1, data);
  endtask

  // resets
  task automatic release_core_reset();
    repeat (6) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    int tries;
    status = '0;
    tries = 0;
    while (status[2:0] != 3'b011 && tries < 2000) begin
      read_register(ADDR_STATUS, status);
      tries++;
    end
    check(status[2:0] == 3'b011, $sformatf("STATUS %08x, CORE_READY and ALL_IDLE never rose", status));
  endtask

  task automatic set_cfg_3();
    logic [31:0] value;
    write_register(ADDR_CFG_3, CFG_3_VALUE);
    check(!response_error, $sformatf("CFG_3 write: %s", response_text()));
    wait_ready();
    read_register(ADDR_CFG_3, value);
    check(value == CFG_3_VALUE, $sformatf("CFG_3 reads %08x, expected %08x", value, CFG_3_VALUE));
  endtask

  // read whose data phase is 6 ns old when core_rst_n falls
  task automatic read_across_reset(input logic [11:0] address, input logic [31:0] expected,
                                   input logic [31:0] reset_value, input string name);
    logic [31:0] value;
    logic [33:0] outputs;

    address_phase(1'b0, address);
    @(posedge hclk);
    #1;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    outputs = {ahb_hreadyout, ahb_hresp, ahb_hrdata};
    #5;
    core_rst_n = 1'b0;
    #3.9;
    check(outputs == {ahb_hreadyout, ahb_hresp, ahb_hrdata},
          $sformatf("%s read: outputs %09x after the reset, %09x before it", name,
                    {ahb_hreadyout, ahb_hresp, ahb_hrdata}, outputs));
    check(ahb_hreadyout && !ahb_hresp && ahb_hrdata == expected,
          $sformatf("%s read: hreadyout %b hresp %b hrdata %08x at the end of the data phase, expected %08x",
                    name, ahb_hreadyout, ahb_hresp, ahb_hrdata, expected));

    // reads sampled at the second and third edges after the assertion
    read_register(address, value);
    check(value == expected,
          $sformatf("%s read sampled at the second edge returns %08x, expected the old %08x", name, value, expected));
    read_register(address, value);
    check(value == reset_value,
          $sformatf("%s read sampled at the third edge returns %08x, expected the reset value %08x", name, value,
                    reset_value));

    release_core_reset();
    wait_ready();
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] segments;

    repeat (10) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    watching = 1'b1;
    wait_ready();

    // reads under way at the assertion
    set_cfg_3();
    read_across_reset(ADDR_CFG_3, CFG_3_VALUE, CFG_RESET, "CFG_3");
    read_register(ADDR_CFG_3, value);
    check(value == CFG_RESET, $sformatf("CFG_3 reads %08x after the reset", value));

    read_across_reset(ADDR_STATUS, 32'h3, 32'h0, "STATUS");

    force dut.sts_segment = 8'h08;
    repeat (SEGMENTS) @(posedge core_clk);
    #1;
    release dut.sts_segment;
    repeat (50) @(posedge hclk);
    read_register(ADDR_SEGMENTS_3, segments);
    check(segments >= SEGMENTS, $sformatf("SEGMENTS_3 reads %0d", segments));
    read_across_reset(ADDR_SEGMENTS_3, segments, 32'h0, "SEGMENTS_3");

    // CFG write accepted just before the assertion, then one at each
    // following address phase
    set_cfg_3();
    address_phase(1'b1, ADDR_CFG_3);
    @(posedge hclk);
    #0.5;
    core_rst_n = 1'b0;
    #0.5;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = CFG_3_LATE;
    @(negedge hclk);
    check(ahb_hreadyout && !ahb_hresp, "CFG_3 write accepted before the assertion: not OKAY at once");

    write_register(ADDR_CFG_3, CFG_3_LATE);
    check(!response_error && response_waits == 0,
          $sformatf("CFG_3 write sampled at the second edge: %s, expected OKAY at once", response_text()));
    write_register(ADDR_CFG_3, CFG_3_LATE);
    check(response_error && response_waits == 0 && response_error_cycles == 1,
          $sformatf("CFG_3 write after the reset: %s, expected ERROR", response_text()));
    release_core_reset();
    wait_ready();
    read_register(ADDR_CFG_3, value);
    check(value == CFG_RESET, $sformatf("CFG_3 reads %08x after the writes, expected %08x", value, CFG_RESET));

    // START accepted at the first edge after the assertion, then one at the
    // third
    address_phase(1'b1, ADDR_BIST_CTRL);
    #8.5;
    core_rst_n = 1'b0;
    data_phase(1'b1, 32'h1);
    check(!response_error && response_waits == 0, $sformatf("START: %s, expected OKAY at once", response_text()));
    write_register(ADDR_BIST_CTRL, 32'h1);
    check(response_error, $sformatf("START after the reset: %s, expected ERROR", response_text()));
    release_core_reset();
    wait_ready();
    read_register(ADDR_BIST_STATUS, value);
    check(value == 32'h0, $sformatf("BIST_STATUS %08x after the reset, expected no run", value));

    if (failures == 0)
      $display("PASS register_reset_tb");
    else
      $display("FAIL register_reset_tb: %0d checks failed", failures);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL register_reset_tb: time-out");
    $finish;
  end

endmodule
