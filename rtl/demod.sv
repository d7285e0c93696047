module demod (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,
  input  logic [7:0]  smp_valid,
  input  logic [79:0] smp_data,
  input  logic [7:0]  smp_seg_sync,
  input  logic [7:0]  smp_field_sync,
  output logic        rs_valid,
  output logic [7:0]  rs_data,
  output logic [2:0]  rs_channel,
  output logic        rs_sop,
  input  logic        rs_ready,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp
);

  logic         core_clock;
  logic         fabric_clock;
  logic         link_clear_n;
  logic         core_reset_n;
  logic         ahb_reset_n;
  logic         register_clear_n;

  logic [7:0]   slice_smp_valid;
  logic [79:0]  slice_smp_data;
  logic [7:0]   slice_smp_seg_sync;
  logic [7:0]   slice_smp_field_sync;
  logic [7:0]   byte_valid;
  logic [63:0]  byte_data;
  logic [7:0]   byte_sop;
  logic [7:0]   byte_drop;
  logic [7:0]   sts_segment;
  logic [7:0]   sts_overflow;
  logic [7:0]   sts_discard;
  logic [3:0]   sts_switch_done;
  logic [31:0]  sts_switch_cycles;
  logic [3:0]   sts_idle;
  logic [3:0]   sts_ready;
  logic [19:0]  bist_fail;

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

  // clock roots
  clock_mux u_core_clock_mux (
    .functional_clk(core_clk),
    .test_clk      (scan_clk),
    .select_test   (test_mode),
    .clk           (core_clock)
  );

  clock_mux u_fabric_clock_mux (
    .functional_clk(hclk),
    .test_clk      (scan_clk),
    .select_test   (test_mode),
    .clk           (fabric_clock)
  );

  // resets
  top_reset_ctrl u_reset_ctrl (
    .core_clk        (core_clock),
    .core_rst_n      (core_rst_n),
    .hclk            (fabric_clock),
    .hresetn         (hresetn),
    .test_mode       (test_mode),
    .link_clear_n    (link_clear_n),
    .core_reset_n    (core_reset_n),
    .ahb_reset_n     (ahb_reset_n),
    .register_clear_n(register_clear_n)
  );

  // top chains are stitched after placement
  assign scan_out[19:16] = '0;

  // samples to the slices
  input_dist u_input_dist (
    .clk             (core_clock),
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

  // register file
  ahb_regs u_ahb_regs (
    .hclk            (fabric_clock),
    .ahb_rst_n       (ahb_reset_n),
    .register_clear_n(register_clear_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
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

  // crossings
  cfg_sync u_cfg_sync (
    .hclk              (fabric_clock),
    .hclk_clear_n      (register_clear_n),
    .core_clk          (core_clock),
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

  // core status
  top_counters u_counters (
    .clk              (core_clock),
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

  // memory bist
  mbist_ctrl u_mbist_ctrl (
    .clk          (core_clock),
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

  // byte link
  byte_merge u_byte_merge (
    .clk         (core_clock),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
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

  // slices, west to east
  demod_slice u_slice0 (
    .core_clk         (core_clock),
    .core_rst_n       (core_reset_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0]),
    .smp_valid        (slice_smp_valid[1:0]),
    .smp_data         (slice_smp_data[19:0]),
    .smp_seg_sync     (slice_smp_seg_sync[1:0]),
    .smp_field_sync   (slice_smp_field_sync[1:0]),
    .byte_valid       (byte_valid[1:0]),
    .byte_data        (byte_data[15:0]),
    .byte_sop         (byte_sop[1:0]),
    .cfg_enable       (core_enable[1:0]),
    .cfg_mu_ff        (core_mu_ff[7:0]),
    .cfg_mu_fb        (core_mu_fb[7:0]),
    .sts_segment      (sts_segment[1:0]),
    .sts_overflow     (sts_overflow[1:0]),
    .sts_discard      (sts_discard[1:0]),
    .sts_switch_done  (sts_switch_done[0]),
    .sts_switch_cycles(sts_switch_cycles[7:0]),
    .sts_idle         (sts_idle[0]),
    .sts_ready        (sts_ready[0]),
    .bist_en          (bist_en),
    .bist_addr        (bist_addr),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_pattern     (bist_pattern),
    .bist_fail        (bist_fail[4:0])
  );

  demod_slice u_slice1 (
    .core_clk         (core_clock),
    .core_rst_n       (core_reset_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4]),
    .smp_valid        (slice_smp_valid[3:2]),
    .smp_data         (slice_smp_data[39:20]),
    .smp_seg_sync     (slice_smp_seg_sync[3:2]),
    .smp_field_sync   (slice_smp_field_sync[3:2]),
    .byte_valid       (byte_valid[3:2]),
    .byte_data        (byte_data[31:16]),
    .byte_sop         (byte_sop[3:2]),
    .cfg_enable       (core_enable[3:2]),
    .cfg_mu_ff        (core_mu_ff[15:8]),
    .cfg_mu_fb        (core_mu_fb[15:8]),
    .sts_segment      (sts_segment[3:2]),
    .sts_overflow     (sts_overflow[3:2]),
    .sts_discard      (sts_discard[3:2]),
    .sts_switch_done  (sts_switch_done[1]),
    .sts_switch_cycles(sts_switch_cycles[15:8]),
    .sts_idle         (sts_idle[1]),
    .sts_ready        (sts_ready[1]),
    .bist_en          (bist_en),
    .bist_addr        (bist_addr),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_pattern     (bist_pattern),
    .bist_fail        (bist_fail[9:5])
  );

  demod_slice u_slice2 (
    .core_clk         (core_clock),
    .core_rst_n       (core_reset_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8]),
    .smp_valid        (slice_smp_valid[5:4]),
    .smp_data         (slice_smp_data[59:40]),
    .smp_seg_sync     (slice_smp_seg_sync[5:4]),
    .smp_field_sync   (slice_smp_field_sync[5:4]),
    .byte_valid       (byte_valid[5:4]),
    .byte_data        (byte_data[47:32]),
    .byte_sop         (byte_sop[5:4]),
    .cfg_enable       (core_enable[5:4]),
    .cfg_mu_ff        (core_mu_ff[23:16]),
    .cfg_mu_fb        (core_mu_fb[23:16]),
    .sts_segment      (sts_segment[5:4]),
    .sts_overflow     (sts_overflow[5:4]),
    .sts_discard      (sts_discard[5:4]),
    .sts_switch_done  (sts_switch_done[2]),
    .sts_switch_cycles(sts_switch_cycles[23:16]),
    .sts_idle         (sts_idle[2]),
    .sts_ready        (sts_ready[2]),
    .bist_en          (bist_en),
    .bist_addr        (bist_addr),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_pattern     (bist_pattern),
    .bist_fail        (bist_fail[14:10])
  );

  demod_slice u_slice3 (
    .core_clk         (core_clock),
    .core_rst_n       (core_reset_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12]),
    .smp_valid        (slice_smp_valid[7:6]),
    .smp_data         (slice_smp_data[79:60]),
    .smp_seg_sync     (slice_smp_seg_sync[7:6]),
    .smp_field_sync   (slice_smp_field_sync[7:6]),
    .byte_valid       (byte_valid[7:6]),
    .byte_data        (byte_data[63:48]),
    .byte_sop         (byte_sop[7:6]),
    .cfg_enable       (core_enable[7:6]),
    .cfg_mu_ff        (core_mu_ff[31:24]),
    .cfg_mu_fb        (core_mu_fb[31:24]),
    .sts_segment      (sts_segment[7:6]),
    .sts_overflow     (sts_overflow[7:6]),
    .sts_discard      (sts_discard[7:6]),
    .sts_switch_done  (sts_switch_done[3]),
    .sts_switch_cycles(sts_switch_cycles[31:24]),
    .sts_idle         (sts_idle[3]),
    .sts_ready        (sts_ready[3]),
    .bist_en          (bist_en),
    .bist_addr        (bist_addr),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_pattern     (bist_pattern),
    .bist_fail        (bist_fail[19:15])
  );

endmodule
