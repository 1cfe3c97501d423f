--- a/tb/quetzal_dts_tb.sv
+++ b/tb/quetzal_dts_tb.sv
@@ -24,12 +24,13 @@
   localparam logic [11:0] ADDR_INT_LENGTH = 12'h028;
   localparam logic [11:0] ADDR_FRAME_COUNT = 12'h02C;
   localparam logic [11:0] ADDR_SPECTRUM_COUNT = 12'h030;
-  localparam logic [31:0] ID_VALUE = 32'h5144_5401;
+  localparam logic [31:0] ID_VALUE = 32'h5144_5402;
 
   localparam int ALIGN_ERR = 0;
   localparam int OVERFLOW = 1;
   localparam int RAMP_LIMIT = 2;
   localparam int QUEUE_ERR = 3;
+  localparam int LANE_OVERFLOW = 12;
 
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -60,6 +61,13 @@
   logic [3:0] lane_drop = '0;
   longint stream_seed = 11;
 
+  // PHY clock faults. A fast period is two core periods and a stretch adds whole lane periods,
+  // so the lane edges keep their phase to core_clk. A burst puts the lane FAST_PERIODS / 2 words
+  // ahead, beyond the tolerated skew, and a stretch of as many lane periods brings it back.
+  localparam int FAST_PERIODS = 32;
+  int lane_fast[4] = '{0, 0, 0, 0};
+  int lane_stretch[4] = '{0, 0, 0, 0};
+
   // lane pins, after the shift-mode and vector feeds
   logic test_mode = 0;
   logic [3:0] pin_clk = '0;
@@ -381,6 +389,7 @@
   bit in_spectrum = 0;
   bit spectrum_readout = 0;
   record_t spectrum_record;
+  event readout_begins;
   int bin_count = 0;
   beat_t beats[$];
   longint spectrum_latency = -1;
@@ -402,6 +411,7 @@
   level_log pending_log;
   level_log lane_up_log[4];
   sticky_log sticky[4];
+  sticky_log lane_overflow[4];
   count_log frame_log;
   count_log spectrum_log;
 
@@ -512,6 +522,7 @@
     pending_log.restart(cycle, 0);
     for (int n = 0; n < 4; n++) begin
       sticky[n].restart(cycle);
+      lane_overflow[n].restart(cycle);
       lane_up_log[n].restart(cycle, 0);
       lane_up_log[n].change(cycle, cycle + 8, lane_up[n]);
     end
@@ -530,6 +541,7 @@
     spectrum_log = new();
     for (int n = 0; n < 4; n++) begin
       sticky[n] = new();
+      lane_overflow[n] = new();
       lane_up_log[n] = new();
     end
     for (int i = 0; i < 16; i++) reg_history[i].push_back('{0, 32'h0});
@@ -864,6 +876,7 @@
       in_spectrum = 1;
       bin_count = 0;
       spectrum_readout = spectrum_record.int_start && has_sums;
+      if (spectrum_readout) -> readout_begins;
       spectrum_latency = -1;
     end
     if (!in_spectrum) return;
@@ -964,11 +977,14 @@
   bit irq_known = 0;
   realtime irq_known_time = 0;
   bit quiet_known = 0;
+  int fall_edges = 0;
+  bit glitch = 0;
 
   always @(posedge core_clk) begin
     longint now;
     bit quiet;
     now = core_cycle;
+    if (fall_edges < 1000) fall_edges++;
     if (!rst_n && !reset_seen) begin
       reset_seen = 1;
       reset_cycle = now;
@@ -985,7 +1001,7 @@
     end else if (reset_seen) begin
       // the cfg_clk domain leaves reset at the seventh core edge and the readies rise at the ninth
       release_edges++;
-      if (release_clear && !test_mode && release_edges <= 9 && (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0))
+      if (release_clear && !test_mode && !glitch && release_edges <= 9 && (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0))
         fail($sformatf("axi ready high before the ninth core edge after reset (edge %0d)", release_edges));
       if (vector_run) check_vectors(now);
       else check_stream(now);
@@ -1010,13 +1026,16 @@
       if (smp_valid === 1'b1 && $isunknown(smp_data)) fail("smp_data unknown while valid");
       if (spec_valid === 1'b1 && $isunknown({spec_data, spec_channel})) fail("spec_data unknown while valid");
       quiet = (spec_data === '0 && spec_channel === '0 && spec_first === 1'b0);
-      if (quiet_known && (rst_n || reset_edges >= 3) && spec_valid !== 1'b1 && !quiet)
+      if (quiet_known && fall_edges >= 3 && spec_valid !== 1'b1 && !quiet)
         fail($sformatf("spec_ not zero while spec_valid is low: first %b channel %h data %h", spec_first,
                        spec_channel, spec_data));
     end
   end
 
-  always @(negedge rst_n) cfg_edge_in_reset = 0;
+  always @(negedge rst_n) begin
+    cfg_edge_in_reset = 0;
+    fall_edges = 0;
+  end
 
   always @(posedge cfg_clk_out) begin
     if (!rst_n) begin
@@ -1120,6 +1139,7 @@
       ADDR_CTRL: reg_set(addr, merge(reg_now(addr), data, strb) & 32'h0000_000F, cycle);
       ADDR_STATUS: begin
         for (int b = 0; b < 4; b++) if (data[8+b] && strb[1]) sticky[b].clear(cycle);
+        for (int n = 0; n < 4; n++) if (data[LANE_OVERFLOW+n] && strb[1]) lane_overflow[n].clear(cycle);
       end
       ADDR_IRQ_ENABLE: reg_set(addr, merge(reg_now(addr), data, strb) & 32'h0000_0F00, cycle);
       ADDR_NCO_FREQ, ADDR_NCO_RAMP, ADDR_RS_STEP, ADDR_RS_RAMP:
@@ -1197,7 +1217,7 @@
   function automatic bit status_at(longint r, output logic [31:0] value, output logic [31:0] known);
     bit bit_value;
     value = '0;
-    known = 32'hFFFE_F00E;
+    known = 32'hFFFE_000E;
     if (locked_log.known(r, bit_value)) begin
       known[0] = 1;
       value[0] = bit_value;
@@ -1211,6 +1231,10 @@
         known[8+n] = 1;
         value[8+n] = bit_value;
       end
+      if (lane_overflow[n].known(r, bit_value)) begin
+        known[LANE_OVERFLOW+n] = 1;
+        value[LANE_OVERFLOW+n] = bit_value;
+      end
     end
     if (pending_log.known(r, bit_value)) begin
       known[16] = 1;
@@ -1559,6 +1583,8 @@
     $display("STATUS bits compared: locked %0d, lane_up %0d %0d %0d %0d, align %0d, overflow %0d, ramp %0d, queue %0d, pending %0d",
              status_bits[0], status_bits[4], status_bits[5], status_bits[6], status_bits[7], status_bits[8],
              status_bits[9], status_bits[10], status_bits[11], status_bits[16]);
+    $display("STATUS lane overflow bits compared: %0d %0d %0d %0d", status_bits[12], status_bits[13],
+             status_bits[14], status_bits[15]);
     if (narrowest_high < 1.0e8)
       $display("cfg_clk_out narrowest pulses: high %0.4f ns, low %0.4f ns", narrowest_high, narrowest_low);
     $display("FIGURE cycles %0d", core_cycle);
@@ -1836,6 +1862,22 @@
     wait_frames(3, 13000);
     wait_spectra(spectra_done + 1, 6000);
 
+    // rst_n low for one core period, a quarter of the minimum, at the first beat of a read-out.
+    // The core domain then takes three reset edges, the first of which carries that beat into
+    // the spec_ pipeline, and nothing of the read-out may leave spec_. The cfg_clk divider sees
+    // the short reset too, so the ready outputs are not held to the ninth edge.
+    @(readout_begins);
+    #(2.5 * period_ns);
+    note_latency();
+    expect_stop = 1;
+    glitch = 1;
+    rst_n = 0;
+    #(period_ns);
+    rst_n = 1;
+    wait_start(3000);
+    glitch = 0;
+    report_latency("rst_n glitch at a read-out", -1);
+
     // resets while spec_first and while smp_first are high
     @(posedge spec_first);
     #(0.3 * period_ns);
@@ -1951,6 +1993,159 @@
     final_checks();
   endtask
 
+  // lane overflows
+
+  longint bvalid_rise = -1;
+  longint irq_rise = -1;
+  bit bvalid_last = 0;
+  bit irq_last = 0;
+
+  // rising edges of axi_bvalid and irq, in core cycles
+  always @(posedge cfg_clk_out) begin
+    if (axi_bvalid === 1'b1 && !bvalid_last) bvalid_rise = core_cycle;
+    if (irq === 1'b1 && !irq_last) irq_rise = core_cycle;
+    bvalid_last = axi_bvalid === 1'b1;
+    irq_last = irq === 1'b1;
+  end
+
+  // A burst of fast periods on one lane while the stream runs fills that lane's buffer. A W1C
+  // of the lane's bit is written clear_delay core cycles after the lane edge before the burst,
+  // unless clear_delay is negative. The lane is left ahead beyond the tolerated skew, so the
+  // stream stays stopped until the lane is brought back.
+  task automatic overflow_lane(int lane, int clear_delay, output longint base);
+    logic [1:0] resp;
+    bit ok;
+    if (!running) wait_start(3000);
+    expect_stop = 1;
+    stop_event_cycle = core_cycle;
+    sticky[OVERFLOW].set(core_cycle, OPEN, 0);
+    lane_overflow[lane].set(core_cycle, OPEN, 0);
+    irq_rise = -1;
+    bvalid_rise = -1;
+    @(posedge lane_clk[lane]);
+    base = core_cycle;
+    lane_fast[lane] = FAST_PERIODS;
+    if (clear_delay >= 0) begin
+      cycles(clear_delay);
+      reg_write_strobe(ADDR_STATUS, 32'(1 << (LANE_OVERFLOW + lane)), 4'h2, 0, 0, 0, resp, ok);
+    end
+    wait (lane_fast[lane] == 0);
+    cycles(40);
+    sticky[OVERFLOW].close(core_cycle);
+    lane_overflow[lane].close(core_cycle);
+  endtask
+
+  // The lane is brought back by a stretched low phase of its clock, with its LANE_RESET bit
+  // written and cleared inside that phase. The lane's overflow flag is still set, and the reset
+  // must clear it before the read side leaves reset, however slow the lane clock, or a second
+  // event shows in STATUS.
+  task automatic realign_lane(int lane);
+    longint edges;
+    @(posedge lane_clk[lane]);
+    lane_stretch[lane] = FAST_PERIODS / 2;
+    cycles(1);
+    edges = lane_edges[lane];
+    poke(ADDR_CTRL, 32'(1 << lane));
+    poke(ADDR_CTRL, 32'h0);
+    cycles(4);
+    if (lane_edges[lane] != edges) fail("bench: the LANE_RESET pulse outlasted the stretched lane clock period");
+    wait_start(3000);
+  endtask
+
+  task automatic lane_overflows();
+    logic [31:0] data;
+    logic [1:0] resp;
+    bit ok;
+    longint base;
+    longint event_delay;
+    longint write_delay;
+    int clear_delay;
+    int lane;
+    int met;
+
+    // a set without ramps, so that no frame start sets RAMP_LIMIT
+    commit_set(random_set(0), resp);
+    wait_frames(2, 9000);
+    poke(ADDR_STATUS, 32'h0000_FF00);
+    poke(ADDR_IRQ_ENABLE, 32'h0000_0D00);
+
+    // each lane alone, with every enable but OVERFLOW's
+    for (int n = 0; n < 4; n++) begin
+      overflow_lane(n, -1, base);
+      peek(ADDR_STATUS);
+      if (irq !== 1'b0) fail($sformatf("irq high after an overflow of lane %0d with OVERFLOW's enable off", n));
+
+      // OVERFLOW cleared alone, then every enable on
+      reg_write_strobe(ADDR_STATUS, 32'h0000_0200, 4'h2, 0, 0, 0, resp, ok);
+      poke(ADDR_IRQ_ENABLE, 32'h0000_0F00);
+      cycles(20);
+      if (irq !== 1'b0) fail($sformatf("irq high with LANE_OVERFLOW bit %0d alone set", n));
+
+      // no clear without axi_wstrb[1] or by a write of 0, then the clear
+      reg_write_strobe(ADDR_STATUS, 32'h0000_F000, 4'hD, 0, 0, 0, resp, ok);
+      peek(ADDR_STATUS);
+      reg_write_strobe(ADDR_STATUS, 32'h0000_0000, 4'hF, 0, 0, 0, resp, ok);
+      peek(ADDR_STATUS);
+
+      // nor by a write to an unmapped address that has STATUS's word address in its low bits
+      for (int b = 6; b < 12; b++) reg_write_strobe(ADDR_STATUS | 12'(1 << b), 32'h0000_FF00, 4'hF, 0, 0, 0, resp, ok);
+      peek(ADDR_STATUS);
+      reg_write_strobe(ADDR_STATUS, 32'(1 << (LANE_OVERFLOW + n)), 4'h2, 0, 0, 0, resp, ok);
+      peek(ADDR_STATUS);
+      poke(ADDR_IRQ_ENABLE, 32'h0000_0D00);
+      realign_lane(n);
+      cycles(100);
+      peek(ADDR_STATUS);
+    end
+
+    // a W1C of the lane's bit around the cycle of its event, timed by irq on OVERFLOW
+    lane = 1;
+    poke(ADDR_IRQ_ENABLE, 32'h0000_0200);
+    overflow_lane(lane, -1, base);
+    event_delay = irq_rise - base;
+    poke(ADDR_STATUS, 32'h0000_FF00);
+    realign_lane(lane);
+    @(posedge lane_clk[lane]);
+    base = core_cycle;
+    bvalid_rise = -1;
+    reg_write_strobe(ADDR_STATUS, 32'h0, 4'hF, 0, 0, 0, resp, ok);
+    write_delay = bvalid_rise - base;
+    $display("overflow of lane %0d: irq %0d cycles after the lane edge, bvalid of a write %0d cycles after it",
+             lane, event_delay, write_delay);
+    met = 0;
+    for (int step = -3; step <= 3; step++) begin
+      clear_delay = int'(event_delay - write_delay) - 2 + 2 * step;
+      if (clear_delay < 0) continue;
+      overflow_lane(lane, clear_delay, base);
+      reg_read(ADDR_STATUS, data);
+      $display("W1C of LANE_OVERFLOW bit %0d: bvalid %0d and irq %0d cycles after the lane edge, bit read %0d",
+               lane, bvalid_rise - base, irq_rise - base, data[LANE_OVERFLOW+lane]);
+      // bvalid rises at the cfg_clk edge that ends the write, and irq one edge after the
+      // edge that ends the event's cycle
+      if (irq_rise < 0 || bvalid_rise < 0) fail("bench: no irq or no bvalid around a W1C of LANE_OVERFLOW");
+      if (irq_rise - bvalid_rise == 2) met++;
+      if (data[LANE_OVERFLOW+lane] != (irq_rise - bvalid_rise > 0))
+        fail($sformatf("LANE_OVERFLOW bit %0d read %0d after a W1C whose bvalid rose %0d cycles before irq", lane,
+                       data[LANE_OVERFLOW+lane], irq_rise - bvalid_rise));
+      poke(ADDR_STATUS, 32'h0000_FF00);
+      realign_lane(lane);
+    end
+    if (met == 0) fail("bench: no W1C met an overflow event in its cycle");
+
+    // the register reset clears the lane bits; lane 2 comes back within the settle time
+    poke(ADDR_IRQ_ENABLE, 32'h0000_0D00);
+    overflow_lane(2, -1, base);
+    peek(ADDR_STATUS);
+    cycles(100);
+    note_latency();
+    pulse_reset(4.0);
+    peek(ADDR_STATUS);
+    @(posedge lane_clk[2]);
+    lane_stretch[2] = FAST_PERIODS / 2;
+    wait_start(3000);
+    report_latency("rst_n after a lane overflow", -1);
+  endtask
+
   task automatic run_relink();
     int order[4];
     int swap;
@@ -2057,6 +2252,8 @@
       if (irq !== 1'b0) fail("irq high after clearing ALIGN_ERR");
       cycles(200);
     end
+
+    lane_overflows();
     final_checks();
   endtask
 
@@ -2499,10 +2696,19 @@
             forever begin
               lane_clk[lane] = 1;
               pin_clk[lane] = !test_mode;
-              #(fs_to_ns(4 * half_fs));
-              lane_clk[lane] = 0;
-              pin_clk[lane] = 0;
-              #(fs_to_ns(4 * half_fs));
+              if (lane_fast[lane] > 0) begin
+                #(fs_to_ns(2 * half_fs));
+                lane_clk[lane] = 0;
+                pin_clk[lane] = 0;
+                #(fs_to_ns(2 * half_fs));
+                lane_fast[lane]--;
+              end else begin
+                #(fs_to_ns(4 * half_fs));
+                lane_clk[lane] = 0;
+                pin_clk[lane] = 0;
+                #(fs_to_ns(4 * half_fs * (1 + 2 * lane_stretch[lane])));
+                lane_stretch[lane] = 0;
+              end
             end
           end
         join_none
@@ -2527,7 +2733,7 @@
         run_resets();
       end
       "relink": begin
-        watchdog_cycles = 40000;
+        watchdog_cycles = 60000;
         run_relink();
       end
       "commits": begin
