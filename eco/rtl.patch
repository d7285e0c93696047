--- a/rtl/dfe_core.sv
+++ b/rtl/dfe_core.sv
@@ -196,16 +196,35 @@
   end
 
   // step sizes, 15 freezes
+  // The shifted term is rounded to nearest with ties away from zero, so that
+  // a sample and its negative move a tap by opposite steps. The rounding bit
+  // enters the tap adder as its carry.
+  function automatic logic round_up(
+    input logic signed [9:0] value,
+    input logic [3:0]        shift
+  );
+    logic signed [15:0] wide;
+    logic [15:0]        below_half;
+    wide       = 16'(value);
+    below_half = ((16'd1 << shift) - 16'd1) >> 1;
+    return (shift != 4'd0) && wide[shift-4'd1] && (|(wide & below_half) || !wide[15]);
+  endfunction
+
   logic signed [9:0]  step_ff [LANES];
   logic signed [9:0]  step_fb [FB_SLOTS];
+  logic [LANES-1:0]   round_ff;
+  logic [FB_SLOTS-1:0] round_fb;
   logic signed [9:0]  scaled_reference [FB_SLOTS];
 
   always_comb begin
-    for (int i = 0; i < LANES; i++)
-      step_ff[i] = (mu_ff == 4'd15) ? 10'sd0 : $signed(update_sample[i]) >>> mu_ff;
+    for (int i = 0; i < LANES; i++) begin
+      step_ff[i]  = (mu_ff == 4'd15) ? 10'sd0 : $signed(update_sample[i]) >>> mu_ff;
+      round_ff[i] = (mu_ff != 4'd15) && round_up($signed(update_sample[i]), mu_ff);
+    end
     for (int q = 0; q < FB_SLOTS; q++) begin
       scaled_reference[q] = {update_reference[q], 6'd0};
-      step_fb[q] = (mu_fb == 4'd15) ? 10'sd0 : scaled_reference[q] >>> mu_fb;
+      step_fb[q]  = (mu_fb == 4'd15) ? 10'sd0 : scaled_reference[q] >>> mu_fb;
+      round_fb[q] = (mu_fb != 4'd15) && round_up(scaled_reference[q], mu_fb);
     end
   end
 
@@ -221,6 +240,8 @@
     .step_down  (step_down),
     .step_ff    (step_ff),
     .step_fb    (step_fb),
+    .round_ff   (round_ff),
+    .round_fb   (round_fb),
     .chain_shift(chain_shift),
     .chain_in   (tap_chain_in),
     .chain_out  (ctx_out),
--- a/rtl/dfe_tap_file.sv
+++ b/rtl/dfe_tap_file.sv
@@ -6,6 +6,8 @@
   input  logic               step_down,
   input  logic signed [9:0]  step_ff [LANES],
   input  logic signed [9:0]  step_fb [2*LANES],
+  input  logic [LANES-1:0]   round_ff,
+  input  logic [2*LANES-1:0] round_fb,
   input  logic               chain_shift,
   input  logic [63:0]        chain_in,
   output logic [63:0]        chain_out,
@@ -31,10 +33,11 @@
   function automatic logic signed [15:0] step_tap(
     input logic signed [15:0] tap,
     input logic signed [9:0]  step,
+    input logic               round,
     input logic               down
   );
     logic signed [16:0] sum;
-    sum = down ? 17'(tap) - 17'(step) : 17'(tap) + 17'(step);
+    sum = 17'(tap) + (down ? ~17'(step) : 17'(step)) + 17'(down ^ round);
     if (sum > 17'sd32767)
       return 16'sd32767;
     else if (sum < -17'sd32768)
@@ -46,9 +49,9 @@
   // sign-error step into the read position
   always_comb begin
     for (int s = 0; s < LANES; s++)
-      stepped[16*s +: 16] = step_tap(ring[1][16*s +: 16], step_ff[s], step_down);
+      stepped[16*s +: 16] = step_tap(ring[1][16*s +: 16], step_ff[s], round_ff[s], step_down);
     for (int s = 0; s < 2 * LANES; s++)
-      stepped[16*(LANES+s) +: 16] = step_tap(ring[1][16*(LANES+s) +: 16], step_fb[s], step_down);
+      stepped[16*(LANES+s) +: 16] = step_tap(ring[1][16*(LANES+s) +: 16], step_fb[s], round_fb[s], step_down);
   end
 
   always_comb begin
