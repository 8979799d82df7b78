Release 1.1 functional ECO: LMS updates rounded to nearest

Reason. Release 1.0 shifts each running sum by its step exponent with an
arithmetic shift (R >> mu), which rounds toward minus infinity. Every update
that should be a fraction of a step below zero moves the estimate down by a
whole step, so each estimate settles up to one step below its true value.
At the reset exponent a channel's OFFSET can rest up to 0.5 input LSB from
its true offset, twice the corrected word's resolution of a quarter LSB.

Change. The three updates use rnd(R, mu), nearest with ties away from zero
as the interface document's Conventions define it:

  DELAY  = min(max(DELAY + rnd(R_skew, mu_skew), 0), 65535)
  GAIN   = sat(GAIN - rnd(R_gain, mu_gain), 16)
  OFFSET = sat(OFFSET + rnd(R_off, mu_off), 16)

Only the step registers' next-state logic in tsc_lms changes. No register is
added or removed, and no port, clock or timing exception changes.

Records. viana_tsc interface, Estimation, LMS update, and Conventions;
viana_tsc plan, Step exponents (the note on R >> mu under the table);
README, release 1.0, open list (offset rounding); design review, R25.

Apply to release 1.0's rtl/ with patch -p1; rtl/ holds the result.
Reverse it (patch -R -p1) to get release 1.0's RTL back.

diff --git a/rtl/tsc_lms.sv b/rtl/tsc_lms.sv
index dc504e1..d3ecc76 100644
--- a/rtl/tsc_lms.sv
+++ b/rtl/tsc_lms.sv
@@ -281,6 +281,16 @@ module tsc_lms (
     end
   endfunction
 
+  // nearest, ties away from zero: shifted + half - (value < 0); the sum needs a 33rd bit
+  function automatic logic signed [31:0] round_shift(input logic signed [31:0] value, input logic [4:0] shift);
+    logic signed [32:0] half;
+    if (shift == 5'd0) begin
+      return value;
+    end
+    half = (33'sd1 <<< (shift - 5'd1)) - 33'(value < 0);
+    return 32'((33'(value) + half) >>> shift);
+  endfunction
+
   function automatic logic [15:0] saturate16(input logic signed [18:0] value);
     if (value > 19'sd32767) begin
       return 16'h7FFF;
@@ -339,9 +349,9 @@ module tsc_lms (
       if (update_valid) begin
         pipe_channel <= update_channel;
         pipe_frozen <= context_freeze[update_channel];
-        skew_step <= clamp18(signed'(update_skew) >>> context_mu_skew);
-        gain_step <= clamp18(signed'(update_gain) >>> context_mu_gain);
-        offset_step <= clamp18(signed'(update_offset) >>> context_mu_offset);
+        skew_step <= clamp18(round_shift(signed'(update_skew), context_mu_skew));
+        gain_step <= clamp18(round_shift(signed'(update_gain), context_mu_gain));
+        offset_step <= clamp18(round_shift(signed'(update_offset), context_mu_offset));
       end
 
       if (stage_add) begin
