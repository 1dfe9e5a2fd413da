--- a/rtl/fde_revision.sv
+++ b/rtl/fde_revision.sv
@@ -4,7 +4,7 @@
   output logic [REVISION_W-1:0] revision
 );
 
-  localparam logic [3:0] REVISION = 4'd0;
+  localparam logic [3:0] REVISION = 4'd1;
 
   // Each bit is a tie pair and a buffer in one row, and the buffer input is wired to the tie of
   // the bit's value. A later revision then moves that one short net in V1 and M2 alone.
