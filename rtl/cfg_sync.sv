module cfg_sync (
  input  logic         hclk,
  input  logic         hclk_clear_n,
  input  logic         core_clk,
  input  logic         core_rst_n,

  // configuration, hclk side
  input  logic         cfg_written,
  input  logic [7:0]   cfg_enable,
  input  logic [31:0]  cfg_mu_ff,
  input  logic [31:0]  cfg_mu_fb,
  input  logic         cfg_bist_request,
  output logic         cfg_pending,

  // configuration, core side
  output logic [7:0]   core_enable,
  output logic [31:0]  core_mu_ff,
  output logic [31:0]  core_mu_fb,
  output logic         core_bist_request,

  // status, core side
  input  logic [127:0] segment_count,
  input  logic [191:0] event_count,
  input  logic [63:0]  switch_count,
  input  logic [3:0]   slice_ready,
  input  logic [3:0]   slice_idle,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic         bist_fail,
  input  logic [19:0]  bist_flags,
  input  logic         bist_ack,

  // status, hclk side
  output logic [127:0] hclk_segment_count,
  output logic [191:0] hclk_event_count,
  output logic [63:0]  hclk_switch_count,
  output logic         hclk_core_ready,
  output logic         hclk_all_idle,
  output logic         hclk_bist_busy,
  output logic         hclk_bist_done,
  output logic         hclk_bist_fail,
  output logic [19:0]  hclk_bist_flags,
  output logic         hclk_bist_ack
);

  localparam int CFG_WIDTH    = 73;
  localparam int STATUS_WIDTH = 410;

  // ENABLE 0, MU_FF 8 and MU_FB 8 on every channel, as the register file
  localparam logic [CFG_WIDTH-1:0] CFG_RESET = {1'b0, {8{4'd8}}, {8{4'd8}}, 8'h00};

  logic                    cfg_dirty;
  logic                    cfg_request;
  logic                    cfg_request_core;
  logic                    cfg_ack;
  logic                    cfg_ack_hclk;
  logic                    cfg_busy;
  logic                    cfg_send;
  logic [CFG_WIDTH-1:0]    cfg_hold;
  logic [CFG_WIDTH-1:0]    cfg_core;
  logic                    status_request;
  logic                    status_request_hclk;
  logic                    status_ack;
  logic                    status_ack_core;
  logic                    status_load;
  logic [STATUS_WIDTH-1:0] status_core;
  logic [STATUS_WIDTH-1:0] status_hold;
  logic [STATUS_WIDTH-1:0] status_hclk;

  // configuration toward the core
  // a write during a transfer leaves the dirty flag set, so the next
  // transfer carries it
  sync_2ff_clear u_cfg_ack_sync (
    .clk    (hclk),
    .clear_n(hclk_clear_n),
    .d      (cfg_ack),
    .q      (cfg_ack_hclk)
  );

  assign cfg_busy    = cfg_request ^ cfg_ack_hclk;
  assign cfg_send    = cfg_dirty & ~cfg_busy;
  assign cfg_pending = cfg_dirty | cfg_busy;

  always_ff @(posedge hclk) begin
    if (!hclk_clear_n) begin
      cfg_dirty   <= 1'b0;
      cfg_request <= 1'b0;
      cfg_hold    <= CFG_RESET;
    end else begin
      cfg_dirty <= cfg_written | (cfg_dirty & cfg_busy);
      if (cfg_send) begin
        cfg_request <= ~cfg_request;
        cfg_hold    <= {cfg_bist_request, cfg_mu_fb, cfg_mu_ff, cfg_enable};
      end
    end
  end

  sync_2ff u_cfg_request_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (cfg_request),
    .q    (cfg_request_core)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_ack  <= 1'b0;
      cfg_core <= CFG_RESET;
    end else if (cfg_request_core != cfg_ack) begin
      cfg_ack  <= cfg_request_core;
      cfg_core <= cfg_hold;
    end
  end

  assign core_bist_request = cfg_core[72];
  assign core_mu_fb        = cfg_core[71:40];
  assign core_mu_ff        = cfg_core[39:8];
  assign core_enable       = cfg_core[7:0];

  // status toward the register file, sent again and again
  assign status_core = {bist_ack, bist_flags, bist_fail, bist_done, bist_busy, &slice_idle, &slice_ready, switch_count, event_count, segment_count};

  sync_2ff u_status_ack_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (status_ack),
    .q    (status_ack_core)
  );

  assign status_load = core_rst_n & (status_ack_core == status_request);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      status_request <= 1'b0;
    else if (status_load)
      status_request <= ~status_request;
  end

  // the held word takes no reset and no load in reset, so that the core's
  // reset never changes it while the hclk side may be taking it
  always_ff @(posedge core_clk) begin
    if (status_load)
      status_hold <= status_core;
  end

  sync_2ff_clear u_status_request_sync (
    .clk    (hclk),
    .clear_n(hclk_clear_n),
    .d      (status_request),
    .q      (status_request_hclk)
  );

  always_ff @(posedge hclk) begin
    if (!hclk_clear_n) begin
      status_ack  <= 1'b0;
      status_hclk <= '0;
    end else if (status_request_hclk != status_ack) begin
      status_ack  <= status_request_hclk;
      status_hclk <= status_hold;
    end
  end

  assign hclk_bist_ack      = status_hclk[409];
  assign hclk_bist_flags    = status_hclk[408:389];
  assign hclk_bist_fail     = status_hclk[388];
  assign hclk_bist_done     = status_hclk[387];
  assign hclk_bist_busy     = status_hclk[386];
  assign hclk_all_idle      = status_hclk[385];
  assign hclk_core_ready    = status_hclk[384];
  assign hclk_switch_count  = status_hclk[383:320];
  assign hclk_event_count   = status_hclk[319:128];
  assign hclk_segment_count = status_hclk[127:0];

endmodule
