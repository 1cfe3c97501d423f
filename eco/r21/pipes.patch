--- a/rtl/nco_mixer.sv
+++ b/rtl/nco_mixer.sv
@@ -42,12 +42,16 @@
   logic [31:0] offset2 [1:2];
   logic [31:0] increment2;
   logic [31:0] pair2;
+  logic [127:0] stage2_next;
+  logic         stage2_still;
 
   logic        valid3;
   logic        start3;
   logic [63:0] data3;
   logic [31:0] offset3 [1:3];
   logic [31:0] advance3;
+  logic [127:0] stage3_next;
+  logic         stage3_still;
   logic [31:0] phase;
   logic [31:0] phase_base;
   logic [31:0] phase_sample [4];
@@ -182,12 +186,24 @@
     end
   end
 
+  // The offsets follow freq_high and switch_freq, which seldom move, so they
+  // load only when their next value differs. An unknown compare loads, as the
+  // plain register would.
+  assign stage2_next = {increment[0], increment[0] + increment[1], increment[2], increment[2] + increment[3]};
+
+  always_comb begin
+    if (stage2_next == {offset2[1], offset2[2], increment2, pair2}) begin
+      stage2_still = 1'b1;
+    end else begin
+      stage2_still = 1'b0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     data2 <= data1;
-    offset2[1] <= increment[0];
-    offset2[2] <= increment[0] + increment[1];
-    increment2 <= increment[2];
-    pair2 <= increment[2] + increment[3];
+    if (!stage2_still) begin
+      {offset2[1], offset2[2], increment2, pair2} <= stage2_next;
+    end
   end
 
   // stage 3: sample offsets and group advance
@@ -201,12 +217,21 @@
     end
   end
 
+  assign stage3_next = {offset2[1], offset2[2], offset2[2] + increment2, offset2[2] + pair2};
+
+  always_comb begin
+    if (stage3_next == {offset3[1], offset3[2], offset3[3], advance3}) begin
+      stage3_still = 1'b1;
+    end else begin
+      stage3_still = 1'b0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     data3 <= data2;
-    offset3[1] <= offset2[1];
-    offset3[2] <= offset2[2];
-    offset3[3] <= offset2[2] + increment2;
-    advance3 <= offset2[2] + pair2;
+    if (!stage3_still) begin
+      {offset3[1], offset3[2], offset3[3], advance3} <= stage3_next;
+    end
   end
 
   // stage 4: phase accumulator and sample phases
--- a/rtl/resampler.sv
+++ b/rtl/resampler.sv
@@ -94,12 +94,16 @@
 
   // step pipeline
   logic [2:0]  flag_pipe [STAGES];
+  logic [3*STAGES-4:0] flag_later;
+  logic [3*STAGES-4:0] flag_earlier;
+  logic        flag_still;
   logic        s1_closing;
   logic [55:0] s1_phase;
   logic [45:0] s1_delta;
   logic [47:0] s1_delta_triple;
   logic [2:0]  s1_window;
   logic [15:0] s1_w;
+  logic        s1_still;
   logic [28:0] low_one;
   logic [28:0] low_two;
   logic [28:0] low_three;
@@ -109,10 +113,15 @@
   logic [19:0] s2_triple_high;
   logic [3:1]  s2_carry;
   logic [2:0]  s2_window;
+  logic [56:0] s2_next;
+  logic        s2_still;
   logic [28:0] high_one;
   logic [28:0] high_two;
   logic [28:0] high_three;
   logic [2:0]  select_pipe [5][4];
+  logic [47:0] select_later;
+  logic [47:0] select_earlier;
+  logic        select_still;
   logic [7:0]  fraction_pipe [5][4];
 
   // window and taps
@@ -413,6 +422,20 @@
 
   // stage 1: step registers
   // flag_pipe carries valid, first and last of each step down to the output.
+  // Past stage 0 it shifts only while two neighbouring stages differ, since a
+  // shift of equal stages changes nothing.
+  always_comb begin
+    for (int i = 1; i < STAGES; i++) begin
+      flag_later[3*i-3 +: 3] = flag_pipe[i];
+      flag_earlier[3*i-3 +: 3] = flag_pipe[i-1];
+    end
+    if (flag_later == flag_earlier) begin
+      flag_still = 1'b1;
+    end else begin
+      flag_still = 1'b0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       for (int i = 0; i < STAGES; i++) begin
@@ -421,19 +444,33 @@
       s1_closing <= 1'b0;
     end else begin
       flag_pipe[0] <= {produce, produce && (frame_step == 12'd0), produce && (frame_step == 12'd4095)};
-      for (int i = 1; i < STAGES; i++) begin
-        flag_pipe[i] <= flag_pipe[i-1];
+      if (!flag_still) begin
+        for (int i = 1; i < STAGES; i++) begin
+          flag_pipe[i] <= flag_pipe[i-1];
+        end
       end
       s1_closing <= produce && (frame_step == 12'd4032) && pending;
     end
   end
 
+  // The step and its triple move only at a start, at a frame end or under a
+  // ramp, so they and their stage 2 halves load only when they differ.
+  always_comb begin
+    if ({delta, delta_triple} == {s1_delta, s1_delta_triple}) begin
+      s1_still = 1'b1;
+    end else begin
+      s1_still = 1'b0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     s1_phase <= phase;
-    s1_delta <= delta;
-    s1_delta_triple <= delta_triple;
     s1_window <= 3'(4'd10 - level);
     s1_w <= {step_count[13:0], 2'd0} + 16'd7 - {12'd0, level};
+    if (!s1_still) begin
+      s1_delta <= delta;
+      s1_delta_triple <= delta_triple;
+    end
   end
 
   // stage 2: low halves of the output positions
@@ -441,13 +478,23 @@
   assign low_two = {1'b0, s1_phase[27:0]} + {1'b0, s1_delta[26:0], 1'b0};
   assign low_three = {1'b0, s1_phase[27:0]} + {1'b0, s1_delta_triple[27:0]};
 
+  assign s2_next = {s1_delta[45:28], s1_delta[45:27], s1_delta_triple[47:28]};
+
+  always_comb begin
+    if (s2_next == {s2_single_high, s2_double_high, s2_triple_high}) begin
+      s2_still = 1'b1;
+    end else begin
+      s2_still = 1'b0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     s2_phase_high <= s1_phase[55:28];
-    s2_single_high <= s1_delta[45:28];
-    s2_double_high <= s1_delta[45:27];
-    s2_triple_high <= s1_delta_triple[47:28];
     s2_carry <= {low_three[28], low_two[28], low_one[28]};
     s2_window <= s1_window;
+    if (!s2_still) begin
+      {s2_single_high, s2_double_high, s2_triple_high} <= s2_next;
+    end
   end
 
   // stage 3: tap offsets and fractions, then a wait for the mixer
@@ -455,6 +502,23 @@
   assign high_two = {1'b0, s2_phase_high} + {10'd0, s2_double_high} + {28'd0, s2_carry[2]};
   assign high_three = {1'b0, s2_phase_high} + {9'd0, s2_triple_high} + {28'd0, s2_carry[3]};
 
+  // The select pipe shifts as the flag pipe does. Its compares are written so
+  // that an unknown shifts, or a simulation from unknowns would keep values
+  // that the plain pipe flushes.
+  always_comb begin
+    for (int i = 1; i < 5; i++) begin
+      for (int j = 0; j < 4; j++) begin
+        select_later[12*i+3*j-12 +: 3] = select_pipe[i][j];
+        select_earlier[12*i+3*j-12 +: 3] = select_pipe[i-1][j];
+      end
+    end
+    if (select_later == select_earlier) begin
+      select_still = 1'b1;
+    end else begin
+      select_still = 1'b0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     select_pipe[0][0] <= s2_window - 3'd1;
     select_pipe[0][1] <= s2_window - 3'd1 + {2'd0, high_one[28]};
@@ -465,9 +529,13 @@
     fraction_pipe[0][2] <= high_two[27:20];
     fraction_pipe[0][3] <= high_three[27:20];
     for (int i = 1; i < 5; i++) begin
-      select_pipe[i] <= select_pipe[i-1];
       fraction_pipe[i] <= fraction_pipe[i-1];
     end
+    if (!select_still) begin
+      for (int i = 1; i < 5; i++) begin
+        select_pipe[i] <= select_pipe[i-1];
+      end
+    end
   end
 
   // sample window, groups k-1, k and k+1
