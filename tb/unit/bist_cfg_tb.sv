module bist_cfg_tb;

  localparam realtime CORE_PERIOD = 8.0;
  localparam realtime HCLK_PERIOD = 10.0;
  localparam realtime STATUS_BOUND = 16 * HCLK_PERIOD + 4 * CORE_PERIOD;
  localparam int MARCH_OPS = 5120;

  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_BIST_CTRL = 12'h010;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h014;
  localparam logic [11:0] ADDR_CFG_1 = 12'h110;
  localparam logic [11:0] ADDR_CFG_2 = 12'h120;

  localparam logic [31:0] CFG_RESET = 32'h0000_0880;
  localparam logic [31:0] CFG_1_DURING = 32'h0000_0C30;
  localparam logic [31:0] CFG_2_BEFORE = 32'h0000_0690;
  localparam logic [31:0] CFG_2_ENABLE = 32'h0000_0561;

  int failures = 0;

  function automatic void check(bit condition, string message);
    if (!condition) begin
      failures++;
      if (failures <= 40)
        $display("FAIL %0.1f ns %s", $realtime, message);
    end
  endfunction

  // clocks
  logic core_clk = 1'b0;
  logic hclk = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #2.7;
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

  // status vectors taken on the hclk side
  int status_updates = 0;

  always @(dut.u_cfg_sync.status_ack)
    status_updates++;

  // AHB-Lite master, one transfer at a time
  logic [31:0] response_data;
  bit          response_error;
  int          response_waits;
  int          response_error_cycles;

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(posedge hclk);
    #1;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr  = address;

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
    ahb_transfer(1'b0, address, '0);
    check(!response_error, $sformatf("read of %03x answered with %s", address, response_text()));
    data = response_data;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    ahb_transfer(1'b1, address, data);
  endtask

  initial begin
    logic [31:0] status;
    logic [31:0] bist;
    logic [31:0] value;
    realtime     started;
    realtime     first_low;
    realtime     last_low;
    int          updates_at_start;
    int          low_reads;
    int          tries;

    // both resets with the clocks running
    repeat (10) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;

    status = '0;
    tries = 0;
    while (status[1:0] != 2'b11 && tries < 2000) begin
      read_register(ADDR_STATUS, status);
      tries++;
    end
    check(status[1:0] == 2'b11, $sformatf("STATUS %08x after reset, CORE_READY and ALL_IDLE never rose", status));
    $display("core ready at %0.1f ns", $realtime);

    // CFG_2 holds a value other than its reset value
    write_register(ADDR_CFG_2, CFG_2_BEFORE);
    check(!response_error && response_waits == 0,
          $sformatf("CFG_2 write before the run: %s, expected OKAY at once", response_text()));
    status = 32'h4;
    tries = 0;
    while (status[2] && tries < 100) begin
      read_register(ADDR_STATUS, status);
      tries++;
    end
    check(!status[2], "CFG_PENDING never fell");
    read_register(ADDR_CFG_1, value);
    check(value == CFG_RESET, $sformatf("CFG_1 reads %08x before the run", value));

    // start with every channel disabled
    write_register(ADDR_BIST_CTRL, 32'h1);
    started = $realtime;
    updates_at_start = status_updates;
    check(!response_error && response_waits == 0,
          $sformatf("BIST start: %s, expected OKAY at once", response_text()));

    // poll for forty status bounds with BUSY held, to place the writes below
    // well after the stopped slices' status has crossed
    low_reads = 0;
    tries = 0;
    while ($realtime - started < 40 * STATUS_BOUND) begin
      read_register(ADDR_BIST_STATUS, bist);
      if (bist[1:0] != 2'b01)
        break;
      read_register(ADDR_STATUS, status);
      if (!status[0])
        low_reads++;
      tries++;
    end
    check(bist[1:0] == 2'b01, $sformatf("BIST_STATUS %08x %0.1f ns after the start, expected BUSY",
                                        bist, $realtime - started));
    check(low_reads == 0, $sformatf("CORE_READY low in %0d of %0d reads early in the run", low_reads, tries));
    check(status_updates - updates_at_start >= 2,
          $sformatf("only %0d status updates since the start", status_updates - updates_at_start));
    $display("run under way: %0.1f ns after the start, %0d status updates, %0d polls",
             $realtime - started, status_updates - updates_at_start, tries);

    // writes during the run
    read_register(ADDR_STATUS, status);
    check(status[0], $sformatf("STATUS %08x during the run, expected CORE_READY", status));

    write_register(ADDR_CFG_1, CFG_1_DURING);
    check(!response_error && response_waits == 1 && response_error_cycles == 0,
          $sformatf("CFG_1 write without ENABLE during the run: %s, expected OKAY after one wait state",
                    response_text()));

    write_register(ADDR_CFG_2, CFG_2_ENABLE);
    check(response_error && response_waits == 1 && response_error_cycles == 1,
          $sformatf("CFG_2 write with ENABLE during the run: %s, expected ERROR after one wait state",
                    response_text()));

    read_register(ADDR_BIST_STATUS, bist);
    check(bist == 32'h1, $sformatf("BIST_STATUS %08x after the writes, expected BUSY alone", bist));

    // restart at the end of the run
    low_reads = 0;
    first_low = 0;
    last_low = 0;
    bist = 32'h1;
    while (bist == 32'h1 && $realtime - started < 4 * MARCH_OPS * CORE_PERIOD) begin
      read_register(ADDR_STATUS, status);
      if (!status[0]) begin
        if (low_reads == 0)
          first_low = $realtime;
        last_low = $realtime;
        low_reads++;
      end
      read_register(ADDR_BIST_STATUS, bist);
    end
    check(bist == 32'h2, $sformatf("BIST_STATUS %08x %0.1f ns after the start, expected DONE alone",
                                   bist, $realtime - started));
    check(low_reads > 0, "CORE_READY never fell before DONE");
    check(low_reads == 0 || first_low - started >= MARCH_OPS * CORE_PERIOD,
          $sformatf("CORE_READY fell %0.1f ns after the start, before the march could have ended",
                    first_low - started));
    $display("DONE %0.1f ns after the start, CORE_READY low in %0d reads from %0.1f to %0.1f ns",
             $realtime - started, low_reads, first_low - started, last_low - started);

    // state after the run
    read_register(ADDR_STATUS, status);
    check(status[0], $sformatf("STATUS %08x after DONE, expected CORE_READY", status));
    read_register(ADDR_CFG_1, value);
    check(value == CFG_1_DURING, $sformatf("CFG_1 reads %08x after the run, expected %08x", value, CFG_1_DURING));
    read_register(ADDR_CFG_2, value);
    check(value == CFG_2_BEFORE, $sformatf("CFG_2 reads %08x after the run, expected %08x", value, CFG_2_BEFORE));

    if (failures == 0)
      $display("PASS bist_cfg_tb");
    else
      $display("FAIL bist_cfg_tb: %0d checks failed", failures);
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL bist_cfg_tb: time-out");
    $finish;
  end

endmodule
