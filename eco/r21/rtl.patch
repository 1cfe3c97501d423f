--- a/rtl/acc_bank.sv
+++ b/rtl/acc_bank.sv
@@ -128,8 +128,12 @@
   end
 
   // old sum for read-out
+  // loaded only in the cycle after a read. the gather stage takes a bank's sum
+  // only in that cycle, so the value held in between never reaches spec_data.
   always_ff @(posedge clk) begin
-    old_sum <= select_bypass ? buffer_data : ram_data;
+    if (add_valid) begin
+      old_sum <= select_bypass ? buffer_data : ram_data;
+    end
   end
 
 endmodule
--- a/rtl/crossbar.sv
+++ b/rtl/crossbar.sv
@@ -40,9 +40,12 @@
     end
   end
 
+  // a bank's power is held unless the bank takes a bin
   always_ff @(posedge clk) begin
     for (int k = 0; k < 8; k++) begin
-      bank_power[k] <= power[lane[k][1:0]];
+      if (power_valid & ~lane[k][2]) begin
+        bank_power[k] <= power[lane[k][1:0]];
+      end
       bank_address[k] <= (3'(k) < base) ? next_row : row;
     end
   end
