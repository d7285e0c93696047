module mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start_request,
  input  logic [3:0]  slice_idle,
  input  logic [3:0]  slice_ready,
  input  logic [19:0] slice_fail,
  output logic        bist_en,
  output logic [8:0]  bist_addr,
  output logic        bist_write,
  output logic        bist_read,
  output logic        bist_pattern,
  output logic        busy,
  output logic        done,
  output logic        fail,
  output logic [19:0] fail_flags,
  output logic        start_ack
);

  // the ram wrapper takes accesses only after its enable has been high for
  // two cycles, and the first access follows the enable by four for margin
  localparam logic [4:0] GUARD_CYCLES = 5'd4;

  // the last compare reaches the slice's fail flag about seven cycles after
  // the access leaves here, and the enable stays high until it is captured
  localparam logic [4:0] DRAIN_CYCLES = 5'd16;

  typedef enum logic [2:0] {
    IDLE,
    WAIT_IDLE,
    RAISE,
    MARCH,
    DRAIN,
    RESTART
  } state_t;

  state_t      state;
  logic [4:0]  count;
  logic [2:0]  element;
  logic        second_op;
  logic [19:0] fail_seen;
  logic [3:0]  ready_low_seen;
  logic        two_ops;
  logic        descending;
  logic        last_address;
  logic [2:0]  next_element;
  logic        next_descending;
  logic        first_pattern;
  logic        next_first_pattern;
  logic        second_pattern;

  // march c- elements
  // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  assign two_ops            = (element != 3'd0) & (element != 3'd5);
  assign descending         = (element == 3'd3) | (element == 3'd4);
  assign last_address       = descending ? (bist_addr == 9'd0) : (bist_addr == 9'd511);
  assign next_element       = element + 3'd1;
  assign next_descending    = (next_element == 3'd3) | (next_element == 3'd4);
  assign first_pattern      = (element == 3'd2) | (element == 3'd4);
  assign next_first_pattern = (next_element == 3'd2) | (next_element == 3'd4);
  assign second_pattern     = (element == 3'd1) | (element == 3'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fail_seen <= '0;
    else
      fail_seen <= slice_fail;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      count          <= '0;
      element        <= '0;
      second_op      <= 1'b0;
      ready_low_seen <= '0;
      bist_en        <= 1'b0;
      bist_addr      <= '0;
      bist_write     <= 1'b0;
      bist_read      <= 1'b0;
      bist_pattern   <= 1'b0;
      busy           <= 1'b0;
      done           <= 1'b0;
      fail           <= 1'b0;
      fail_flags     <= '0;
      start_ack      <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start_request != start_ack) begin
            state      <= WAIT_IDLE;
            start_ack  <= start_request;
            busy       <= 1'b1;
            done       <= 1'b0;
            fail       <= 1'b0;
            fail_flags <= '0;
          end
        end

        // the enable stays low until every slice has drained
        WAIT_IDLE: begin
          if ((&slice_idle) & (&slice_ready)) begin
            state   <= RAISE;
            count   <= GUARD_CYCLES - 5'd1;
            bist_en <= 1'b1;
          end
        end

        RAISE: begin
          count <= count - 5'd1;
          if (count == 5'd0) begin
            state        <= MARCH;
            element      <= '0;
            second_op    <= 1'b0;
            bist_addr    <= '0;
            bist_write   <= 1'b1;
            bist_pattern <= 1'b0;
          end
        end

        MARCH: begin
          if (two_ops & ~second_op) begin
            second_op    <= 1'b1;
            bist_write   <= 1'b1;
            bist_read    <= 1'b0;
            bist_pattern <= second_pattern;
          end else if (!last_address) begin
            second_op    <= 1'b0;
            bist_addr    <= descending ? bist_addr - 9'd1 : bist_addr + 9'd1;
            bist_write   <= element == 3'd0;
            bist_read    <= element != 3'd0;
            bist_pattern <= first_pattern;
          end else if (element != 3'd5) begin
            element      <= next_element;
            second_op    <= 1'b0;
            bist_addr    <= next_descending ? 9'd511 : 9'd0;
            bist_write   <= 1'b0;
            bist_read    <= 1'b1;
            bist_pattern <= next_first_pattern;
          end else begin
            state      <= DRAIN;
            count      <= DRAIN_CYCLES - 5'd1;
            bist_write <= 1'b0;
            bist_read  <= 1'b0;
          end
        end

        DRAIN: begin
          count <= count - 5'd1;
          if (count == 5'd0) begin
            state          <= RESTART;
            fail_flags     <= fail_seen;
            ready_low_seen <= '0;
            bist_en        <= 1'b0;
          end
        end

        // the slices clear their rams once the enable has fallen
        RESTART: begin
          ready_low_seen <= ready_low_seen | ~slice_ready;
          if ((&ready_low_seen) & (&slice_ready)) begin
            state <= IDLE;
            busy  <= 1'b0;
            done  <= 1'b1;
            fail  <= |fail_flags;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
