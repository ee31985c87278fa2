deliberate test bug: an unknown command closes the open packet and discards a pending length extension again,
as before ECO 1

--- a/rtl/eq_ingress.sv
+++ b/rtl/eq_ingress.sv
@@ -216,8 +216,8 @@
                 end
               end
               default: begin
+                packet_close = packet_open;
                 beat_pop = 1'b1;
-                beat_ignored = 1'b1;
               end
             endcase
           end
