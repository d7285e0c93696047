module dfe_tap_file #(
  parameter int LANES = 6
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               update,
  input  logic               step_down,
  input  logic signed [9:0]  step_ff [LANES],
  input  logic signed [9:0]  step_fb [2*LANES],
  input  logic [LANES-1:0]   round_ff,
  input  logic [2*LANES-1:0] round_fb,
  input  logic               chain_shift,
  input  logic [63:0]        chain_in,
  output logic [63:0]        chain_out,
  output logic signed [15:0] read_ff [LANES],
  output logic signed [15:0] read_fb [2*LANES]
);

  localparam int CYCLES     = 24 / LANES;
  localparam int SLOTS      = 3 * LANES;
  localparam int GROUP_BITS = 16 * SLOTS;

  // f[16] is the only tap that is not 0 after reset
  localparam int MAIN_GROUP = 16 / LANES;
  localparam int MAIN_BIT   = 16 * (16 % LANES) + 14;

  // Each tap group has a bank of its own. The one-hot pointer names the bank
  // that the lanes read; the bank after it is the one being stepped. The
  // pointer moves on every update and every chain word, so that between runs
  // it rests on the last bank. Slots below LANES are feedforward taps, the
  // rest feedback taps.
  logic [GROUP_BITS-1:0] bank [CYCLES];
  logic [CYCLES-1:0]     pointer;
  logic [CYCLES-1:0]     pointer_next;
  logic [GROUP_BITS-1:0] read_group;
  logic [GROUP_BITS-1:0] update_group;
  logic [GROUP_BITS-1:0] stepped;
  logic [GROUP_BITS-1:0] chain_top;
  logic [GROUP_BITS-1:0] bank_next;

  assign pointer_next = {pointer[CYCLES-2:0], pointer[CYCLES-1]};

  // The pointer stays on the free clock, so that a reset without a clock
  // edge at the gates still leaves it on the last bank.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pointer <= CYCLES'(1) << (CYCLES - 1);
    else if (update | chain_shift)
      pointer <= pointer_next;
  end

  // A chain word in an update cycle would load the chain into the stepped
  // bank and lose the update, so the context control must keep them apart.
  // The check starts with the first reset, since the state before it is
  // arbitrary. Only the assertion reads reset_seen, and synthesis drops it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;
    else if (reset_seen)
      assert (!(update && chain_shift))
        else $error("tap update and chain word in the same cycle");

  // read and update selection
  always_comb begin
    read_group   = '0;
    update_group = '0;
    for (int g = 0; g < CYCLES; g++) begin
      read_group   = read_group | ({GROUP_BITS{pointer[g]}} & bank[g]);
      update_group = update_group | ({GROUP_BITS{pointer_next[g]}} & bank[g]);
    end
  end

  always_comb begin
    for (int s = 0; s < LANES; s++)
      read_ff[s] = read_group[16*s +: 16];
    for (int s = 0; s < 2 * LANES; s++)
      read_fb[s] = read_group[16*(LANES+s) +: 16];
  end

  // sign-error step
  function automatic logic signed [15:0] step_tap(
    input logic signed [15:0] tap,
    input logic signed [9:0]  step,
    input logic               round,
    input logic               down
  );
    logic signed [16:0] sum;
    sum = 17'(tap) + (down ? ~17'(step) : 17'(step)) + 17'(down ^ round);
    if (sum > 17'sd32767)
      return 16'sd32767;
    else if (sum < -17'sd32768)
      return -16'sd32768;
    else
      return sum[15:0];
  endfunction

  always_comb begin
    for (int s = 0; s < LANES; s++)
      stepped[16*s +: 16] = step_tap(update_group[16*s +: 16], step_ff[s], round_ff[s], step_down);
    for (int s = 0; s < 2 * LANES; s++)
      stepped[16*(LANES+s) +: 16] = step_tap(update_group[16*(LANES+s) +: 16], step_fb[s], round_fb[s],
                                             step_down);
  end

  // Context chain. Bit i of every bank is on chain bit i % 64. A chain word
  // takes the read bank down by 64 bits, with the chain input on top, and
  // the pointer then moves on, so the words leave and enter in the order of
  // a ring that turns once a word. The chain never passes the adder.
  always_comb begin
    for (int i = 0; i < GROUP_BITS; i++)
      chain_top[i] = (i + 64 < GROUP_BITS) ? read_group[i+64] : chain_in[i%64];
  end

  assign chain_out = read_group[63:0];
  assign bank_next = chain_shift ? chain_top : stepped;

  // Each bank is clocked only when it is stepped or takes a chain word.
  // update and chain_shift are never asserted together.
  for (genvar g = 0; g < CYCLES; g++) begin : g_bank
    logic                  enable;
    logic                  bank_clk;
    logic [GROUP_BITS-1:0] taps;

    assign enable = (update & pointer_next[g]) | (chain_shift & pointer[g]);

    clock_gate u_gate (
      .clk        (clk),
      .enable     (enable),
      .test_enable(test_enable),
      .gated_clk  (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        taps <= '0;
        if (g == MAIN_GROUP)
          taps[MAIN_BIT] <= 1'b1;
      end else
        taps <= bank_next;
    end

    assign bank[g] = taps;
  end

endmodule
