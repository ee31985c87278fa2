deliberate test bug: the decoder port takes the FIFO's two's complement code again, as before ECO 1

--- a/rtl/eq_egress.sv
+++ b/rtl/eq_egress.sv
@@ -123,7 +123,7 @@
   assign fifo_word = fifo[read_pointer][5:2];
 
   always_ff @(posedge clk) begin
-    dout_llr <= {fifo_word[5], fifo_word[4:2] ^ {3{fifo_word[5]}}, 2'b11};
+    dout_llr <= fifo[read_pointer];
   end
 
   fifo_bound: assert property (@(posedge clk) disable iff (reset) fifo_count <= 4'd8);
