--- a/rtl/lane_read.sv
+++ b/rtl/lane_read.sv
@@ -46,6 +46,7 @@
   logic                       holding;
   logic                       late_ready;
   logic                       advance;
+  logic                       reload;
 
   for (genvar slot = 0; slot < BUFFER_DEPTH; slot++) begin : unpack
     assign store[slot] = words[65*slot +: 65];
@@ -158,10 +159,20 @@
 
   // read register
   // Loaded only while the head word exists, so it never samples a word being written.
+  // A slot keeps its word while it is the head, so the word is loaded once, on the
+  // first cycle after reset, after an empty cycle or after the read pointer moved on.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      reload <= 1'b1;
+    end else begin
+      reload <= empty | advance;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       read_word <= '0;
-    end else if (!empty) begin
+    end else if (!empty && reload) begin
       read_word <= head;
     end
   end
