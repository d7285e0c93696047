`timescale 1ns/1ps

module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam int PATTERN = 256;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  wire  [CHAINS-1:0] scan_out;

  int flops;
  int seed;
  int limit;

  bit stream [CHAINS][$];
  int length [CHAINS];
  int checked [CHAINS];
  int errors;

  always #20 scan_clk = ~scan_clk;

  // shift mode: scan clock at every root, resets held inactive
`ifdef TOP_LEVEL
  demod dut (
    .core_clk      (1'b0),
    .core_rst_n    (1'b1),
    .hclk          (1'b0),
    .hresetn       (1'b1),
    .scan_clk      (scan_clk),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .smp_valid     ('0),
    .smp_data      ('0),
    .smp_seg_sync  ('0),
    .smp_field_sync('0),
    .rs_valid      (),
    .rs_data       (),
    .rs_channel    (),
    .rs_sop        (),
    .rs_ready      (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     ()
  );
`else
  // the slice's clock pin carries the scan clock, as the top's clock mux selects it
  demod_slice dut (
    .core_clk         (scan_clk),
    .core_rst_n       (1'b1),
    .test_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .smp_valid        ('0),
    .smp_data         ('0),
    .smp_seg_sync     ('0),
    .smp_field_sync   ('0),
    .byte_valid       (),
    .byte_data        (),
    .byte_sop         (),
    .cfg_enable       ('0),
    .cfg_mu_ff        ('0),
    .cfg_mu_fb        ('0),
    .sts_segment      (),
    .sts_overflow     (),
    .sts_discard      (),
    .sts_switch_done  (),
    .sts_switch_cycles(),
    .sts_idle         (),
    .sts_ready        (),
    .bist_en          (1'b0),
    .bist_addr        ('0),
    .bist_write       (1'b0),
    .bist_read        (1'b0),
    .bist_pattern     (1'b0),
    .bist_fail        ()
  );
`endif

  // walking one, walking zero, then a random stream of each chain's own
  function automatic bit pattern_bit(int chain, int index);
    if (index < 64)
      return index == chain % 64;
    if (index < 128)
      return index - 64 != chain % 64;
    return $urandom_range(1, 0);
  endfunction

  initial begin
    int cycle;
    int total;
    bit done;

    if (!$value$plusargs("flops=%d", flops) || flops <= 0) begin
      $display("SCAN FAIL: no +flops count of the netlist's flops");
      $fatal(1);
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    limit = flops + PATTERN + 2;

    foreach (length[chain]) begin
      length[chain] = 0;
      checked[chain] = 0;
      for (int index = 0; index < PATTERN; index++)
        stream[chain].push_back(pattern_bit(chain, index));
    end

    // drive at the falling edge, read the outputs just before the next one
    cycle = 0;
    done = 0;
    while (!done && cycle < limit) begin
      @(negedge scan_clk);
      if (cycle > 0) begin
        foreach (length[chain]) begin
          logic value;
          value = scan_out[chain];
          if (length[chain] == 0) begin
            if (!$isunknown(value))
              length[chain] = cycle;
          end
          if (length[chain] > 0 && checked[chain] < PATTERN) begin
            bit expected;
            expected = stream[chain][cycle - length[chain]];
            if (value !== expected) begin
              errors++;
              if (errors <= 20)
                $display("SCAN FAIL: chain %0d bit %0d out %b, %b went in %0d cycles before",
                         chain, cycle - length[chain], value, expected, length[chain]);
            end
            checked[chain]++;
          end
        end
      end
      foreach (length[chain])
        scan_in[chain] = cycle < PATTERN ? stream[chain][cycle] : 1'b0;
      cycle++;
      done = 1;
      foreach (checked[chain])
        if (checked[chain] < PATTERN)
          done = 0;
    end

    // a chain is its first known bit's delay, and the chains hold every flop
    total = 0;
    foreach (length[chain]) begin
      if (length[chain] == 0) begin
        errors++;
        $display("SCAN FAIL: chain %0d gave no known bit in %0d cycles", chain, cycle);
      end else begin
        $display("chain %0d: %0d flops, %0d bits checked", chain, length[chain], checked[chain]);
      end
      total += length[chain];
    end
    if (total != flops) begin
      errors++;
      $display("SCAN FAIL: the chains hold %0d flops and the netlist has %0d", total, flops);
    end

    $display("%0d chains, %0d flops, %0d shift cycles", CHAINS, total, cycle);
    if (errors == 0) begin
      $display("SCAN PASS");
      $finish;
    end
    $display("SCAN FAIL: %0d errors", errors);
    $fatal(1);
  end

endmodule
