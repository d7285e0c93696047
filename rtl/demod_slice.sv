module demod_slice #(
  parameter int LANES = 6
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic [1:0]  smp_valid,
  input  logic [19:0] smp_data,
  input  logic [1:0]  smp_seg_sync,
  input  logic [1:0]  smp_field_sync,
  output logic [1:0]  byte_valid,
  output logic [15:0] byte_data,
  output logic [1:0]  byte_sop,
  input  logic [1:0]  cfg_enable,
  input  logic [7:0]  cfg_mu_ff,
  input  logic [7:0]  cfg_mu_fb,
  output logic [1:0]  sts_segment,
  output logic [1:0]  sts_overflow,
  output logic [1:0]  sts_discard,
  output logic        sts_switch_done,
  output logic [7:0]  sts_switch_cycles,
  output logic        sts_idle,
  output logic        sts_ready,
  input  logic        bist_en,
  input  logic [8:0]  bist_addr,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic        bist_pattern,
  output logic [4:0]  bist_fail
);

  logic clk;
  logic rst_n;

  assign clk   = core_clk;
  assign rst_n = core_rst_n;

  // chains are stitched after placement
  assign scan_out = '0;

  // input registers
  logic [1:0]  sample_valid;
  logic [19:0] sample_data;
  logic [1:0]  sample_seg_sync;
  logic [1:0]  sample_field_sync;
  logic [1:0]  enable;
  logic [7:0]  mu_ff;
  logic [7:0]  mu_fb;
  logic        bist_en_q;
  logic [8:0]  bist_addr_q;
  logic        bist_write_q;
  logic        bist_read_q;
  logic        bist_pattern_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid      <= '0;
      sample_data       <= '0;
      sample_seg_sync   <= '0;
      sample_field_sync <= '0;
      enable            <= '0;
      mu_ff             <= '0;
      mu_fb             <= '0;
      bist_en_q         <= 1'b0;
      bist_addr_q       <= '0;
      bist_write_q      <= 1'b0;
      bist_read_q       <= 1'b0;
      bist_pattern_q    <= 1'b0;
    end else begin
      sample_valid      <= smp_valid;
      sample_data       <= smp_data;
      sample_seg_sync   <= smp_seg_sync;
      sample_field_sync <= smp_field_sync;
      enable            <= cfg_enable;
      mu_ff             <= cfg_mu_ff;
      mu_fb             <= cfg_mu_fb;
      bist_en_q         <= bist_en;
      bist_addr_q       <= bist_addr;
      bist_write_q      <= bist_write;
      bist_read_q       <= bist_read;
      bist_pattern_q    <= bist_pattern;
    end
  end

  // restart and ram clear
  logic       clear;
  logic [8:0] clear_address;
  logic       cleared;
  logic       restart;
  logic       copy_start;
  logic       ctx_done;
  logic       ready;
  logic       equalizer_busy;
  logic       decoder_idle;

  slice_restart u_restart (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .bist_en      (bist_en_q),
    .clear        (clear),
    .clear_address(clear_address),
    .cleared      (cleared),
    .restart      (restart),
    .units_idle   (~equalizer_busy & decoder_idle),
    .copy_start   (copy_start),
    .copy_done    (ctx_done),
    .ready        (ready),
    .status_ready (sts_ready)
  );

  // input buffer
  logic        ibuf_access;
  logic        ibuf_write;
  logic [8:0]  ibuf_address;
  logic [63:0] ibuf_write_data;
  logic [63:0] ibuf_read_data;
  logic        buffer_read_request;
  logic [8:0]  buffer_read_address;
  logic        buffer_read_grant;
  logic [8:0]  read_pointer0;
  logic [8:0]  read_pointer1;
  logic [1:0]  segment_ready;
  logic [1:0]  segment_field;
  logic [1:0]  segment_gap;
  logic [1:0]  segment_take;
  logic        buffer_empty;

  slice_input u_input (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (scan_en),
    .ready            (ready),
    .enable           (enable),
    .sample_valid     (sample_valid),
    .sample_data      (sample_data),
    .sample_seg_sync  (sample_seg_sync),
    .sample_field_sync(sample_field_sync),
    .read_pointer0    (read_pointer0),
    .read_pointer1    (read_pointer1),
    .read_request     (buffer_read_request),
    .read_address     (buffer_read_address),
    .read_grant       (buffer_read_grant),
    .ram_access       (ibuf_access),
    .ram_write        (ibuf_write),
    .ram_address      (ibuf_address),
    .ram_write_data   (ibuf_write_data),
    .segment_ready    (segment_ready),
    .segment_field    (segment_field),
    .segment_gap      (segment_gap),
    .segment_take     (segment_take),
    .overflow         (sts_overflow),
    .discard          (sts_discard),
    .empty            (buffer_empty)
  );

  // buffer reader
  logic       fetch;
  logic       fetch_channel;
  logic       sample_to_equalizer;
  logic [9:0] sample_to_equalizer_data;
  logic       equalizer_sample_ready;

  slice_reader u_reader (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .ready        (ready),
    .fetch        (fetch),
    .fetch_channel(fetch_channel),
    .read_request (buffer_read_request),
    .read_address (buffer_read_address),
    .read_grant   (buffer_read_grant),
    .read_data    (ibuf_read_data[59:0]),
    .sample_valid (sample_to_equalizer),
    .sample_data  (sample_to_equalizer_data),
    .sample_ready (equalizer_sample_ready),
    .read_pointer0(read_pointer0),
    .read_pointer1(read_pointer1)
  );

  // scheduling
  logic       run_start;
  logic       run_field;
  logic       run_gap;
  logic [3:0] run_mu_ff;
  logic [3:0] run_mu_fb;
  logic       run_done;
  logic       switch_start;
  logic       channel;
  logic       sched_busy;

  seg_sched u_sched (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (scan_en),
    .ready         (ready),
    .segment_ready (segment_ready),
    .segment_field (segment_field),
    .segment_gap   (segment_gap),
    .segment_take  (segment_take),
    .mu_ff         (mu_ff),
    .mu_fb         (mu_fb),
    .fetch         (fetch),
    .fetch_channel (fetch_channel),
    .run_start     (run_start),
    .run_field     (run_field),
    .run_gap       (run_gap),
    .run_mu_ff     (run_mu_ff),
    .run_mu_fb     (run_mu_fb),
    .run_done      (run_done),
    .equalizer_busy(equalizer_busy),
    .decoder_idle  (decoder_idle),
    .switch_start  (switch_start),
    .switch_done   (ctx_done),
    .channel       (channel),
    .segment_end   (sts_segment),
    .busy          (sched_busy)
  );

  // context switch
  logic        ctx_busy;
  logic        ctx_access;
  logic        ctx_write;
  logic [8:0]  ctx_address;
  logic [63:0] ctx_write_data;
  logic [63:0] equalizer_ctx_out;
  logic [63:0] decoder_ctx_out;
  logic        equalizer_ctx_shift;
  logic        decoder_ctx_shift;
  logic [63:0] ctx_read_data;

  ctx_ctrl u_ctx (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (scan_en),
    .switch_start       (switch_start),
    .outgoing           (channel),
    .copy_start         (copy_start),
    .busy               (ctx_busy),
    .done               (ctx_done),
    .ram_access         (ctx_access),
    .ram_write          (ctx_write),
    .ram_address        (ctx_address),
    .ram_write_data     (ctx_write_data),
    .equalizer_ctx_out  (equalizer_ctx_out),
    .decoder_ctx_out    (decoder_ctx_out),
    .equalizer_ctx_shift(equalizer_ctx_shift),
    .decoder_ctx_shift  (decoder_ctx_shift),
    .first_sample       (sample_to_equalizer & equalizer_sample_ready),
    .switch_done        (sts_switch_done),
    .switch_cycles      (sts_switch_cycles)
  );

  // equalizer
  logic       soft_valid;
  logic [7:0] soft_value;
  logic       soft_data;
  logic       soft_segment_start;
  logic       soft_field;
  logic       soft_gap;

  dfe_core #(
    .LANES(LANES)
  ) u_dfe (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (scan_en),
    .restart           (restart),
    .run_start         (run_start),
    .run_field         (run_field),
    .run_gap           (run_gap),
    .run_mu_ff         (run_mu_ff),
    .run_mu_fb         (run_mu_fb),
    .run_done          (run_done),
    .busy              (equalizer_busy),
    .sample_valid      (sample_to_equalizer),
    .sample_data       (sample_to_equalizer_data),
    .sample_ready      (equalizer_sample_ready),
    .soft_valid        (soft_valid),
    .soft_value        (soft_value),
    .soft_data         (soft_data),
    .soft_segment_start(soft_segment_start),
    .soft_field        (soft_field),
    .soft_gap          (soft_gap),
    .ctx_shift         (equalizer_ctx_shift),
    .ctx_in            (ctx_read_data),
    .ctx_out           (equalizer_ctx_out)
  );

  // trellis decoder, survivors in the context ram
  logic        surv_request;
  logic        surv_write;
  logic [8:0]  surv_address;
  logic [63:0] surv_write_data;
  logic [63:0] surv_write_mask;
  logic        surv_grant;

  logic        pack_valid;
  logic        pack_channel;
  logic [3:0]  pack_decoder;
  logic [15:0] pack_bytes;
  logic        pack_start;

  trellis_dec u_trellis (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (scan_en),
    .restart           (restart),
    .channel           (channel),
    .soft_valid        (soft_valid),
    .soft_value        (soft_value),
    .soft_data         (soft_data),
    .soft_segment_start(soft_segment_start),
    .soft_field        (soft_field),
    .soft_gap          (soft_gap),
    .idle              (decoder_idle),
    .surv_request      (surv_request),
    .surv_write        (surv_write),
    .surv_address      (surv_address),
    .surv_write_data   (surv_write_data),
    .surv_write_mask   (surv_write_mask),
    .surv_grant        (surv_grant),
    .surv_read_data    (ctx_read_data),
    .ctx_shift         (decoder_ctx_shift),
    .ctx_in            (ctx_read_data),
    .ctx_out           (decoder_ctx_out),
    .pack_valid        (pack_valid),
    .pack_channel      (pack_channel),
    .pack_decoder      (pack_decoder),
    .pack_bytes        (pack_bytes),
    .pack_start        (pack_start)
  );

  // byte path
  logic [1:0]  group_valid;
  logic [15:0] group_byte;
  logic [1:0]  group_start;
  logic [1:0]  group_take;
  logic        pack_idle;
  logic        deinterleaver_idle;

  byte_pack u_pack (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .pack_valid  (pack_valid),
    .pack_channel(pack_channel),
    .pack_decoder(pack_decoder),
    .pack_bytes  (pack_bytes),
    .pack_start  (pack_start),
    .group_valid (group_valid),
    .group_byte  (group_byte),
    .group_start (group_start),
    .group_take  (group_take),
    .idle        (pack_idle)
  );

  logic        dint_access [3];
  logic        dint_write [3];
  logic [8:0]  dint_address [3];
  logic [63:0] dint_write_data [3];
  logic [63:0] dint_write_mask [3];
  logic [63:0] dint_read_data [3];

  deinterleaver u_deinterleaver (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (scan_en),
    .restart         (restart),
    .ready           (cleared),
    .group_valid     (group_valid),
    .group_byte      (group_byte),
    .group_start     (group_start),
    .group_take      (group_take),
    .ram_access_0    (dint_access[0]),
    .ram_write_0     (dint_write[0]),
    .ram_address_0   (dint_address[0]),
    .ram_write_data_0(dint_write_data[0]),
    .ram_write_mask_0(dint_write_mask[0]),
    .ram_read_data_0 (dint_read_data[0]),
    .ram_access_1    (dint_access[1]),
    .ram_write_1     (dint_write[1]),
    .ram_address_1   (dint_address[1]),
    .ram_write_data_1(dint_write_data[1]),
    .ram_write_mask_1(dint_write_mask[1]),
    .ram_read_data_1 (dint_read_data[1]),
    .ram_access_2    (dint_access[2]),
    .ram_write_2     (dint_write[2]),
    .ram_address_2   (dint_address[2]),
    .ram_write_data_2(dint_write_data[2]),
    .ram_write_mask_2(dint_write_mask[2]),
    .ram_read_data_2 (dint_read_data[2]),
    .byte_valid      (byte_valid),
    .byte_data       (byte_data),
    .byte_sop        (byte_sop),
    .idle            (deinterleaver_idle)
  );

  // context ram port: clear, then context moves, then survivors
  logic        ctx_ram_access;
  logic        ctx_ram_write;
  logic [8:0]  ctx_ram_address;
  logic [63:0] ctx_ram_write_data;
  logic [63:0] ctx_ram_write_mask;

  assign surv_grant = surv_request & ~clear & ~ctx_busy;

  always_comb begin
    if (clear) begin
      ctx_ram_access     = 1'b1;
      ctx_ram_write      = 1'b1;
      ctx_ram_address    = clear_address;
      ctx_ram_write_data = '0;
      ctx_ram_write_mask = '1;
    end else if (ctx_busy) begin
      ctx_ram_access     = ctx_access;
      ctx_ram_write      = ctx_write;
      ctx_ram_address    = ctx_address;
      ctx_ram_write_data = ctx_write_data;
      ctx_ram_write_mask = '1;
    end else begin
      ctx_ram_access     = surv_grant;
      ctx_ram_write      = surv_write;
      ctx_ram_address    = surv_address;
      ctx_ram_write_data = surv_write_data;
      ctx_ram_write_mask = surv_write_mask;
    end
  end

  // rams
  sram_512x64 u_ibuf_ram (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .access      (ibuf_access | clear),
    .write       (ibuf_write | clear),
    .address     (clear ? clear_address : ibuf_address),
    .write_data  (clear ? 64'd0 : ibuf_write_data),
    .write_mask  ('1),
    .read_data   (ibuf_read_data),
    .bist_en     (bist_en_q),
    .bist_read   (bist_read_q),
    .bist_write  (bist_write_q),
    .bist_addr   (bist_addr_q),
    .bist_pattern(bist_pattern_q)
  );

  sram_512x64 u_ctx_ram (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .access      (ctx_ram_access),
    .write       (ctx_ram_write),
    .address     (ctx_ram_address),
    .write_data  (ctx_ram_write_data),
    .write_mask  (ctx_ram_write_mask),
    .read_data   (ctx_read_data),
    .bist_en     (bist_en_q),
    .bist_read   (bist_read_q),
    .bist_write  (bist_write_q),
    .bist_addr   (bist_addr_q),
    .bist_pattern(bist_pattern_q)
  );

  sram_512x64 u_dint_ram0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .access      (dint_access[0] | clear),
    .write       (dint_write[0] | clear),
    .address     (clear ? clear_address : dint_address[0]),
    .write_data  (clear ? 64'd0 : dint_write_data[0]),
    .write_mask  (clear ? '1 : dint_write_mask[0]),
    .read_data   (dint_read_data[0]),
    .bist_en     (bist_en_q),
    .bist_read   (bist_read_q),
    .bist_write  (bist_write_q),
    .bist_addr   (bist_addr_q),
    .bist_pattern(bist_pattern_q)
  );

  sram_512x64 u_dint_ram1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .access      (dint_access[1] | clear),
    .write       (dint_write[1] | clear),
    .address     (clear ? clear_address : dint_address[1]),
    .write_data  (clear ? 64'd0 : dint_write_data[1]),
    .write_mask  (clear ? '1 : dint_write_mask[1]),
    .read_data   (dint_read_data[1]),
    .bist_en     (bist_en_q),
    .bist_read   (bist_read_q),
    .bist_write  (bist_write_q),
    .bist_addr   (bist_addr_q),
    .bist_pattern(bist_pattern_q)
  );

  sram_512x64 u_dint_ram2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .access      (dint_access[2] | clear),
    .write       (dint_write[2] | clear),
    .address     (clear ? clear_address : dint_address[2]),
    .write_data  (clear ? 64'd0 : dint_write_data[2]),
    .write_mask  (clear ? '1 : dint_write_mask[2]),
    .read_data   (dint_read_data[2]),
    .bist_en     (bist_en_q),
    .bist_read   (bist_read_q),
    .bist_write  (bist_write_q),
    .bist_addr   (bist_addr_q),
    .bist_pattern(bist_pattern_q)
  );

  // bist compare, ram r on bit r
  logic [63:0] collar_read_data [5];

  assign collar_read_data[0] = ibuf_read_data;
  assign collar_read_data[1] = ctx_read_data;
  assign collar_read_data[2] = dint_read_data[0];
  assign collar_read_data[3] = dint_read_data[1];
  assign collar_read_data[4] = dint_read_data[2];

  for (genvar r = 0; r < 5; r++) begin : g_collar
    mbist_collar u_collar (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .bist_en     (bist_en_q),
      .bist_read   (bist_read_q),
      .bist_write  (bist_write_q),
      .bist_pattern(bist_pattern_q),
      .read_data   (collar_read_data[r]),
      .fail        (bist_fail[r])
    );
  end

  // idle status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sts_idle <= 1'b0;
    else
      sts_idle <= ready & ~sched_busy & buffer_empty & ~equalizer_busy & decoder_idle & pack_idle & deinterleaver_idle;
  end

endmodule
