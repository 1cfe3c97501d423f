--- a/rtl/frame_queue.sv
+++ b/rtl/frame_queue.sv
@@ -20,6 +20,9 @@
   logic             pop_taken;
   logic             push_taken;
   logic             error;
+  logic             error_held;
+  logic             error_sent;
+  logic             send;
 
   assign empty = count == 3'd0;
   assign full = count == 3'd4;
@@ -31,12 +34,18 @@
   assign push_taken = fq_push & (~full | pop_taken);
   assign error = (pop & empty) | (fq_push & ~push_taken);
 
+  // the toggle changes at most every other cycle; an error in the cycle
+  // after a change waits one cycle and shares the next change
+  assign send = (error | error_held) & ~error_sent;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       read_pointer <= 2'd0;
       write_pointer <= 2'd0;
       count <= 3'd0;
       queue_err_toggle <= 1'b0;
+      error_held <= 1'b0;
+      error_sent <= 1'b0;
     end else begin
       if (pop_taken) begin
         read_pointer <= read_pointer + 2'd1;
@@ -49,9 +59,11 @@
       end else if (pop_taken & ~push_taken) begin
         count <= count - 3'd1;
       end
-      if (error) begin
+      if (send) begin
         queue_err_toggle <= ~queue_err_toggle;
       end
+      error_held <= (error | error_held) & error_sent;
+      error_sent <= send;
     end
   end
 
