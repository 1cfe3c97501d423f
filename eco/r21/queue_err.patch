--- a/rtl/frame_queue.sv
+++ b/rtl/frame_queue.sv
@@ -20,6 +20,7 @@
   logic             pop_taken;
   logic             push_taken;
   logic             error;
+  logic             error_last;
 
   assign empty = count == 3'd0;
   assign full = count == 3'd4;
@@ -37,6 +38,7 @@
       write_pointer <= 2'd0;
       count <= 3'd0;
       queue_err_toggle <= 1'b0;
+      error_last <= 1'b0;
     end else begin
       if (pop_taken) begin
         read_pointer <= read_pointer + 2'd1;
@@ -49,9 +51,12 @@
       end else if (pop_taken & ~push_taken) begin
         count <= count - 3'd1;
       end
-      if (error) begin
+      // one toggle for a run of errors in consecutive cycles, so that the
+      // toggle changes at most once in a cfg_clk cycle
+      if (error & ~error_last) begin
         queue_err_toggle <= ~queue_err_toggle;
       end
+      error_last <= error;
     end
   end
 
