--- a/rtl/quetzal_dts.sv
+++ b/rtl/quetzal_dts.sv
@@ -224,12 +224,16 @@
     );
 
     // reset checks of the two halves
-    // Four core cycles are one lane period, so a read half held that long inside the
-    // write half's reset lets the write half take a clock edge in reset.
     write_held: assert property (@(posedge core_clk) lane_rd_rst[lane] |-> lane_wr_rst[lane]);
     entered_together: assert property (@(posedge core_clk) $rose(lane_wr_rst[lane]) |-> lane_rd_rst[lane]);
-    held_lane_period: assert property (@(posedge core_clk) $fell(lane_rd_rst[lane]) |->
-      $past(lane_rd_rst[lane], 2) && $past(lane_rd_rst[lane], 3) && $past(lane_rd_rst[lane], 4));
+
+    // the write half's reset as the last lane edge saw it, kept by an assertion's
+    // action; the read half leaves reset only at a core edge after a lane edge that
+    // saw the write half in reset, whatever the clock ratio
+    logic write_reset_seen;
+    reset_seen: assert property (@(posedge lane_clk[lane]) 1'b1) write_reset_seen = $sampled(lane_wr_rst[lane]);
+    edge_before_release: assert property (@(posedge core_clk) lane_rd_rst[lane] && !write_reset_seen |=>
+      lane_rd_rst[lane]);
     empty_until_write: assert property (@(posedge core_clk) !lane_rd_rst[lane] && lane_wr_rst[lane] |->
       lane_empty[lane]);
   end
--- a/rtl/reset_ctrl.sv
+++ b/rtl/reset_ctrl.sv
@@ -20,6 +20,7 @@
   logic             divider_hold;
   logic [3:0]       request;
   logic [3:0]       acknowledge;
+  logic [3:0]       cleared;
   logic [3:0]       source;
   logic [3:0]       settled;
   logic [3:0][SETTLE_BITS-1:0] settle;
@@ -80,13 +81,16 @@
   // lane reset handshake
   assign source = ~lane_up | lane_reset | ~settled;
 
-  sync_cell #(
+  // The acknowledge is the lane domain's word that it has cleared the write half
+  // at a lane edge. Its synchronizer is cleared while the request is low, so
+  // that no acknowledge of an earlier reset remains when a new request rises.
+  sync_clear #(
     .WIDTH (4)
   ) acknowledge_sync (
-    .clk (core_clk),
-    .rst (core_rst),
-    .d   (lane_wr_rst),
-    .q   (acknowledge)
+    .clk   (core_clk),
+    .clear (~request | {4{core_rst}}),
+    .d     (cleared),
+    .q     (acknowledge)
   );
 
   always_ff @(posedge core_clk) begin
@@ -103,6 +107,8 @@
 
   for (genvar lane = 0; lane < 4; lane++) begin : lane_domain
     logic lane_rst_async;
+    logic request_low;
+    logic not_cleared;
 
     assign lane_rst_async = pin_rst | request[lane];
 
@@ -111,6 +117,19 @@
       .rst_async (lane_rst_async),
       .rst_sync  (lane_wr_rst[lane])
     );
+
+    // cleared rises at the second lane edge of a request, when the write half's
+    // reset has been set for a whole lane period, so the write half is cleared
+    // at that edge. It falls at once when the request falls.
+    assign request_low = ~request[lane];
+
+    reset_sync cleared_sync (
+      .clk       (lane_clk[lane]),
+      .rst_async (request_low),
+      .rst_sync  (not_cleared)
+    );
+
+    assign cleared[lane] = ~not_cleared;
   end
 
 endmodule
--- a/rtl/sync_cell.sv
+++ b/rtl/sync_cell.sv
@@ -23,3 +23,32 @@
   assign q = stable;
 
 endmodule
+
+// a synchronizer whose bits are cleared one by one
+module sync_clear #(
+  parameter int WIDTH = 1
+) (
+  input  logic             clk,
+  input  logic [WIDTH-1:0] clear,
+  input  logic [WIDTH-1:0] d,
+  output logic [WIDTH-1:0] q
+);
+
+  logic [WIDTH-1:0] meta;
+  logic [WIDTH-1:0] stable;
+
+  always_ff @(posedge clk) begin
+    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
+      if (clear[bit_index]) begin
+        meta[bit_index] <= 1'b0;
+        stable[bit_index] <= 1'b0;
+      end else begin
+        meta[bit_index] <= d[bit_index];
+        stable[bit_index] <= meta[bit_index];
+      end
+    end
+  end
+
+  assign q = stable;
+
+endmodule
