// release 1.1's tap file, kept as the reference for the tap banks
module tap_ring_reference #(
  parameter int LANES = 6
) (
  input  logic               clk,
  input  logic               rst_n,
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

  localparam int CYCLES        = 24 / LANES;
  localparam int SLOTS         = 3 * LANES;
  localparam int POSITION_BITS = 16 * SLOTS;

  // f[16] is the only tap that is not 0 after reset. It sits in group
  // 16 / LANES, which rests at ring position group + 1 between runs.
  localparam int MAIN_POSITION = (16 / LANES + 1) % CYCLES;
  localparam int MAIN_BIT      = 16 * (16 % LANES) + 14;

  // slots below LANES are feedforward taps, the rest feedback taps. The
  // clock runs only while the ring turns or the chain shifts.
  logic [POSITION_BITS-1:0] ring [CYCLES];
  logic [POSITION_BITS-1:0] stepped;
  logic [POSITION_BITS-1:0] chain_top;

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

  // sign-error step into the read position
  always_comb begin
    for (int s = 0; s < LANES; s++)
      stepped[16*s +: 16] = step_tap(ring[1][16*s +: 16], step_ff[s], round_ff[s], step_down);
    for (int s = 0; s < 2 * LANES; s++)
      stepped[16*(LANES+s) +: 16] = step_tap(ring[1][16*(LANES+s) +: 16], step_fb[s], round_fb[s], step_down);
  end

  always_comb begin
    for (int s = 0; s < LANES; s++)
      read_ff[s] = ring[0][16*s +: 16];
    for (int s = 0; s < 2 * LANES; s++)
      read_fb[s] = ring[0][16*(LANES+s) +: 16];
  end

  // context chain. Bit i of every position is on chain bit i % 64, and the
  // chain runs down the ring (position p + 1 into p) as the rotation does,
  // with the steps held at 0 while it shifts. Only the last position takes
  // its chain input apart: from position 0 of bit i + 64, or from outside.
  always_comb begin
    for (int i = 0; i < POSITION_BITS; i++)
      chain_top[i] = (i + 64 < POSITION_BITS) ? ring[0][i+64] : chain_in[i%64];
  end

  assign chain_out = ring[0][63:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < CYCLES; p++)
        ring[p] <= '0;
      ring[MAIN_POSITION][MAIN_BIT] <= 1'b1;
    end else begin
      ring[0] <= stepped;
      for (int p = 1; p < CYCLES - 1; p++)
        ring[p] <= ring[p+1];
      ring[CYCLES-1] <= chain_shift ? chain_top : ring[0];
    end
  end

endmodule
