diff --git a/rtl/eq_egress.sv b/rtl/eq_egress.sv
index 0c940ec..867c03f 100644
--- a/rtl/eq_egress.sv
+++ b/rtl/eq_egress.sv
@@ -116,8 +116,14 @@ module eq_egress (
     end
   end
 
+  // The FIFO holds the reversal buffer's two's complement code. The port takes
+  // sign and magnitude, so the magnitude bits are turned back for a decided 1.
+  logic [5:2] fifo_word;
+
+  assign fifo_word = fifo[read_pointer][5:2];
+
   always_ff @(posedge clk) begin
-    dout_llr <= fifo[read_pointer];
+    dout_llr <= {fifo_word[5], fifo_word[4:2] ^ {3{fifo_word[5]}}, 2'b11};
   end
 
   fifo_bound: assert property (@(posedge clk) disable iff (reset) fifo_count <= 4'd8);
diff --git a/rtl/eq_ingress.sv b/rtl/eq_ingress.sv
index 65fa581..e27ba88 100644
--- a/rtl/eq_ingress.sv
+++ b/rtl/eq_ingress.sv
@@ -141,6 +141,7 @@ module eq_ingress (
   logic payload_last;
   logic register_stage;
   logic extension_set;
+  logic beat_ignored;         // reserved beat or unknown command
 
   assign payload_last = payload_index == 4'd15;
 
@@ -156,6 +157,7 @@ module eq_ingress (
     payload_write = 1'b0;
     register_stage = 1'b0;
     extension_set = 1'b0;
+    beat_ignored = 1'b0;
 
     if (head_valid) begin
       case (head_tag)
@@ -196,15 +198,16 @@ module eq_ingress (
               header_push_barrier = 1'b1;
             end
           end else begin
-            packet_close = packet_open;
             case (head_opcode)
               OPCODE_CONTEXT: begin
+                packet_close = packet_open;
                 if (!staging_full) begin
                   beat_pop = 1'b1;
                   collect_start = 1'b1;
                 end
               end
               OPCODE_REGISTER: begin
+                packet_close = packet_open;
                 if (!staging_full && header_room) begin
                   beat_pop = 1'b1;
                   register_stage = 1'b1;
@@ -214,13 +217,15 @@ module eq_ingress (
               end
               default: begin
                 beat_pop = 1'b1;
+                beat_ignored = 1'b1;
               end
             endcase
           end
         end
 
-        default: begin
+        TAG_RESERVED: begin
           beat_pop = 1'b1;
+          beat_ignored = 1'b1;
         end
 
       endcase
@@ -255,12 +260,12 @@ module eq_ingress (
   end
 
   // LENGTH EXTENSION
-  // Any beat other than a reserved one consumes a pending extension.
+  // Any beat other than a reserved one or an unknown command consumes a pending extension.
 
   always_ff @(posedge clk) begin
     if (reset) begin
       extension_valid <= 1'b0;
-    end else if (beat_pop && head_tag != TAG_RESERVED) begin
+    end else if (beat_pop && !beat_ignored) begin
       extension_valid <= extension_set;
     end
   end
