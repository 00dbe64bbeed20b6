--- a/rtl/band_finder.sv
+++ b/rtl/band_finder.sv
@@ -129,6 +129,10 @@
   end
 
   // frame ends wait here while a merge runs
+  // A frame that ends while another one waits has no complete line, because
+  // every table write lands within about 110 cycles of its frame end. It is
+  // an early frame or a detector-off frame, so it folds into the waiting one,
+  // and a detector-off frame among them frees every slot.
   logic pending;
   logic pending_error;
   logic pending_enabled;
@@ -147,7 +151,7 @@
   always_ff @(posedge gclk_edge) begin
     if (frame_end) begin
       pending_error <= frame_error;
-      pending_enabled <= frame_enabled;
+      pending_enabled <= frame_enabled & (pending_enabled | !pending | merge_start);
     end
   end
 
