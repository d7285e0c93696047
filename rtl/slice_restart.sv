module slice_restart (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,
  input  logic       bist_en,
  output logic       clear,
  output logic [8:0] clear_address,
  output logic       cleared,
  output logic       restart,
  input  logic       units_idle,
  output logic       copy_start,
  input  logic       copy_done,
  output logic       ready,
  output logic       status_ready
);

  typedef enum logic [2:0] {
    GUARD,
    CLEAR,
    RESTART,
    SETTLE,
    COPY,
    READY
  } state_t;

  state_t     state;
  logic [1:0] guard;

  // the ram wrapper blocks functional access for three cycles after the bist
  // enable falls, so the clear waits four to avoid losing its first words
  // the units stop for a whole bist run, but the ready status holds until the
  // restart that ends it, since software reads it as core ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= GUARD;
      guard        <= '0;
      clear        <= 1'b0;
      cleared      <= 1'b0;
      restart      <= 1'b0;
      copy_start   <= 1'b0;
      ready        <= 1'b0;
      status_ready <= 1'b0;
    end else if (bist_en) begin
      state      <= GUARD;
      guard      <= '0;
      clear      <= 1'b0;
      cleared    <= 1'b0;
      restart    <= 1'b0;
      copy_start <= 1'b0;
      ready      <= 1'b0;
    end else begin
      restart    <= 1'b0;
      copy_start <= 1'b0;

      if (state != READY)
        status_ready <= 1'b0;

      case (state)
        GUARD: begin
          guard <= guard + 2'd1;
          if (guard == 2'd3) begin
            state <= CLEAR;
            clear <= 1'b1;
          end
        end

        CLEAR: begin
          if (clear_address == 9'h1ff) begin
            state   <= RESTART;
            clear   <= 1'b0;
            cleared <= 1'b1;
            restart <= 1'b1;
          end
        end

        RESTART: begin
          state <= SETTLE;
        end

        // the equalizer loads its reset context over several cycles after
        // restart, and its chain must not move under the copy
        SETTLE: begin
          if (units_idle) begin
            state      <= COPY;
            copy_start <= 1'b1;
          end
        end

        COPY: begin
          if (copy_done) begin
            state        <= READY;
            ready        <= 1'b1;
            status_ready <= 1'b1;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // clear address, held by its gate outside the clear
  logic clear_load;
  logic clear_clk;

  assign clear_load = ~bist_en & ((state == CLEAR) | ((state == GUARD) & (guard == 2'd3)));

  clock_gate u_clear_gate (
    .clk        (clk),
    .enable     (clear_load),
    .test_enable(test_enable),
    .gated_clk  (clear_clk)
  );

  always_ff @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n)
      clear_address <= '0;
    else if (state == CLEAR)
      clear_address <= clear_address + 9'd1;
    else
      clear_address <= '0;
  end

endmodule
