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

The RTL keeps release 1.0's shift and adds one where the bits shifted out
reach half a step (or pass it, for a negative sum). Written as the
Conventions' sum-first formula, the same function needed 1,592 new gates in
a trial ECO on the release 1.0 layout, because the shifter is rebuilt; in
this form the trial took 584.

Only the step registers' next-state logic in tsc_lms changes. No register is
added or removed, and no port, clock or timing exception changes.

Records. viana_tsc interface, Estimation, LMS update, and Conventions;
viana_tsc plan, Step exponents (the note on R >> mu under the table);
README, release 1.0, open list (offset rounding); design review, R25.

Apply to release 1.0's rtl/ with patch -p1; rtl/ holds the result.
Reverse it (patch -R -p1) to get release 1.0's RTL back.

diff --git a/rtl/tsc_lms.sv b/rtl/tsc_lms.sv
index dc504e1..c1c75d8 100644
--- a/rtl/tsc_lms.sv
+++ b/rtl/tsc_lms.sv
@@ -281,6 +281,20 @@ module tsc_lms (
     end
   endfunction
 
+  // nearest, ties away from zero: the floor shift, plus one where the bits shifted out reach half a step, or
+  // pass it on a negative value
+  function automatic logic signed [31:0] round_shift(input logic signed [31:0] value, input logic [4:0] shift);
+    logic signed [31:0] shifted;
+    logic [31:0] below;
+    logic half;
+    logic rest;
+    shifted = value >>> shift;
+    below = value & ~(32'hFFFF_FFFF << shift);
+    half = shift != 5'd0 && below[shift - 5'd1];
+    rest = (below & ~(32'd1 << (shift - 5'd1))) != 32'd0;
+    return shifted + 32'(half && (value >= 0 || rest));
+  endfunction
+
   function automatic logic [15:0] saturate16(input logic signed [18:0] value);
     if (value > 19'sd32767) begin
       return 16'h7FFF;
@@ -339,9 +353,9 @@ module tsc_lms (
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
