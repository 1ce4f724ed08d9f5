diff --git a/rtl/idft_round.sv b/rtl/idft_round.sv
index 1ef575c..3bc6272 100644
--- a/rtl/idft_round.sv
+++ b/rtl/idft_round.sv
@@ -7,12 +7,15 @@ module idft_round (
 );
 
   // the half of the rounding is already in the sum, so the five fraction bits are cut and
-  // the rest saturates to 16 bits
+  // the rest saturates to 16 bits. A sum with no fraction bit set was a tie, whose lowest bit
+  // is cleared to round half to even
   function automatic logic signed [15:0] round_part(input logic signed [22:0] sum);
+    logic tie;
     if (sum[22:20] != {3{sum[22]}}) begin
       return sum[22] ? -16'sd32768 : 16'sd32767;
     end
-    return sum[20:5];
+    tie = sum[4:0] == 5'd0;
+    return {sum[20:6], sum[5] & !tie};
   endfunction
 
   always_ff @(posedge clk) begin
