module top_units_tb;

  localparam realtime CORE_PERIOD = 8.0;
  localparam realtime HCLK_PERIOD = 10.0;
  localparam realtime CFG_BOUND = 12 * HCLK_PERIOD + 4 * CORE_PERIOD;
  localparam realtime STATUS_BOUND = 16 * HCLK_PERIOD + 4 * CORE_PERIOD;
  localparam int MARCH_OPS = 5120;
  localparam int MERGE_DEPTH = 43;

  localparam logic [31:0] ID_VALUE = 32'h8B5D_0801;
  localparam logic [31:0] CFG_RESET = 32'h0000_0880;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_BIST_CTRL = 12'h010;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h014;
  localparam logic [11:0] ADDR_SWITCH = 12'h020;
  localparam logic [11:0] ADDR_CHANNEL = 12'h100;

  int failures = 0;

  function automatic void check(bit condition, string message);
    if (!condition) begin
      failures++;
      if (failures <= 40)
        $display("FAIL %0t %s", $time, message);
    end
  endfunction

  // clocks, asynchronous to each other
  logic core_clk = 1'b0;
  logic hclk = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // hclk starts at a random phase of core_clk
  initial begin
    repeat (1 + $urandom_range(84)) #0.1;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // units
  logic         core_rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         link_clear_n;
  logic         core_reset_n;
  logic         ahb_reset_n;
  logic         register_clear_n;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  logic         cfg_written;
  logic [7:0]   cfg_enable;
  logic [31:0]  cfg_mu_ff;
  logic [31:0]  cfg_mu_fb;
  logic         cfg_bist_request;
  logic         cfg_pending;
  logic [7:0]   core_enable;
  logic [31:0]  core_mu_ff;
  logic [31:0]  core_mu_fb;
  logic         core_bist_request;

  logic [127:0] segment_count;
  logic [191:0] event_count;
  logic [63:0]  switch_count;
  logic [3:0]   slice_idle;
  logic [3:0]   slice_ready;
  logic [127:0] hclk_segment_count;
  logic [191:0] hclk_event_count;
  logic [63:0]  hclk_switch_count;
  logic         hclk_core_ready;
  logic         hclk_all_idle;
  logic         hclk_bist_busy;
  logic         hclk_bist_done;
  logic         hclk_bist_fail;
  logic [19:0]  hclk_bist_flags;
  logic         hclk_bist_ack;

  logic         bist_en;
  logic [8:0]   bist_addr;
  logic         bist_write;
  logic         bist_read;
  logic         bist_pattern;
  logic         bist_busy;
  logic         bist_done;
  logic         bist_result;
  logic [19:0]  bist_flags;
  logic         bist_ack;

  logic [7:0]   byte_valid = '0;
  logic [63:0]  byte_data = '0;
  logic [7:0]   byte_sop = '0;
  logic [7:0]   byte_drop;
  logic         rs_ready = 1'b1;
  logic         rs_valid;
  logic [7:0]   rs_data;
  logic [2:0]   rs_channel;
  logic         rs_sop;

  logic [7:0]   sts_segment = '0;
  logic [7:0]   sts_overflow = '0;
  logic [7:0]   sts_discard = '0;
  logic [3:0]   sts_switch_done = '0;
  logic [31:0]  sts_switch_cycles = '0;
  logic [3:0]   sts_idle;
  logic [3:0]   sts_ready;
  logic [19:0]  bist_fail;

  logic [7:0]   smp_valid = '0;
  logic [79:0]  smp_data = '0;
  logic [7:0]   smp_seg_sync = '0;
  logic [7:0]   smp_field_sync = '0;
  logic [7:0]   slice_smp_valid;
  logic [79:0]  slice_smp_data;
  logic [7:0]   slice_smp_seg_sync;
  logic [7:0]   slice_smp_field_sync;

  top_reset_ctrl u_reset_ctrl (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .test_mode       (1'b0),
    .link_clear_n    (link_clear_n),
    .core_reset_n    (core_reset_n),
    .ahb_reset_n     (ahb_reset_n),
    .register_clear_n(register_clear_n)
  );

  ahb_regs u_ahb_regs (
    .hclk            (hclk),
    .ahb_rst_n       (ahb_reset_n),
    .register_clear_n(register_clear_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hreadyout),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .cfg_written     (cfg_written),
    .cfg_enable      (cfg_enable),
    .cfg_mu_ff       (cfg_mu_ff),
    .cfg_mu_fb       (cfg_mu_fb),
    .cfg_bist_request(cfg_bist_request),
    .cfg_pending     (cfg_pending),
    .segment_count   (hclk_segment_count),
    .event_count     (hclk_event_count),
    .switch_count    (hclk_switch_count),
    .core_ready      (hclk_core_ready),
    .all_idle        (hclk_all_idle),
    .bist_busy       (hclk_bist_busy),
    .bist_done       (hclk_bist_done),
    .bist_fail       (hclk_bist_fail),
    .bist_flags      (hclk_bist_flags),
    .bist_ack        (hclk_bist_ack)
  );

  cfg_sync u_cfg_sync (
    .hclk              (hclk),
    .hclk_clear_n      (register_clear_n),
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .cfg_written       (cfg_written),
    .cfg_enable        (cfg_enable),
    .cfg_mu_ff         (cfg_mu_ff),
    .cfg_mu_fb         (cfg_mu_fb),
    .cfg_bist_request  (cfg_bist_request),
    .cfg_pending       (cfg_pending),
    .core_enable       (core_enable),
    .core_mu_ff        (core_mu_ff),
    .core_mu_fb        (core_mu_fb),
    .core_bist_request (core_bist_request),
    .segment_count     (segment_count),
    .event_count       (event_count),
    .switch_count      (switch_count),
    .slice_ready       (slice_ready),
    .slice_idle        (slice_idle),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_fail         (bist_result),
    .bist_flags        (bist_flags),
    .bist_ack          (bist_ack),
    .hclk_segment_count(hclk_segment_count),
    .hclk_event_count  (hclk_event_count),
    .hclk_switch_count (hclk_switch_count),
    .hclk_core_ready   (hclk_core_ready),
    .hclk_all_idle     (hclk_all_idle),
    .hclk_bist_busy    (hclk_bist_busy),
    .hclk_bist_done    (hclk_bist_done),
    .hclk_bist_fail    (hclk_bist_fail),
    .hclk_bist_flags   (hclk_bist_flags),
    .hclk_bist_ack     (hclk_bist_ack)
  );

  top_counters u_counters (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .sts_segment      (sts_segment),
    .sts_overflow     (sts_overflow),
    .sts_discard      (sts_discard),
    .fifo_drop        (byte_drop),
    .sts_switch_done  (sts_switch_done),
    .sts_switch_cycles(sts_switch_cycles),
    .sts_idle         (sts_idle),
    .sts_ready        (sts_ready),
    .segment_count    (segment_count),
    .event_count      (event_count),
    .switch_count     (switch_count),
    .slice_idle       (slice_idle),
    .slice_ready      (slice_ready)
  );

  mbist_ctrl u_mbist_ctrl (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .start_request(core_bist_request),
    .slice_idle   (slice_idle),
    .slice_ready  (slice_ready),
    .slice_fail   (bist_fail),
    .bist_en      (bist_en),
    .bist_addr    (bist_addr),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_pattern (bist_pattern),
    .busy         (bist_busy),
    .done         (bist_done),
    .fail         (bist_result),
    .fail_flags   (bist_flags),
    .start_ack    (bist_ack)
  );

  byte_merge u_byte_merge (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (1'b0),
    .link_clear_n(link_clear_n),
    .byte_valid  (byte_valid),
    .byte_data   (byte_data),
    .byte_sop    (byte_sop),
    .byte_drop   (byte_drop),
    .rs_ready    (rs_ready),
    .rs_valid    (rs_valid),
    .rs_data     (rs_data),
    .rs_channel  (rs_channel),
    .rs_sop      (rs_sop)
  );

  input_dist u_input_dist (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .smp_valid       (smp_valid),
    .smp_data        (smp_data),
    .smp_seg_sync    (smp_seg_sync),
    .smp_field_sync  (smp_field_sync),
    .slice_valid     (slice_smp_valid),
    .slice_data      (slice_smp_data),
    .slice_seg_sync  (slice_smp_seg_sync),
    .slice_field_sync(slice_smp_field_sync)
  );

  // stand-in for the slices' status and bist ports
  // every input is registered as in the slice, the ram wrapper's guard is
  // checked, and the rams are solid-background bit models
  logic [3:0] slice_busy = '0;
  bit         fault_on = 1'b0;
  int         fault_slice = 0;
  int         fault_ram = 0;
  int         fault_address = 0;
  int         guard_errors = 0;
  int         sequence_errors = 0;
  int         ops_seen [4];
  bit         restarted [4];

  // checks start once the first reset has reached the core, since the core
  // runs from its power-up state until the delayed reset asserts
  bit         powered_up = 1'b0;

  always @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n)
      powered_up = 1'b1;
  end

  function automatic void march_op(input int index, output bit write, output bit pattern, output int address);
    int rest;

    rest = index;
    if (rest < 512) begin
      write = 1'b1;
      pattern = 1'b0;
      address = rest;
      return;
    end
    rest -= 512;
    for (int element = 1; element <= 4; element++) begin
      if (rest < 1024) begin
        write = rest[0];
        address = (element >= 3) ? 511 - rest / 2 : rest / 2;
        pattern = ((element == 1) || (element == 3)) ? write : !write;
        return;
      end
      rest -= 1024;
    end
    write = 1'b0;
    pattern = 1'b0;
    address = rest;
  endfunction

  for (genvar k = 0; k < 4; k++) begin : g_stand_in
    logic       en_q;
    logic       en_q1;
    logic       en_q2;
    logic [8:0] addr_q;
    logic       write_q;
    logic       read_q;
    logic       pattern_q;
    logic       ready;
    logic       restarting;
    logic [4:0] fail;
    logic [4:0] mismatch_pipe [3];
    int         restart_count;
    int         last_access;
    int         cycle;
    bit         mem [5][512];

    always @(posedge core_clk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        en_q          <= 1'b0;
        en_q1         <= 1'b0;
        en_q2         <= 1'b0;
        addr_q        <= '0;
        write_q       <= 1'b0;
        read_q        <= 1'b0;
        pattern_q     <= 1'b0;
        ready         <= 1'b0;
        restarting    <= 1'b1;
        restart_count <= 515 + 10 * k;
        fail          <= '0;
        for (int s = 0; s < 3; s++)
          mismatch_pipe[s] <= '0;
        sts_ready[k]  <= 1'b0;
        sts_idle[k]   <= 1'b0;
        bist_fail[5*k +: 5] <= '0;
        ops_seen[k]   = 0;
        last_access   = -10;
        cycle         = 0;
      end else begin
        logic [4:0] mismatch;

        cycle++;
        en_q      <= bist_en;
        en_q1     <= en_q;
        en_q2     <= en_q1;
        addr_q    <= bist_addr;
        write_q   <= bist_write;
        read_q    <= bist_read;
        pattern_q <= bist_pattern;

        // accesses against the wrapper's guard and the march
        mismatch = '0;
        if ((write_q || read_q) && powered_up) begin
          bit expected_write;
          bit expected_pattern;
          int expected_address;

          last_access = cycle;
          if (!(en_q && en_q1 && en_q2))
            guard_errors++;
          march_op(ops_seen[k], expected_write, expected_pattern, expected_address);
          if (ops_seen[k] >= MARCH_OPS || write_q !== expected_write || read_q === write_q
              || pattern_q !== expected_pattern || addr_q != 9'(expected_address))
            sequence_errors++;
          ops_seen[k]++;
          for (int r = 0; r < 5; r++) begin
            bit stuck;

            stuck = fault_on && fault_slice == k && fault_ram == r && fault_address == int'(addr_q);
            if (write_q)
              mem[r][addr_q] = stuck ? 1'b1 : pattern_q;
            else
              mismatch[r] = mem[r][addr_q] != pattern_q;
          end
        end
        if (!en_q && en_q1 && last_access == cycle - 1 && powered_up)
          guard_errors++;

        // fail flags, cleared when the enable rises
        mismatch_pipe[0] <= mismatch;
        mismatch_pipe[1] <= mismatch_pipe[0];
        mismatch_pipe[2] <= mismatch_pipe[1];
        if (en_q && !en_q1)
          fail <= '0;
        else
          fail <= fail | mismatch_pipe[2];
        bist_fail[5*k +: 5] <= fail;

        // restart after reset and after a run
        if (en_q) begin
          ready         <= 1'b0;
          restarting    <= 1'b1;
          restart_count <= 515 + 10 * k;
          restarted[k]  = 1'b0;
        end else if (restarting) begin
          if (restart_count == 0) begin
            restarting   <= 1'b0;
            ready        <= 1'b1;
            restarted[k] = 1'b1;
          end else begin
            restart_count <= restart_count - 1;
          end
        end
        sts_ready[k] <= ready;
        sts_idle[k]  <= !slice_busy[k] && !restarting;
      end
    end
  end

  // the run ends only after every slice has restarted
  logic bist_done_last = 1'b0;

  always @(negedge core_clk) begin
    if (bist_done && !bist_done_last && core_reset_n && powered_up)
      check(restarted[0] && restarted[1] && restarted[2] && restarted[3] && (&sts_ready),
            "bist done before every slice restarted");
    bist_done_last <= bist_done;
  end

  // byte sources and the link
  bit  source_on [8];
  int  source_gap_min [8];
  int  source_gap_max [8];
  int  source_seq [8];
  int  source_wait [8];
  bit  ready_random = 1'b0;
  bit  ready_hold_low = 1'b0;
  int  ready_run = 0;
  bit  ready_phase = 1'b1;
  int  longest_stall = 0;
  int  stall_now = 0;

  logic [8:0] offered [8][$];
  logic [11:0] push_log [$];
  int  delivered [8];
  int  skipped [8];
  int  dropped [8];
  int  last_grant = 7;
  realtime last_core_edge = 0;

  always @(posedge core_clk) begin
    #1;
    for (int c = 0; c < 8; c++) begin
      byte_valid[c] = 1'b0;
      if (source_wait[c] > 0) begin
        source_wait[c]--;
      end else if (source_on[c]) begin
        logic [8:0] entry;

        entry = {source_seq[c] % 7 == 0, 8'(source_seq[c])};
        byte_valid[c] = 1'b1;
        byte_data[8*c +: 8] = entry[7:0];
        byte_sop[c] = entry[8];
        offered[c].push_back(entry);
        source_seq[c]++;
        source_wait[c] = source_gap_min[c] - 1 + $urandom_range(source_gap_max[c] - source_gap_min[c]);
      end
    end

    // rs_ready: stalls of up to 120 cycles, each followed by a longer ready run
    if (ready_hold_low) begin
      rs_ready = 1'b0;
    end else if (ready_random) begin
      if (ready_run == 0) begin
        ready_phase = !ready_phase;
        if (ready_phase)
          ready_run = 120 + $urandom_range(40);
        else
          ready_run = ($urandom_range(3) == 0) ? 120 : 1 + $urandom_range(60);
      end
      ready_run--;
      rs_ready = ready_phase;
    end else begin
      rs_ready = 1'b1;
    end
    stall_now = rs_ready ? 0 : stall_now + 1;
    if (stall_now > longest_stall)
      longest_stall = stall_now;
  end

  // the link changes only at clock edges
  always @(posedge core_clk)
    last_core_edge = $realtime;

  realtime last_hclk_edge = 0;

  always @(posedge hclk)
    last_hclk_edge = $realtime;

  always @(rs_valid or rs_data or rs_channel or rs_sop) begin
    if ($realtime > 0)
      check($realtime == last_core_edge, "link output changed between clock edges");
  end

  // arbitration order and link order against the pushes, sampled before each edge
  always @(negedge core_clk) begin
    if (core_reset_n && powered_up) begin
      if (u_byte_merge.push) begin
        int expected;

        expected = -1;
        for (int step = 1; step <= 8; step++) begin
          if (expected < 0 && u_byte_merge.request[(last_grant + step) % 8])
            expected = (last_grant + step) % 8;
        end
        check(u_byte_merge.selected_channel == 3'(expected),
              $sformatf("round robin gave channel %0d, expected %0d", u_byte_merge.selected_channel, expected));
        last_grant = int'(u_byte_merge.selected_channel);
        push_log.push_back({u_byte_merge.selected_channel, u_byte_merge.selected});
      end

      if (rs_valid && rs_ready) begin
        logic [11:0] pushed;
        int          c;
        bit          found;

        if (push_log.size() == 0) begin
          check(1'b0, "link transfer without a byte pushed");
        end else begin
          pushed = push_log.pop_front();
          check(pushed == {rs_channel, rs_sop, rs_data}, "link byte differs from the pushed byte");
        end

        c = int'(rs_channel);
        found = 1'b0;
        while (!found && offered[c].size() > 0) begin
          if (offered[c].pop_front() == {rs_sop, rs_data})
            found = 1'b1;
          else
            skipped[c]++;
        end
        check(found, $sformatf("channel %0d byte %02x was never offered in that order", c, rs_data));
        delivered[c]++;
      end

      for (int c = 0; c < 8; c++) begin
        if (byte_drop[c])
          dropped[c]++;
      end
    end
  end

  task automatic clear_link_books();
    push_log.delete();
    for (int c = 0; c < 8; c++) begin
      offered[c].delete();
      delivered[c] = 0;
      skipped[c] = 0;
      dropped[c] = 0;
    end
  endtask

  task automatic sources(input bit on, input int gap_min, input int gap_max, input logic [7:0] mask = 8'hff);
    for (int c = 0; c < 8; c++) begin
      source_on[c] = on && mask[c];
      source_gap_min[c] = gap_min;
      source_gap_max[c] = gap_max;
    end
  endtask

  // wait until every offered byte has left or been dropped
  task automatic drain_link();
    bit busy;

    sources(1'b0, 8, 8);
    ready_random = 1'b0;
    ready_hold_low = 1'b0;
    busy = 1'b1;
    while (busy) begin
      repeat (40) @(posedge core_clk);
      busy = rs_valid || u_byte_merge.skid_valid || (|u_byte_merge.request) || (|byte_valid);
      for (int c = 0; c < 8; c++)
        busy = busy || (source_wait[c] > 0 && source_on[c]);
    end
    repeat (10) @(posedge core_clk);
  endtask

  // bytes still offered after the drain were dropped at the tail
  function automatic void check_link_books(input string name, input bit expect_no_drop);
    for (int c = 0; c < 8; c++) begin
      skipped[c] += offered[c].size();
      offered[c].delete();
      check(skipped[c] == dropped[c], $sformatf("%s: channel %0d missed %0d bytes but counted %0d drops", name, c, skipped[c], dropped[c]));
      if (expect_no_drop)
        check(dropped[c] == 0, $sformatf("%s: channel %0d dropped %0d bytes", name, c, dropped[c]));
    end
    check(push_log.size() == 0, $sformatf("%s: %0d pushed bytes never left", name, push_log.size()));
  endfunction

  // AHB-Lite master
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0]  size;
  } transfer_t;

  transfer_t   ahb_queue [$];
  logic [31:0] result_data [$];
  int          result_resp [$];
  int          result_waits [$];
  int          result_wait_resp [$];
  realtime     result_time [$];

  // transfers go back to back; result_resp is 0 OKAY, 1 ERROR, 2 cut by hresetn
  task automatic ahb_run(input bit now = 1'b0);
    int count;
    int issued;
    int completed;
    bit address_valid;
    int address_index;
    bit data_valid;
    int data_index;
    int waits;
    int wait_resp;

    count = ahb_queue.size();
    result_data.delete();
    result_resp.delete();
    result_waits.delete();
    result_wait_resp.delete();
    result_time.delete();
    for (int i = 0; i < count; i++) begin
      result_data.push_back('0);
      result_resp.push_back(2);
      result_waits.push_back(0);
      result_wait_resp.push_back(0);
      result_time.push_back(0);
    end
    if (!now) begin
      @(posedge hclk);
      #1;
    end

    issued = 0;
    completed = 0;
    data_valid = 1'b0;
    address_valid = 1'b0;
    waits = 0;
    wait_resp = 0;
    if (count > 0) begin
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = ahb_queue[0].address;
      ahb_hwrite = ahb_queue[0].write;
      ahb_hsize = ahb_queue[0].size;
      address_valid = 1'b1;
      address_index = 0;
      issued = 1;
    end

    while (completed < count) begin
      bit          ready;
      bit          resp;
      logic [31:0] data;

      @(negedge hclk);
      if (!hresetn) begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        break;
      end
      ready = ahb_hreadyout;
      resp = ahb_hresp;
      data = ahb_hrdata;
      @(posedge hclk);
      #1;
      if (ready) begin
        if (data_valid) begin
          result_data[data_index] = data;
          result_resp[data_index] = int'(resp);
          result_waits[data_index] = waits;
          result_wait_resp[data_index] = wait_resp;
          result_time[data_index] = $realtime - 1;
          completed++;
        end
        data_valid = address_valid;
        data_index = address_index;
        waits = 0;
        wait_resp = 0;
        if (data_valid)
          ahb_hwdata = ahb_queue[data_index].data;
        if (issued < count) begin
          ahb_hsel = 1'b1;
          ahb_htrans = 2'b10;
          ahb_haddr = ahb_queue[issued].address;
          ahb_hwrite = ahb_queue[issued].write;
          ahb_hsize = ahb_queue[issued].size;
          address_valid = 1'b1;
          address_index = issued;
          issued++;
        end else begin
          ahb_hsel = 1'b0;
          ahb_htrans = 2'b00;
          address_valid = 1'b0;
          if (!data_valid)
            completed = count;
        end
      end else if (data_valid) begin
        wait_resp = wait_resp | (int'(resp) << waits);
        waits++;
      end
    end
    ahb_queue.delete();
  endtask

  task automatic queue_write(input logic [11:0] address, input logic [31:0] data, input logic [2:0] size = 3'b010);
    ahb_queue.push_back('{1'b1, address, data, size});
  endtask

  task automatic queue_read(input logic [11:0] address, input logic [2:0] size = 3'b010);
    ahb_queue.push_back('{1'b0, address, 32'h0, size});
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, input logic [2:0] size = 3'b010);
    queue_write(address, data, size);
    ahb_run();
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, input logic [2:0] size = 3'b010);
    queue_read(address, size);
    ahb_run();
    data = result_data[0];
  endtask

  function automatic void expect_okay(input int index, input string name);
    check(result_resp[index] == 0 && result_waits[index] == 0,
          $sformatf("%s: resp %0d after %0d waits, expected OKAY at once", name, result_resp[index], result_waits[index]));
  endfunction

  // an error is one cycle of HREADYOUT low with HRESP high, after any wait states
  function automatic void expect_error(input int index, input int wait_states, input string name);
    check(result_resp[index] == 1 && result_waits[index] == wait_states + 1
          && result_wait_resp[index] == (1 << wait_states),
          $sformatf("%s: resp %0d after %0d waits (pattern %0b), expected ERROR after %0d", name,
                    result_resp[index], result_waits[index], result_wait_resp[index], wait_states));
  endfunction

  function automatic void expect_okay_after_wait(input int index, input string name);
    check(result_resp[index] == 0 && result_waits[index] == 1 && result_wait_resp[index] == 0,
          $sformatf("%s: resp %0d after %0d waits, expected OKAY after one wait", name, result_resp[index], result_waits[index]));
  endfunction

  function automatic logic [11:0] channel_address(input int channel, input int offset);
    return ADDR_CHANNEL + 12'(16 * channel + offset);
  endfunction

  function automatic logic [31:0] core_cfg_word(input int channel);
    return {20'd0, core_mu_fb[4*channel +: 4], core_mu_ff[4*channel +: 4], 3'd0, core_enable[channel]};
  endfunction

  task automatic wait_core_ready();
    logic [31:0] value;
    int          tries;

    value = '0;
    tries = 0;
    while (!value[0] && tries < 400) begin
      ahb_read(ADDR_STATUS, value);
      tries++;
    end
    check(value[0], "CORE_READY never rose");
  endtask

  task automatic wait_cfg_idle();
    logic [31:0] value;
    int          tries;

    value = 32'h4;
    tries = 0;
    while (value[2] && tries < 100) begin
      ahb_read(ADDR_STATUS, value);
      tries++;
    end
    check(!value[2], "CFG_PENDING never fell");
  endtask

  task automatic wait_status_lag();
    #(STATUS_BOUND + 20);
  endtask

  task automatic release_core_reset();
    @(posedge core_clk);
    #0.5;
    core_rst_n = 1'b1;
  endtask

  // tests

  // write one channel, then time the transfer into the core
  task automatic test_cfg_transfer();
    realtime written;
    realtime arrived;
    realtime settled;
    logic [31:0] value;

    $display("test: configuration transfer");
    ahb_write(channel_address(2, 0), 32'h0000_0350);
    expect_okay(0, "CFG_2 write");
    written = result_time[0];
    arrived = 0;
    settled = 0;
    while (settled == 0 && $realtime - written < 400) begin
      @(negedge core_clk or negedge hclk);
      if (arrived == 0 && core_cfg_word(2) == 32'h0000_0350)
        arrived = $realtime;
      if (arrived != 0 && !cfg_pending)
        settled = $realtime;
    end
    check(arrived != 0 && arrived - written <= CFG_BOUND,
          $sformatf("configuration reached the core after %0.1f ns", arrived - written));
    check(settled != 0 && settled - written <= CFG_BOUND,
          $sformatf("CFG_PENDING fell after %0.1f ns", settled - written));
    $display("  transfer %0.1f ns, CFG_PENDING low after %0.1f ns (bound %0.1f)", arrived - written, settled - written, CFG_BOUND);

    // status right behind a write shows the transfer pending
    queue_write(channel_address(2, 0), 32'h0000_0460);
    queue_read(ADDR_STATUS);
    queue_read(channel_address(2, 0));
    ahb_run();
    expect_okay(0, "CFG_2 write");
    check(result_data[1][2] == 1'b1, "CFG_PENDING low right after a write");
    check(result_data[2] == 32'h0000_0460, "CFG_2 read right after its write");
    wait_cfg_idle();
    check(core_cfg_word(2) == 32'h0000_0460, "core configuration after the second write");

    // writes that land during a transfer: the last value wins
    for (int i = 0; i < 6; i++)
      queue_write(channel_address(3, 0), 32'h0000_0000 | (32'(i) << 4) | (32'(15 - i) << 8));
    ahb_run();
    written = result_time[5];
    for (int i = 0; i < 6; i++)
      expect_okay(i, "CFG_3 burst");
    arrived = 0;
    settled = 0;
    while (settled == 0 && $realtime - written < 400) begin
      @(negedge core_clk or negedge hclk);
      if (arrived == 0 && core_cfg_word(3) == 32'h0000_0A50)
        arrived = $realtime;
      if (arrived != 0 && !cfg_pending)
        settled = $realtime;
    end
    check(arrived != 0 && settled - written <= CFG_BOUND,
          $sformatf("last of a burst settled after %0.1f ns", settled - written));
    $display("  burst: last value in the core after %0.1f ns, CFG_PENDING low after %0.1f ns", arrived - written, settled - written);
    ahb_read(channel_address(3, 0), value);
    check(value == 32'h0000_0A50, "CFG_3 after the burst");
  endtask

  task automatic test_register_map();
    logic [31:0] value;

    $display("test: register map and errors");
    queue_read(ADDR_ID);
    queue_read(ADDR_STATUS);
    queue_read(ADDR_BIST_CTRL);
    queue_read(ADDR_BIST_STATUS);
    for (int k = 0; k < 4; k++)
      queue_read(ADDR_SWITCH + 12'(4 * k));
    for (int c = 0; c < 8; c++) begin
      queue_read(channel_address(c, 0));
      queue_read(channel_address(c, 4));
      queue_read(channel_address(c, 8));
    end
    ahb_run();
    check(result_data[0] == ID_VALUE, $sformatf("ID reads %08x", result_data[0]));
    check(result_data[1] == 32'h3, $sformatf("STATUS reads %08x after reset", result_data[1]));
    check(result_data[2] == 32'h0, "BIST_CTRL reads back");
    check(result_data[3] == 32'h0, "BIST_STATUS not 0 after reset");
    for (int i = 0; i < 32; i++)
      expect_okay(i, "reset value read");
    for (int k = 0; k < 4; k++)
      check(result_data[4 + k] == 0, "SWITCH not 0 after reset");
    for (int c = 0; c < 8; c++) begin
      check(result_data[8 + 3*c] == CFG_RESET, $sformatf("CFG_%0d reads %08x after reset", c, result_data[8 + 3*c]));
      check(result_data[9 + 3*c] == 0 && result_data[10 + 3*c] == 0, "counter not 0 after reset");
    end

    // unused addresses read 0 and ignore writes; read-only registers ignore writes
    queue_write(12'h008, 32'hffff_ffff);
    queue_write(ADDR_ID, 32'h1234_5678);
    queue_write(channel_address(1, 4), 32'hffff);
    queue_write(channel_address(4, 12), 32'hffff);
    queue_read(12'h008);
    queue_read(12'h01c);
    queue_read(12'h030);
    queue_read(channel_address(4, 12));
    queue_read(12'h180);
    queue_read(12'hffc);
    queue_read(ADDR_ID);
    queue_read(channel_address(1, 4));
    ahb_run();
    for (int i = 0; i < 12; i++)
      expect_okay(i, "unused or read-only access");
    for (int i = 4; i < 10; i++)
      check(result_data[i] == 0, $sformatf("unused address reads %08x", result_data[i]));
    check(result_data[10] == ID_VALUE, "ID changed by a write");
    check(result_data[11] == 0, "SEGMENTS changed by a write");

    // sizes other than a word are errors and change nothing
    queue_write(channel_address(1, 0), 32'h0000_0001, 3'b001);
    queue_read(ADDR_ID, 3'b000);
    queue_write(channel_address(1, 0), 32'h0000_0001, 3'b011);
    queue_read(channel_address(1, 0));
    ahb_run();
    expect_error(0, 0, "halfword CFG write");
    expect_error(1, 0, "byte ID read");
    expect_error(2, 0, "doubleword CFG write");
    expect_okay(3, "read after errors");
    check(result_data[3] == CFG_RESET, "CFG_1 changed by a refused write");
    #50;
    check(core_enable == 8'h00, "refused write reached the core");
  endtask

  // a counter that moves every cycle, read over and over
  task automatic test_status_reads();
    logic [31:0] value;
    logic [15:0] previous;
    int          worst_lag;
    int          lag;

    $display("test: status reads while the counters move");
    @(posedge core_clk);
    #1;
    sts_segment = 8'hff;
    previous = 0;
    worst_lag = 0;
    for (int i = 0; i < 300; i++) begin
      int          c;
      logic [15:0] core_value;
      logic [15:0] difference;

      c = i % 8;
      if (i % 2 == 0) begin
        queue_read(channel_address(c, 4));
        ahb_run();
        core_value = u_counters.segment_count[16*c +: 16];
        value = result_data[0];
        difference = core_value - value[15:0];
        lag = int'(difference);
        check(result_resp[0] == 0 && value[31:16] == 0, "SEGMENTS read");
        check(lag >= 0 && lag <= $ceil(STATUS_BOUND / CORE_PERIOD) + 1,
              $sformatf("SEGMENTS_%0d read %0d while the core holds %0d", c, value[15:0], core_value));
        if (lag > worst_lag)
          worst_lag = lag;
      end else begin
        queue_read(channel_address(c, 8));
        ahb_run();
        value = result_data[0];
        check(value[7:0] == value[15:8], $sformatf("EVENTS_%0d mixes two vectors: %06x", c, value[23:0]));
      end
    end
    $display("  worst lag %0d core cycles (bound %0.0f)", worst_lag, $ceil(STATUS_BOUND / CORE_PERIOD) + 1);
    @(posedge core_clk);
    #1;
    sts_segment = 8'h00;
  endtask

  // overflow and discard pulse together, so their counters stay equal
  always @(posedge core_clk) begin
    #1;
    if (sts_segment == 8'hff && $urandom_range(2) == 0) begin
      sts_overflow = 8'hff;
      sts_discard = 8'hff;
    end else begin
      sts_overflow = 8'h00;
      sts_discard = 8'h00;
    end
  end

  task automatic test_switch_counters();
    logic [31:0] value;
    int          lengths [3] = '{40, 90, 61};

    $display("test: switch counters");
    for (int i = 0; i < 3; i++) begin
      @(posedge core_clk);
      #1;
      sts_switch_done = 4'hf;
      for (int k = 0; k < 4; k++)
        sts_switch_cycles[8*k +: 8] = 8'(lengths[i] + k);
      @(posedge core_clk);
      #1;
      sts_switch_done = 4'h0;
      repeat (20) @(posedge core_clk);
    end
    wait_status_lag();
    for (int k = 0; k < 4; k++) begin
      ahb_read(ADDR_SWITCH + 12'(4 * k), value);
      check(value == {16'd0, 8'(90 + k), 8'(61 + k)}, $sformatf("SWITCH_%0d reads %08x", k, value));
    end
  endtask

  // round-robin, stalls of up to 120 cycles, no drops at the specified load
  task automatic test_merge_stalls();
    $display("test: merge under rs_ready stalls");
    clear_link_books();

    // worst single stall: every channel at its top rate running into 120
    // cycles of stall, at a random phase each time
    for (int round = 0; round < 8; round++) begin
      @(posedge core_clk);
      for (int c = 0; c < 8; c++)
        source_wait[c] = $urandom_range(7);
      sources(1'b1, 8, 8);
      repeat (64 + $urandom_range(31)) @(posedge core_clk);
      ready_hold_low = 1'b1;
      repeat (120) @(posedge core_clk);
      sources(1'b0, 8, 8);
      ready_hold_low = 1'b0;
      repeat (250) @(posedge core_clk);
    end
    drain_link();
    check_link_books("single 120-cycle stalls", 1'b1);
    check(longest_stall == 120, $sformatf("single stall of %0d cycles", longest_stall));

    // the specified load: four channels at a time, at most one byte in 8 cycles
    clear_link_books();
    longest_stall = 0;
    ready_random = 1'b1;
    for (int phase = 0; phase < 8; phase++) begin
      sources(1'b1, 8, 24, (phase % 2 == 0) ? 8'h55 : 8'haa);
      repeat (2500) @(posedge core_clk);
    end
    drain_link();
    check_link_books("random stalls", 1'b1);
    check(longest_stall == 120, $sformatf("longest stall %0d cycles, expected 120", longest_stall));
    for (int c = 0; c < 8; c++)
      check(delivered[c] > 500, $sformatf("channel %0d delivered only %0d bytes", c, delivered[c]));
    $display("  %0d bytes delivered, longest stall %0d", delivered[0] + delivered[1] + delivered[2] + delivered[3]
             + delivered[4] + delivered[5] + delivered[6] + delivered[7], longest_stall);
  endtask

  task automatic test_merge_overflow();
    logic [31:0] value;
    int          total;

    $display("test: merge overflow");
    clear_link_books();
    ready_hold_low = 1'b1;
    sources(1'b1, 8, 8);
    repeat (8 * MERGE_DEPTH + 320) @(posedge core_clk);
    sources(1'b0, 8, 8);
    repeat (4) @(posedge core_clk);
    ready_hold_low = 1'b0;
    drain_link();
    check_link_books("overflow", 1'b0);
    total = 0;
    for (int c = 0; c < 8; c++) begin
      check(dropped[c] >= 30, $sformatf("channel %0d dropped only %0d bytes", c, dropped[c]));
      total += dropped[c];
    end

    // full fifos, the skid register and the output stage
    check(delivered.sum() == 8 * MERGE_DEPTH + 2,
          $sformatf("%0d bytes held through the stall, expected %0d", delivered.sum(), 8 * MERGE_DEPTH + 2));

    wait_status_lag();
    for (int c = 0; c < 8; c++) begin
      ahb_read(channel_address(c, 8), value);
      check(value[23:16] == 8'(dropped[c]) && value[7:0] == value[15:8],
            $sformatf("EVENTS_%0d reads %06x after %0d drops", c, value[23:0], dropped[c]));
    end
    $display("  %0d bytes dropped and counted", total);
  endtask

  // core reset in mid-traffic, with register writes during it
  task automatic test_core_reset();
    logic [31:0] value;
    int          offset_steps;
    realtime     asserted;

    $display("test: core reset alone in mid-traffic");
    ahb_write(channel_address(6, 0), 32'h0000_0231);
    wait_cfg_idle();
    clear_link_books();
    ready_random = 1'b1;
    sources(1'b1, 8, 12);
    repeat (700) @(posedge core_clk);

    // assertion at a random point of the cycle, with reads in flight
    fork
      begin
        for (int i = 0; i < 16; i++)
          queue_read(channel_address(6, 0));
        ahb_run();
        for (int i = 0; i < 16; i++)
          check(result_resp[i] == 0 && (result_data[i] == 32'h0000_0231 || result_data[i] == CFG_RESET),
                $sformatf("CFG_6 read %08x across the core reset", result_data[i]));
      end
      begin
        offset_steps = 3 + $urandom_range(78);
        repeat (5) @(posedge core_clk);
        repeat (offset_steps) #0.1;
        core_rst_n = 1'b0;
        asserted = $realtime;
        fork
          begin
            @(negedge register_clear_n);
            check($realtime == last_hclk_edge && $realtime - asserted >= HCLK_PERIOD
                  && $realtime - asserted <= 2 * HCLK_PERIOD,
                  $sformatf("register file clear requested %0.1f ns after the assertion, not at the second hclk edge",
                            $realtime - asserted));
          end
        join_none
        #0.1;
        @(posedge core_clk);
        #0.1;
        check(core_reset_n, "core reset asserted at the first edge");
        @(posedge core_clk);
        #0.1;
        check(core_reset_n, "core reset asserted at the second edge");
        @(posedge core_clk);
        #0.1;
        check(!rs_valid, "link not cleared at the third edge");
        check(!core_reset_n, "core reset not asserted at the third edge");
        sources(1'b0, 8, 8);
      end
    join
    @(negedge core_clk);
    clear_link_books();
    last_grant = 7;

    // the register file is at its reset values and refuses configuration
    queue_write(channel_address(6, 0), 32'h0000_0001);
    queue_read(channel_address(6, 0));
    queue_read(ADDR_STATUS);
    queue_read(channel_address(0, 4));
    ahb_run();
    expect_error(0, 0, "CFG write during core reset");
    check(result_data[1] == CFG_RESET, "CFG_6 during core reset");
    check(result_data[2] == 0, "STATUS during core reset");
    check(result_data[3] == 0, "SEGMENTS during core reset");
    repeat (20) @(posedge core_clk);
    check(!rs_valid, "rs_valid during core reset");

    // first cycle after release
    release_core_reset();
    check(!rs_valid, "rs_valid in the first cycle after release");
    @(posedge hclk);
    while (!register_clear_n)
      @(posedge hclk);
    #1;
    queue_write(channel_address(6, 0), 32'h0000_0001);
    queue_read(channel_address(6, 0));
    ahb_run(1'b1);
    expect_error(0, 0, "CFG write in the first cycle after core reset");
    check(result_data[1] == CFG_RESET, "CFG_6 after core reset");
    check(core_cfg_word(6) == CFG_RESET, "core configuration after core reset");
    repeat (5) @(posedge core_clk);
    check(!rs_valid, "rs_valid after core reset");
    wait_core_ready();
    ahb_write(channel_address(6, 0), 32'h0000_0341);
    expect_okay(0, "CFG write once ready");
    wait_cfg_idle();
    check(core_cfg_word(6) == 32'h0000_0341, "core configuration after the first write");
    ahb_write(channel_address(6, 0), CFG_RESET);
    wait_cfg_idle();

    // traffic resumes
    sources(1'b1, 8, 12);
    repeat (1500) @(posedge core_clk);
    drain_link();
    check_link_books("after core reset", 1'b0);
  endtask

  // fabric reset in mid-traffic: configuration, counters and bytes go on
  task automatic test_fabric_reset();
    logic [31:0] previous_cfg [8];
    logic [31:0] value;
    logic [15:0] segments_before;

    $display("test: fabric reset alone in mid-traffic");
    clear_link_books();
    ready_random = 1'b1;
    sources(1'b1, 8, 12);
    for (int c = 0; c < 8; c++) begin
      previous_cfg[c] = 32'h0000_0880 ^ (32'(c) << 4);
      queue_write(channel_address(c, 0), previous_cfg[c]);
    end
    ahb_run();
    wait_cfg_idle();
    ahb_read(channel_address(0, 4), value);
    segments_before = value[15:0];

    // writes still running when the reset comes
    fork
      begin
        for (int i = 0; i < 12; i++)
          queue_write(channel_address(i % 8, 0), 32'h0000_0550 + 32'(i));
        ahb_run();
      end
      begin
        repeat (4) @(posedge hclk);
        #3;
        hresetn = 1'b0;
      end
    join
    repeat (6) @(posedge hclk);
    check(ahb_hreadyout && !ahb_hresp, "AHB interface not idle in reset");

    // first cycle after release
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    queue_write(channel_address(5, 0), 32'h0000_0771);
    queue_read(channel_address(5, 0));
    queue_read(ADDR_ID);
    ahb_run(1'b1);
    expect_okay(0, "CFG write in the first cycle after hresetn");
    expect_okay(1, "CFG read after hresetn");
    check(result_data[1] == 32'h0000_0771, "CFG_5 write after hresetn lost");
    check(result_data[2] == ID_VALUE, "ID after hresetn");
    wait_cfg_idle();

    // every register matches the core, and nothing was reset there
    for (int c = 0; c < 8; c++) begin
      ahb_read(channel_address(c, 0), value);
      check(value == core_cfg_word(c), $sformatf("CFG_%0d reads %08x, core holds %08x", c, value, core_cfg_word(c)));
      check(value == previous_cfg[c] || value[31:12] == 0 && value[11:4] == 8'h55 || c == 5 && value == 32'h0000_0771,
            $sformatf("CFG_%0d holds %08x, neither old nor written", c, value));
    end
    ahb_read(channel_address(0, 4), value);
    check(value[15:0] == segments_before, "SEGMENTS changed across a fabric reset");
    repeat (800) @(posedge core_clk);
    drain_link();
    check_link_books("fabric reset", 1'b0);
    for (int c = 0; c < 8; c++)
      check(delivered[c] > 50, "bytes stopped during a fabric reset");
  endtask

  // one bist run from the register file, with its refusals
  task automatic run_bist(input bit with_fault, input bit hold_busy);
    logic [31:0] value;
    realtime     started;
    int          tries;

    for (int k = 0; k < 4; k++)
      ops_seen[k] = 0;
    fault_on = with_fault;
    fault_slice = 2;
    fault_ram = 3;
    fault_address = 100;

    // start, with status read right behind it
    queue_write(ADDR_BIST_CTRL, 32'h1);
    queue_read(ADDR_BIST_STATUS);
    ahb_run();
    expect_okay(0, "BIST start");
    check(result_data[1] == 32'h1, $sformatf("BIST_STATUS reads %08x right after start", result_data[1]));
    started = $realtime;

    // a slice still busy holds the enable low
    if (hold_busy) begin
      slice_busy[1] = 1'b1;
      repeat (200) begin
        @(posedge core_clk);
        check(!bist_en, "bist enable raised while a slice was busy");
      end
      slice_busy[1] = 1'b0;
    end
    tries = 0;
    while (!bist_en && tries < 50) begin
      @(posedge core_clk);
      tries++;
    end
    check(bist_en, "bist enable never rose");

    // refused and accepted accesses during the run
    queue_write(channel_address(0, 0), 32'h0000_0881);
    queue_write(channel_address(7, 0), 32'h0000_0990);
    queue_write(ADDR_BIST_CTRL, 32'h1);
    queue_write(ADDR_BIST_CTRL, 32'h0);
    queue_read(ADDR_BIST_STATUS);
    queue_read(channel_address(0, 0));
    queue_read(channel_address(7, 0));
    ahb_run();
    expect_error(0, 1, "ENABLE during a run");
    expect_okay_after_wait(1, "CFG write without ENABLE during a run");
    expect_error(2, 1, "BIST start during a run");
    expect_okay_after_wait(3, "BIST_CTRL write of 0 during a run");
    check(result_data[4] == 32'h1, $sformatf("BIST_STATUS reads %08x during a run", result_data[4]));
    check(result_data[5] == CFG_RESET, "CFG_0 changed by a refused write");
    check(result_data[6] == 32'h0000_0990, "CFG_7 write during a run lost");

    // wait for the end
    value = 32'h1;
    tries = 0;
    while (value[0] && tries < 2000) begin
      ahb_read(ADDR_BIST_STATUS, value);
      tries++;
    end
    check(value[1:0] == 2'b10, $sformatf("BIST_STATUS reads %08x at the end", value));
    if (with_fault)
      check(value[2] == 1'b1 && value[23:4] == 20'(1 << (5 * 2 + 3)), $sformatf("BIST_STATUS reads %08x with a fault in slice 2 ram 3", value));
    else
      check(value[23:2] == 0, $sformatf("BIST_STATUS reads %08x without a fault", value));
    for (int k = 0; k < 4; k++)
      check(ops_seen[k] == MARCH_OPS, $sformatf("slice %0d saw %0d accesses", k, ops_seen[k]));
    $display("  run with%s fault: %0.1f us, BIST_STATUS %08x", with_fault ? "" : "out", ($realtime - started) / 1000, value);
    ahb_write(channel_address(7, 0), CFG_RESET);
    fault_on = 1'b0;
  endtask

  task automatic test_bist();
    logic [31:0] value;

    $display("test: memory bist");

    // refused starts change nothing
    ahb_write(channel_address(4, 0), 32'h0000_0881);
    wait_cfg_idle();
    ahb_write(ADDR_BIST_CTRL, 32'h1);
    expect_error(0, 1, "BIST start with a channel enabled");
    queue_write(channel_address(4, 0), CFG_RESET);
    queue_write(ADDR_BIST_CTRL, 32'h1);
    ahb_run();
    expect_error(1, 1, "BIST start while CFG_PENDING");
    wait_cfg_idle();
    slice_busy[3] = 1'b1;
    wait_status_lag();
    ahb_write(ADDR_BIST_CTRL, 32'h1);
    expect_error(0, 1, "BIST start while a slice is busy");
    ahb_write(ADDR_BIST_CTRL, 32'h0);
    expect_okay_after_wait(0, "BIST_CTRL write of 0 when a start is refused");
    slice_busy[3] = 1'b0;
    wait_status_lag();
    ahb_read(ADDR_BIST_STATUS, value);
    check(value == 0, "BIST_STATUS changed by refused starts");
    repeat (20) @(posedge core_clk);
    check(!bist_en && !bist_busy, "refused start reached the controller");

    run_bist(1'b1, 1'b1);
    wait_cfg_idle();
    run_bist(1'b0, 1'b0);
    check(guard_errors == 0, $sformatf("%0d accesses outside the wrapper's guard", guard_errors));
    check(sequence_errors == 0, $sformatf("%0d accesses out of the march sequence", sequence_errors));

    // channels can be enabled again once the slices have restarted
    wait_core_ready();
    ahb_write(channel_address(1, 0), 32'h0000_0881);
    expect_okay(0, "ENABLE after a run");
    wait_cfg_idle();
    check(core_enable[1], "ENABLE after a run did not reach the core");
    ahb_write(channel_address(1, 0), CFG_RESET);
    wait_cfg_idle();
  endtask

  // samples reach slice k after k + 1 cycles
  task automatic test_input_dist();
    $display("test: input distribution");
    for (int i = 0; i < 6; i++) begin
      logic [103:0] sent;
      logic [103:0] seen;

      @(posedge core_clk);
      #1;
      sent = {8'($urandom_range(255)), $urandom, $urandom, $urandom};
      {smp_field_sync, smp_seg_sync, smp_valid, smp_data} = sent;
      @(posedge core_clk);
      #1;
      {smp_field_sync, smp_seg_sync, smp_valid, smp_data} = '0;
      for (int k = 0; k < 4; k++) begin
        if (k > 0)
          @(posedge core_clk);
        #1;
        seen = {slice_smp_field_sync, slice_smp_seg_sync, slice_smp_valid, slice_smp_data};
        check(seen[80 + 2*k +: 2] == sent[80 + 2*k +: 2] && seen[88 + 2*k +: 2] == sent[88 + 2*k +: 2]
              && seen[96 + 2*k +: 2] == sent[96 + 2*k +: 2] && seen[20*k +: 20] == sent[20*k +: 20],
              $sformatf("slice %0d samples not there after %0d cycles", k, k + 1));
      end
    end
  endtask

  initial begin
    for (int c = 0; c < 8; c++) begin
      source_on[c] = 1'b0;
      source_seq[c] = 0;
      source_wait[c] = 0;
      source_gap_min[c] = 8;
      source_gap_max[c] = 8;
    end

    // power-up: both resets held with the clocks running
    repeat (10) @(posedge core_clk);
    release_core_reset();
    #23;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    queue_read(ADDR_ID);
    queue_write(channel_address(0, 0), 32'h0000_0001);
    ahb_run(1'b1);
    expect_okay(0, "ID read in the first cycle after hresetn");
    check(result_data[0] == ID_VALUE, "ID in the first cycle after hresetn");
    expect_error(1, 0, "CFG write before CORE_READY");
    wait_core_ready();

    test_register_map();
    test_input_dist();
    test_cfg_transfer();
    test_status_reads();
    test_switch_counters();
    test_merge_stalls();
    test_merge_overflow();
    test_bist();
    test_fabric_reset();
    test_core_reset();

    if (failures == 0)
      $display("PASS top_units_tb");
    else
      $display("FAIL top_units_tb: %0d checks failed", failures);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL top_units_tb: time-out");
    $finish;
  end

endmodule
