`timescale 1ns/1ps

module tap_banks_tb;

  parameter int LANES = 6;

  localparam int CYCLES     = 24 / LANES;
  localparam int SLOTS      = 3 * LANES;
  localparam int FB_SLOTS   = 2 * LANES;
  localparam int GROUP_BITS = 16 * SLOTS;
  localparam int CTX_WORDS  = demod_pkg::DFE_CTX_WORDS;
  localparam int RUNS       = 4000;

  // f[16] after reset, and the chain lane that carries it
  localparam int MAIN_GROUP = 16 / LANES;
  localparam int MAIN_BIT   = 16 * (16 % LANES) + 14;
  localparam int MAIN_LANE  = MAIN_BIT % 64;

  // inputs change this long after a rising edge
  localparam real DRIVE_NS = 1.0;

  logic                      clk;
  logic                      rst_n;
  logic                      update;
  logic                      step_down;
  logic signed [9:0]         step_ff [LANES];
  logic signed [9:0]         step_fb [FB_SLOTS];
  logic [LANES-1:0]          round_ff;
  logic [FB_SLOTS-1:0]       round_fb;
  logic                      chain_shift;
  logic [63:0]               chain_in;

  logic [63:0]               chain_out;
  logic signed [15:0]        read_ff [LANES];
  logic signed [15:0]        read_fb [FB_SLOTS];
  logic [63:0]               ring_chain_out;
  logic signed [15:0]        ring_read_ff [LANES];
  logic signed [15:0]        ring_read_fb [FB_SLOTS];

  dfe_tap_file #(
    .LANES(LANES)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable(1'b0),
    .update     (update),
    .step_down  (step_down),
    .step_ff    (step_ff),
    .step_fb    (step_fb),
    .round_ff   (round_ff),
    .round_fb   (round_fb),
    .chain_shift(chain_shift),
    .chain_in   (chain_in),
    .chain_out  (chain_out),
    .read_ff    (read_ff),
    .read_fb    (read_fb)
  );

  // the ring turns on every update and every chain word, as in the 1.1 core
  logic ring_clk;

  clock_gate u_ring_gate (
    .clk        (clk),
    .enable     (update | chain_shift),
    .test_enable(1'b0),
    .gated_clk  (ring_clk)
  );

  tap_ring_reference #(
    .LANES(LANES)
  ) u_reference (
    .clk        (ring_clk),
    .rst_n      (rst_n),
    .step_down  (step_down),
    .step_ff    (step_ff),
    .step_fb    (step_fb),
    .round_ff   (round_ff),
    .round_fb   (round_fb),
    .chain_shift(chain_shift),
    .chain_in   (chain_in),
    .chain_out  (ring_chain_out),
    .read_ff    (ring_read_ff),
    .read_fb    (ring_read_fb)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  typedef enum int {OUTPUTS, RESET_TAPS, ONE_HOT, APART} check_t;
  localparam int CHECKS = 4;
  localparam string CHECK_NAME [CHECKS] = '{"outputs against the ring", "taps after reset and restart",
                                            "one-hot pointer", "update apart from chain_shift"};

  int failures [CHECKS];
  int errors;
  int cycles_compared;
  int updates;
  int chain_words;
  int reset_checks;
  int limit_reads;

  function automatic string tap_name(int group, int slot);
    if (slot < LANES)
      return $sformatf("f[%0d]", group * LANES + slot);
    return $sformatf("b[%0d]", ((group + 1) % CYCLES) * FB_SLOTS + slot - LANES + 1);
  endfunction

  function automatic void fail(check_t check, string message);
    errors++;
    failures[check]++;
    if (failures[check] <= 10)
      $display("FAIL %0t: %s", $time, message);
  endfunction

  // outputs against the ring, and the two rules that make them equal
  always @(negedge clk) begin
    for (int i = 0; i < LANES; i++)
      if (read_ff[i] !== ring_read_ff[i])
        fail(OUTPUTS, $sformatf("read_ff[%0d] %0d, ring %0d", i, read_ff[i], ring_read_ff[i]));
    for (int q = 0; q < FB_SLOTS; q++)
      if (read_fb[q] !== ring_read_fb[q])
        fail(OUTPUTS, $sformatf("read_fb[%0d] %0d, ring %0d", q, read_fb[q], ring_read_fb[q]));
    for (int i = 0; i < LANES; i++)
      if (read_ff[i] == 16'sh7fff || read_ff[i] == -16'sh8000)
        limit_reads++;
    if (chain_out !== ring_chain_out)
      fail(OUTPUTS, $sformatf("chain_out %h, ring %h", chain_out, ring_chain_out));
    if (!$onehot(dut.pointer))
      fail(ONE_HOT, $sformatf("pointer %b not one-hot", dut.pointer));
    if (update && chain_shift)
      fail(APART, "update and chain_shift both asserted");
    cycles_compared++;
  end

  // the chain word that puts f[16] back in place. Word w is written into
  // bank (w + CYCLES - 1) % CYCLES at the top and moves down 64 bits with
  // every later word into that bank.
  function automatic int restart_word();
    int entry;
    entry = GROUP_BITS - 64 + ((MAIN_LANE - GROUP_BITS) % 64 + 64) % 64;
    for (int w = 0; w < CTX_WORDS; w++)
      if ((w + CYCLES - 1) % CYCLES == MAIN_GROUP && (CTX_WORDS - 1 - w) / CYCLES == (entry - MAIN_BIT) / 64)
        return w;
    return -1;
  endfunction

  // stimulus
  task automatic next_cycle();
    @(posedge clk);
    #(DRIVE_NS);
  endtask

  task automatic random_steps();
    for (int i = 0; i < LANES; i++)
      step_ff[i] = 10'($urandom);
    for (int q = 0; q < FB_SLOTS; q++)
      step_fb[q] = 10'($urandom);
    round_ff  = LANES'($urandom);
    round_fb  = FB_SLOTS'($urandom);
    step_down = 1'($urandom);
  endtask

  task automatic zero_steps();
    for (int i = 0; i < LANES; i++)
      step_ff[i] = '0;
    for (int q = 0; q < FB_SLOTS; q++)
      step_fb[q] = '0;
    round_ff  = '0;
    round_fb  = '0;
    step_down = 1'($urandom);
  endtask

  // Idle cycles carry random steps and chain data, which a bank that is
  // clocked without its enable would take.
  task automatic idle(int count);
    repeat (count) begin
      update      = 1'b0;
      chain_shift = 1'b0;
      random_steps();
      chain_in = {$urandom, $urandom};
      next_cycle();
    end
  endtask

  // a run of whole symbols, or one that pushes every tap into a limit
  task automatic update_run(bit push);
    int count;
    bit down;
    count = CYCLES * (push ? $urandom_range(80, 64) : $urandom_range(12, 1));
    down  = 1'($urandom);
    for (int u = 0; u < count; u++) begin
      if ($urandom_range(3, 0) == 0)
        idle($urandom_range(3, 1));
      update      = 1'b1;
      chain_shift = 1'b0;
      random_steps();
      if (push) begin
        for (int i = 0; i < LANES; i++)
          step_ff[i] = 10'sd511;
        for (int q = 0; q < FB_SLOTS; q++)
          step_fb[q] = 10'sd511;
        step_down = down;
      end
      chain_in = {$urandom, $urandom};
      next_cycle();
      updates++;
    end
    update = 1'b0;
  endtask

  // A chain holds the steps at 0, as the core does between runs, because
  // the ring still steps its read position while the chain shifts.
  task automatic chain(bit restart);
    int main_word;
    main_word = restart_word();
    for (int w = 0; w < CTX_WORDS; w++) begin
      if (!restart && $urandom_range(3, 0) == 0)
        idle($urandom_range(3, 1));
      update      = 1'b0;
      chain_shift = 1'b1;
      zero_steps();
      if (restart)
        chain_in = (w == main_word) ? 64'd1 << MAIN_LANE : 64'd0;
      else
        chain_in = {$urandom, $urandom};
      next_cycle();
      chain_words++;
    end
    chain_shift = 1'b0;
  endtask

  task automatic check_reset_taps(string when);
    logic signed [15:0] expected;
    logic signed [15:0] tap;
    for (int g = 0; g < CYCLES; g++)
      for (int s = 0; s < SLOTS; s++) begin
        tap      = dut.bank[g][16*s +: 16];
        expected = (g == MAIN_GROUP && s == MAIN_BIT / 16) ? 16'sd16384 : 16'sd0;
        if (tap !== expected)
          fail(RESET_TAPS, $sformatf("%s = %0d after %s, expected %0d", tap_name(g, s), tap, when, expected));
      end
    reset_checks++;
  endtask

  initial begin
    errors           = 0;
    failures         = '{default: 0};
    cycles_compared  = 0;
    updates          = 0;
    chain_words      = 0;
    reset_checks = 0;
    limit_reads      = 0;
    update           = 1'b0;
    chain_shift      = 1'b0;
    chain_in         = '0;
    zero_steps();

    if (restart_word() < 0)
      $fatal(1, "no chain word puts f[16] back at LANES=%0d", LANES);

    // a falling edge, so that two-state simulation applies the reset too
    rst_n = 1'b1;
    #(DRIVE_NS);
    rst_n = 1'b0;
    repeat (3) next_cycle();
    rst_n = 1'b1;
    check_reset_taps("reset");
    idle(2);

    for (int run = 0; run < RUNS; run++) begin
      // a reset between edges, halfway
      if (run == RUNS / 2) begin
        #2;
        rst_n = 1'b0;
        next_cycle();
        next_cycle();
        rst_n = 1'b1;
        check_reset_taps("a second reset");
      end

      case ($urandom_range(19, 0))
        0, 1, 2, 3, 4, 5, 6, 7, 8, 9: update_run(1'b0);
        10:                           update_run(1'b1);
        11, 12, 13, 14, 15:           chain(1'b0);
        16, 17: begin
          chain(1'b1);
          check_reset_taps("a restart chain");
        end
        default:                      idle($urandom_range(8, 1));
      endcase
    end
    idle(4);

    if (errors == 0)
      $display("PASS tap_banks_tb LANES=%0d: %0d cycles compared, %0d updates, %0d chain words, reset taps checked %0d times, %0d feedforward reads at a limit",
               LANES, cycles_compared, updates, chain_words, reset_checks, limit_reads);
    else begin
      for (int c = 0; c < CHECKS; c++)
        if (failures[c] != 0)
          $display("FAIL %s: %0d errors", CHECK_NAME[c], failures[c]);
      $fatal(1, "tap_banks_tb LANES=%0d: %0d mismatches in %0d cycles", LANES, errors, cycles_compared);
    end
    $finish;
  end

endmodule
