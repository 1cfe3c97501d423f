--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -1,6 +1,7 @@
 module axi_regs (
   input  logic        clk,
   input  logic        rst,
+  input  logic        scan_en,
 
   input  logic [11:0] axi_awaddr,
   input  logic        axi_awvalid,
@@ -126,6 +127,22 @@
   logic [31:0] byte_mask;
   logic        apply_event;
 
+  // gated clocks
+  logic        aw_clock;
+  logic        w_clock;
+  logic        bresp_clock;
+  logic        ar_clock;
+  logic        read_clock;
+  logic        ctrl_clock;
+  logic        irq_enable_clock;
+  logic        nco_freq_clock;
+  logic        nco_ramp_clock;
+  logic        rs_step_clock;
+  logic        rs_ramp_clock;
+  logic        bin_offset_clock;
+  logic        int_length_clock;
+  logic        commit_clock;
+
   // write handshake
   assign aw_take = axi_awvalid & awready;
   assign w_take = axi_wvalid & wready;
@@ -141,26 +158,62 @@
       awready <= 1'b0;
       wready <= 1'b0;
       bvalid <= 1'b0;
-      bresp <= OKAY;
-      aw_addr <= '0;
-      w_data <= '0;
-      w_strb <= '0;
     end else begin
       aw_full <= aw_full_next;
       w_full <= w_full_next;
       awready <= ~aw_full_next & ~bvalid_next;
       wready <= ~w_full_next & ~bvalid_next;
       bvalid <= bvalid_next;
-      if (aw_take) begin
-        aw_addr <= axi_awaddr[11:2];
-      end
-      if (w_take) begin
-        w_data <= axi_wdata;
-        w_strb <= axi_wstrb;
-      end
-      if (write_now) begin
-        bresp <= write_error ? SLVERR : OKAY;
-      end
+    end
+  end
+
+  // write channel registers
+  // Each gate is also enabled by the reset, so the registers behind it clear at the
+  // same cfg_clk edge as the ungated ones.
+  clock_gate aw_gate (
+    .clk         (clk),
+    .enable      (aw_take | rst),
+    .test_enable (scan_en),
+    .gated_clk   (aw_clock)
+  );
+
+  always_ff @(posedge aw_clock) begin
+    if (rst) begin
+      aw_addr <= '0;
+    end else begin
+      aw_addr <= axi_awaddr[11:2];
+    end
+  end
+
+  clock_gate w_gate (
+    .clk         (clk),
+    .enable      (w_take | rst),
+    .test_enable (scan_en),
+    .gated_clk   (w_clock)
+  );
+
+  always_ff @(posedge w_clock) begin
+    if (rst) begin
+      w_data <= '0;
+      w_strb <= '0;
+    end else begin
+      w_data <= axi_wdata;
+      w_strb <= axi_wstrb;
+    end
+  end
+
+  clock_gate bresp_gate (
+    .clk         (clk),
+    .enable      (write_now | rst),
+    .test_enable (scan_en),
+    .gated_clk   (bresp_clock)
+  );
+
+  always_ff @(posedge bresp_clock) begin
+    if (rst) begin
+      bresp <= OKAY;
+    end else begin
+      bresp <= write_error ? SLVERR : OKAY;
     end
   end
 
@@ -224,50 +277,135 @@
   end
 
   // control and shadow registers
-  always_ff @(posedge clk) begin
+  clock_gate ctrl_gate (
+    .clk         (clk),
+    .enable      ((write_now && aw_addr == ADDR_CTRL) || rst),
+    .test_enable (scan_en),
+    .gated_clk   (ctrl_clock)
+  );
+
+  always_ff @(posedge ctrl_clock) begin
     if (rst) begin
       ctrl_lane_reset <= '0;
+    end else begin
+      ctrl_lane_reset <= (ctrl_lane_reset & ~byte_mask[3:0]) | (w_data[3:0] & byte_mask[3:0]);
+    end
+  end
+
+  clock_gate irq_enable_gate (
+    .clk         (clk),
+    .enable      ((write_now && aw_addr == ADDR_IRQ_ENABLE) || rst),
+    .test_enable (scan_en),
+    .gated_clk   (irq_enable_clock)
+  );
+
+  always_ff @(posedge irq_enable_clock) begin
+    if (rst) begin
       irq_enable <= '0;
+    end else begin
+      irq_enable <= (irq_enable & ~byte_mask[11:8]) | (w_data[11:8] & byte_mask[11:8]);
+    end
+  end
+
+  clock_gate nco_freq_gate (
+    .clk         (clk),
+    .enable      ((write_now && aw_addr == ADDR_NCO_FREQ) || rst),
+    .test_enable (scan_en),
+    .gated_clk   (nco_freq_clock)
+  );
+
+  always_ff @(posedge nco_freq_clock) begin
+    if (rst) begin
       nco_freq <= '0;
+    end else begin
+      nco_freq <= (nco_freq & ~byte_mask) | (w_data & byte_mask);
+    end
+  end
+
+  clock_gate nco_ramp_gate (
+    .clk         (clk),
+    .enable      ((write_now && aw_addr == ADDR_NCO_RAMP) || rst),
+    .test_enable (scan_en),
+    .gated_clk   (nco_ramp_clock)
+  );
+
+  always_ff @(posedge nco_ramp_clock) begin
+    if (rst) begin
       nco_ramp <= '0;
+    end else begin
+      nco_ramp <= (nco_ramp & ~byte_mask) | (w_data & byte_mask);
+    end
+  end
+
+  clock_gate rs_step_gate (
+    .clk         (clk),
+    .enable      ((write_now && aw_addr == ADDR_RS_STEP) || rst),
+    .test_enable (scan_en),
+    .gated_clk   (rs_step_clock)
+  );
+
+  always_ff @(posedge rs_step_clock) begin
+    if (rst) begin
       rs_step <= '0;
+    end else begin
+      rs_step <= (rs_step & ~byte_mask) | (w_data & byte_mask);
+    end
+  end
+
+  clock_gate rs_ramp_gate (
+    .clk         (clk),
+    .enable      ((write_now && aw_addr == ADDR_RS_RAMP) || rst),
+    .test_enable (scan_en),
+    .gated_clk   (rs_ramp_clock)
+  );
+
+  always_ff @(posedge rs_ramp_clock) begin
+    if (rst) begin
       rs_ramp <= '0;
+    end else begin
+      rs_ramp <= (rs_ramp & ~byte_mask) | (w_data & byte_mask);
+    end
+  end
+
+  clock_gate bin_offset_gate (
+    .clk         (clk),
+    .enable      ((write_now && aw_addr == ADDR_BIN_OFFSET) || rst),
+    .test_enable (scan_en),
+    .gated_clk   (bin_offset_clock)
+  );
+
+  always_ff @(posedge bin_offset_clock) begin
+    if (rst) begin
       bin_offset <= '0;
+    end else begin
+      bin_offset <= (bin_offset & ~byte_mask[13:0]) | (w_data[13:0] & byte_mask[13:0]);
+    end
+  end
+
+  clock_gate int_length_gate (
+    .clk         (clk),
+    .enable      ((write_now && aw_addr == ADDR_INT_LENGTH) || rst),
+    .test_enable (scan_en),
+    .gated_clk   (int_length_clock)
+  );
+
+  always_ff @(posedge int_length_clock) begin
+    if (rst) begin
       int_length_reg <= 24'd1;
-    end else if (write_now) begin
-      case (aw_addr)
-        ADDR_CTRL: begin
-          ctrl_lane_reset <= (ctrl_lane_reset & ~byte_mask[3:0]) | (w_data[3:0] & byte_mask[3:0]);
-        end
-        ADDR_IRQ_ENABLE: begin
-          irq_enable <= (irq_enable & ~byte_mask[11:8]) | (w_data[11:8] & byte_mask[11:8]);
-        end
-        ADDR_NCO_FREQ: begin
-          nco_freq <= (nco_freq & ~byte_mask) | (w_data & byte_mask);
-        end
-        ADDR_NCO_RAMP: begin
-          nco_ramp <= (nco_ramp & ~byte_mask) | (w_data & byte_mask);
-        end
-        ADDR_RS_STEP: begin
-          rs_step <= (rs_step & ~byte_mask) | (w_data & byte_mask);
-        end
-        ADDR_RS_RAMP: begin
-          rs_ramp <= (rs_ramp & ~byte_mask) | (w_data & byte_mask);
-        end
-        ADDR_BIN_OFFSET: begin
-          bin_offset <= (bin_offset & ~byte_mask[13:0]) | (w_data[13:0] & byte_mask[13:0]);
-        end
-        ADDR_INT_LENGTH: begin
-          int_length_reg <= (int_length_reg & ~byte_mask[23:0]) | (w_data[23:0] & byte_mask[23:0]);
-        end
-        default: begin
-        end
-      endcase
+    end else begin
+      int_length_reg <= (int_length_reg & ~byte_mask[23:0]) | (w_data[23:0] & byte_mask[23:0]);
     end
   end
 
   // committed set
-  always_ff @(posedge clk) begin
+  clock_gate commit_gate (
+    .clk         (clk),
+    .enable      (commit_now | rst),
+    .test_enable (scan_en),
+    .gated_clk   (commit_clock)
+  );
+
+  always_ff @(posedge commit_clock) begin
     if (rst) begin
       committed_nco_freq <= '0;
       committed_nco_ramp <= '0;
@@ -275,18 +413,26 @@
       committed_rs_ramp <= '0;
       committed_bin_offset <= '0;
       commit_flag <= 1'b0;
+    end else begin
+      committed_nco_freq <= nco_freq;
+      committed_nco_ramp <= nco_ramp;
+      committed_rs_step <= rs_step;
+      committed_rs_ramp <= rs_ramp;
+      committed_bin_offset <= bin_offset;
+      commit_flag <= ~commit_flag;
+    end
+  end
+
+  // pending stays on the plain clock because apply_event reads apply_toggle from
+  // the core domain
+  always_ff @(posedge clk) begin
+    if (rst) begin
       pending <= 1'b0;
     end else begin
       if (apply_event) begin
         pending <= 1'b0;
       end
       if (commit_now) begin
-        committed_nco_freq <= nco_freq;
-        committed_nco_ramp <= nco_ramp;
-        committed_rs_step <= rs_step;
-        committed_rs_ramp <= rs_ramp;
-        committed_bin_offset <= bin_offset;
-        commit_flag <= ~commit_flag;
         pending <= 1'b1;
       end
     end
@@ -303,20 +449,43 @@
       ar_full <= 1'b0;
       arready <= 1'b0;
       rvalid <= 1'b0;
-      rresp <= OKAY;
-      rdata <= '0;
-      ar_addr <= '0;
     end else begin
       ar_full <= ar_full_next;
       arready <= ~ar_full_next & ~rvalid_next;
       rvalid <= rvalid_next;
-      if (ar_take) begin
-        ar_addr <= axi_araddr[11:2];
-      end
-      if (read_now) begin
-        rdata <= read_value;
-        rresp <= read_error ? SLVERR : OKAY;
-      end
+    end
+  end
+
+  // read channel registers
+  clock_gate ar_gate (
+    .clk         (clk),
+    .enable      (ar_take | rst),
+    .test_enable (scan_en),
+    .gated_clk   (ar_clock)
+  );
+
+  always_ff @(posedge ar_clock) begin
+    if (rst) begin
+      ar_addr <= '0;
+    end else begin
+      ar_addr <= axi_araddr[11:2];
+    end
+  end
+
+  clock_gate read_gate (
+    .clk         (clk),
+    .enable      (read_now | rst),
+    .test_enable (scan_en),
+    .gated_clk   (read_clock)
+  );
+
+  always_ff @(posedge read_clock) begin
+    if (rst) begin
+      rdata <= '0;
+      rresp <= OKAY;
+    end else begin
+      rdata <= read_value;
+      rresp <= read_error ? SLVERR : OKAY;
     end
   end
 
--- a/rtl/quetzal_dts.sv
+++ b/rtl/quetzal_dts.sv
@@ -325,6 +325,7 @@
   axi_regs registers (
     .clk               (cfg_clk),
     .rst               (cfg_rst),
+    .scan_en           (scan_en),
     .axi_awaddr        (axi_awaddr),
     .axi_awvalid       (axi_awvalid),
     .axi_awready       (axi_awready),
