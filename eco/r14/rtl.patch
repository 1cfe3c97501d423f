--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -43,7 +43,7 @@
 
   localparam logic [1:0]  OKAY = 2'b00;
   localparam logic [1:0]  SLVERR = 2'b10;
-  localparam logic [31:0] ID_VALUE = 32'h5144_5401;
+  localparam logic [31:0] ID_VALUE = 32'h5144_5402;
 
   // word addresses
   localparam logic [9:0] ADDR_ID = 10'h000;
@@ -111,6 +111,7 @@
   logic [3:0]  sticky;
   logic        align_err_seen;
   logic [3:0]  overflow_seen;
+  logic [3:0]  lane_overflow;
   logic        ramp_limit_seen;
   logic        queue_err_seen;
   logic        irq_reg;
@@ -120,6 +121,8 @@
   logic        commit_now;
   logic [3:0]  sticky_set;
   logic [3:0]  sticky_clear;
+  logic [3:0]  lane_overflow_set;
+  logic [3:0]  lane_overflow_clear;
   logic [31:0] byte_mask;
   logic        apply_event;
 
@@ -180,11 +183,13 @@
 
   assign commit_now = write_now & (aw_addr == ADDR_COMMIT) & ~pending;
   assign sticky_clear = (write_now && aw_addr == ADDR_STATUS && w_strb[1]) ? w_data[11:8] : 4'b0000;
+  assign lane_overflow_clear = (write_now && aw_addr == ADDR_STATUS && w_strb[1]) ? w_data[15:12] : 4'b0000;
 
   // sticky events
   assign apply_event = apply_toggle ^ apply_seen;
   assign sticky_set[0] = align_err_toggle ^ align_err_seen;
-  assign sticky_set[1] = |(overflow_toggle ^ overflow_seen);
+  assign lane_overflow_set = overflow_toggle ^ overflow_seen;
+  assign sticky_set[1] = |lane_overflow_set;
   assign sticky_set[2] = ramp_limit_toggle ^ ramp_limit_seen;
   assign sticky_set[3] = queue_err_toggle ^ queue_err_seen;
 
@@ -209,6 +214,15 @@
     end
   end
 
+  // overflow by lane, no interrupt enable of its own
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      lane_overflow <= '0;
+    end else begin
+      lane_overflow <= (lane_overflow & ~lane_overflow_clear) | lane_overflow_set;
+    end
+  end
+
   // control and shadow registers
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -321,6 +335,7 @@
         read_value[0] = locked;
         read_value[7:4] = lane_up;
         read_value[11:8] = sticky;
+        read_value[15:12] = lane_overflow;
         read_value[16] = pending;
       end
       ADDR_IRQ_ENABLE: begin
