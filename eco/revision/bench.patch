--- a/tb/fde_tb.sv
+++ b/tb/fde_tb.sv
@@ -511,9 +511,9 @@
           ring_held = {ring_register[RESTART_BIT], ring_register[49:0]};
         end
         CMD_CAPTURE: begin
-          ring_register = {7'h00, ring_held[50], capture_length, ring_held[49:0]};
+          ring_register = {4'd1, 3'h0, ring_held[50], capture_length, ring_held[49:0]};
           readback_expected = ring_register;
-          readback_other = {7'h00, ring_held[50], capture_other, ring_held[49:0]};
+          readback_other = {4'd1, 3'h0, ring_held[50], capture_other, ring_held[49:0]};
           readback_active = 1'b1;
           readback_bits = 0;
         end
