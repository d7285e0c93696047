module ahb_regs (
  input  logic         hclk,
  input  logic         ahb_rst_n,
  input  logic         register_clear_n,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // configuration
  output logic         cfg_written,
  output logic [7:0]   cfg_enable,
  output logic [31:0]  cfg_mu_ff,
  output logic [31:0]  cfg_mu_fb,
  output logic         cfg_bist_request,
  input  logic         cfg_pending,

  // status
  input  logic [127:0] segment_count,
  input  logic [191:0] event_count,
  input  logic [63:0]  switch_count,
  input  logic         core_ready,
  input  logic         all_idle,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic         bist_fail,
  input  logic [19:0]  bist_flags,
  input  logic         bist_ack
);

  localparam logic [31:0] ID_VALUE = 32'h8B5D_0801;

  logic        accept;
  logic        word;
  logic        hit_id;
  logic        hit_status;
  logic        hit_bist_ctrl;
  logic        hit_bist_status;
  logic        hit_switch;
  logic        hit_channel;
  logic        hit_cfg;
  logic        ready;
  logic        bist_active;
  logic        start_allowed;
  logic        address_error;
  logic        address_check;
  logic        address_cfg_write;
  logic        address_bist_write;
  logic        address_read;
  logic        check_active;
  logic        check_cfg;
  logic        check_reject;
  logic        data_cfg_write;
  logic        data_bist_write;
  logic [2:0]  data_channel;
  logic        read_id;
  logic        read_status;
  logic        read_bist;
  logic [3:0]  read_switch;
  logic [7:0]  read_cfg;
  logic [7:0]  read_segment;
  logic [7:0]  read_event;
  logic        cfg_write;
  logic        start_write;
  logic [31:0] status_word;
  logic [31:0] bist_word;

  // address phase decode
  assign accept          = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign word            = ahb_hsize == 3'b010;
  assign hit_id          = ahb_haddr[11:2] == 10'h000;
  assign hit_status      = ahb_haddr[11:2] == 10'h001;
  assign hit_bist_ctrl   = ahb_haddr[11:2] == 10'h004;
  assign hit_bist_status = ahb_haddr[11:2] == 10'h005;
  assign hit_switch      = ahb_haddr[11:4] == 8'h02;
  assign hit_channel     = ahb_haddr[11:7] == 5'b00010;
  assign hit_cfg         = hit_channel & (ahb_haddr[3:2] == 2'd0);

  // the core counts as not ready from the first edge of the register clear
  assign ready = core_ready & register_clear_n;

  // bist run and start conditions
  // a start or a configuration write still in its data phase counts as
  // under way, so that a transfer right behind it sees its effect
  assign bist_active   = (cfg_bist_request != bist_ack) | bist_busy;
  assign start_allowed = (cfg_enable == 8'h00) & ~cfg_pending & ~data_cfg_write & ready & all_idle & ~bist_active & ~data_bist_write;

  // outcome of the address phase
  // the outcome of a configuration write during a run and of a refused start
  // depends on the written data, which arrives too late for the first
  // response cycle, so these take one wait state
  assign address_read       = ~ahb_hwrite & word;
  assign address_error      = ~word | (ahb_hwrite & hit_cfg & ~ready);
  assign address_check      = ahb_hwrite & word & ((hit_cfg & ready & (bist_active | data_bist_write)) | (hit_bist_ctrl & ~start_allowed));
  assign address_cfg_write  = ahb_hwrite & word & hit_cfg & ready & ~bist_active & ~data_bist_write;
  assign address_bist_write = ahb_hwrite & word & hit_bist_ctrl & start_allowed;

  assign check_reject = ahb_hwdata[0] & (~check_cfg | bist_active);

  // response and data phase
  always_ff @(posedge hclk or negedge ahb_rst_n) begin
    if (!ahb_rst_n) begin
      ahb_hreadyout   <= 1'b1;
      ahb_hresp       <= 1'b0;
      check_active    <= 1'b0;
      check_cfg       <= 1'b0;
      data_cfg_write  <= 1'b0;
      data_bist_write <= 1'b0;
      data_channel    <= '0;
      read_id         <= 1'b0;
      read_status     <= 1'b0;
      read_bist       <= 1'b0;
      read_switch     <= '0;
      read_cfg        <= '0;
      read_segment    <= '0;
      read_event      <= '0;
    end else begin
      check_active    <= 1'b0;
      data_cfg_write  <= 1'b0;
      data_bist_write <= 1'b0;
      read_id         <= 1'b0;
      read_status     <= 1'b0;
      read_bist       <= 1'b0;
      read_switch     <= '0;
      read_cfg        <= '0;
      read_segment    <= '0;
      read_event      <= '0;

      if (check_active) begin
        ahb_hreadyout <= ~check_reject;
        ahb_hresp     <= check_reject;
      end else if (!ahb_hreadyout) begin
        ahb_hreadyout <= 1'b1;
      end else if (accept) begin
        ahb_hreadyout   <= ~(address_error | address_check);
        ahb_hresp       <= address_error;
        check_active    <= address_check;
        check_cfg       <= hit_cfg;
        data_cfg_write  <= address_cfg_write;
        data_bist_write <= address_bist_write;
        data_channel    <= ahb_haddr[6:4];
        read_id         <= address_read & hit_id;
        read_status     <= address_read & hit_status;
        read_bist       <= address_read & hit_bist_status;
        for (int k = 0; k < 4; k++)
          read_switch[k] <= address_read & hit_switch & (ahb_haddr[3:2] == 2'(k));
        for (int c = 0; c < 8; c++) begin
          read_cfg[c]     <= address_read & hit_cfg & (ahb_haddr[6:4] == 3'(c));
          read_segment[c] <= address_read & hit_channel & (ahb_haddr[3:2] == 2'd1) & (ahb_haddr[6:4] == 3'(c));
          read_event[c]   <= address_read & hit_channel & (ahb_haddr[3:2] == 2'd2) & (ahb_haddr[6:4] == 3'(c));
        end
      end else begin
        ahb_hresp <= 1'b0;
      end
    end
  end

  // register writes at the end of the data phase
  assign cfg_write   = data_cfg_write | (check_active & check_cfg & ~check_reject);
  assign start_write = data_bist_write & ahb_hwdata[0];
  assign cfg_written = cfg_write | start_write;

  always_ff @(posedge hclk) begin
    if (!register_clear_n) begin
      cfg_enable       <= '0;
      cfg_mu_ff        <= {8{4'd8}};
      cfg_mu_fb        <= {8{4'd8}};
      cfg_bist_request <= 1'b0;
    end else begin
      if (cfg_write) begin
        cfg_enable[data_channel]       <= ahb_hwdata[0];
        for (int c = 0; c < 8; c++) begin
          if (data_channel == 3'(c)) begin
            cfg_mu_ff[4*c +: 4] <= ahb_hwdata[7:4];
            cfg_mu_fb[4*c +: 4] <= ahb_hwdata[11:8];
          end
        end
      end
      if (start_write)
        cfg_bist_request <= ~cfg_bist_request;
    end
  end

  // read data
  // selects are decoded in the address phase to keep the output path short
  // a start not yet seen by the core reads as busy with the old result hidden
  assign status_word = {29'd0, cfg_pending, all_idle, core_ready};
  assign bist_word   = (cfg_bist_request != bist_ack) ? 32'd1 : {8'd0, bist_flags, 1'b0, bist_fail, bist_done, bist_busy};

  always_comb begin
    ahb_hrdata = ({32{read_id}} & ID_VALUE) | ({32{read_status}} & status_word) | ({32{read_bist}} & bist_word);
    for (int k = 0; k < 4; k++)
      ahb_hrdata = ahb_hrdata | ({32{read_switch[k]}} & {16'd0, switch_count[16*k +: 16]});
    for (int c = 0; c < 8; c++) begin
      ahb_hrdata = ahb_hrdata | ({32{read_cfg[c]}} & {20'd0, cfg_mu_fb[4*c +: 4], cfg_mu_ff[4*c +: 4], 3'd0, cfg_enable[c]});
      ahb_hrdata = ahb_hrdata | ({32{read_segment[c]}} & {16'd0, segment_count[16*c +: 16]});
      ahb_hrdata = ahb_hrdata | ({32{read_event[c]}} & {8'd0, event_count[24*c +: 24]});
    end
  end

endmodule
