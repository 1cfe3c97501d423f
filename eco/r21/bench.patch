--- a/tb/quetzal_dts_tb.sv
+++ b/tb/quetzal_dts_tb.sv
@@ -785,6 +785,9 @@
                    matched[0].pending ? "waits" : "applied");
           if (pending_log.changes[pending_log.changes.size()-1].hi == OPEN) void'(pending_log.changes.pop_back());
           if (!matched[0].pending) pending_log.change(fork_cycle - DECISION_WINDOW, now + 16, 0);
+          // a set applied at a frame start while both frames were followed was not logged then
+          if (!matched[0].pending && !matched[0].out_applied && matched[0].clear_cycle >= fork_cycle)
+            applied_frames.push_back(int'(matched[0].frame));
         end
         candidates = matched;
         model = candidates[0];
@@ -2491,6 +2494,177 @@
     final_checks();
   endtask
 
+  // pops of an empty frame queue
+
+  // With every lane down no frame is pushed, so each bin_first pops an empty queue. The pops
+  // are driven through the scramble feed from core cycle c, where the cfg_clk_out level in the
+  // cycle before c is level.
+  task automatic empty_pops(int pops, bit level);
+    logic [31:0] data;
+    longint first_pop;
+    bit level_seen;
+    string label;
+
+    label = $sformatf("%s at cfg_clk_out %0d", pops == 1 ? "one pop" : $sformatf("%0d pops", pops), level);
+
+    // reset with the lanes down
+    scramble_valid <= 0;
+    scramble_first <= 0;
+    lane_up = 4'h0;
+    @(posedge core_clk);
+    #(0.3 * period_ns);
+    pulse_reset(4.0);
+    cycles(4);
+    poke(ADDR_IRQ_ENABLE, 32'h0000_0800);
+    reg_read(ADDR_STATUS, data);
+    if (data[8+QUEUE_ERR] !== 1'b0) fail($sformatf("QUEUE_ERR set after reset (STATUS %h)", data));
+    cycles(8);
+    if (irq !== 1'b0) fail("irq high after reset with no pop");
+
+    // bin_first from cycle c
+    do @(negedge core_clk); while (cfg_clk_out !== !level);
+    @(posedge core_clk);
+    scramble_data <= rng.next();
+    scramble_valid <= 1;
+    scramble_first <= 1;
+    @(negedge core_clk);
+    level_seen = cfg_clk_out;
+    @(posedge core_clk);
+    first_pop = core_cycle;
+    repeat (pops - 1) @(posedge core_clk);
+    scramble_valid <= 0;
+    scramble_first <= 0;
+    if (level_seen !== level) fail($sformatf("bench: cfg_clk_out %b before the pop at cycle %0d", level_seen, first_pop));
+
+    // sticky bit and irq
+    cycles(24);
+    reg_read(ADDR_STATUS, data);
+    $display("%s from cycle %0d: STATUS %h, irq %b", label, first_pop, data, irq);
+    if (data[8+QUEUE_ERR] !== 1'b1) fail($sformatf("QUEUE_ERR clear after %s from cycle %0d", label, first_pop));
+    if (irq !== 1'b1) fail($sformatf("irq low after %s from cycle %0d", label, first_pop));
+    reg_read(ADDR_SPECTRUM_COUNT, data);
+    if (data !== 32'h0) fail($sformatf("SPECTRUM_COUNT %0d after %s", data, label));
+
+    // Reads and irq samples are checked 80 cycles late against sticky logs that a reset restarts.
+    // The bit is cleared and those checks drained before the next reset, so none meets a new log.
+    expect_sticky_clear();
+    cycles(100);
+  endtask
+
+  task automatic queue_error_pairs();
+    scramble = 1;
+    for (int level = 0; level < 2; level++) begin
+      empty_pops(2, level);
+      empty_pops(1, level);
+    end
+    scramble = 0;
+  endtask
+
+  task automatic run_queue_errors();
+    queue_error_pairs();
+    final_checks();
+  endtask
+
+  // a W1C of QUEUE_ERR inside a run of empty pops
+
+  // every pop of the run is an error, so the bit must come back after the W1C. the W1C is issued
+  // clear_delay cycles after the first pop, with cfg_clk_out at level in the cycle before that pop.
+  task automatic clear_inside_pops(int pops, int clear_delay, bit level);
+    logic [31:0] data;
+    logic [31:0] early_data;
+    logic [1:0] resp;
+    bit ok;
+    bit level_seen;
+    longint first_pop;
+    longint clear_cycle;
+    longint early_cycle;
+    string label;
+
+    label = $sformatf("%0d pops at cfg_clk_out %0d", pops, level);
+
+    // reset with the lanes down
+    scramble_valid <= 0;
+    scramble_first <= 0;
+    lane_up = 4'h0;
+    @(posedge core_clk);
+    #(0.3 * period_ns);
+    pulse_reset(4.0);
+    cycles(4);
+    poke(ADDR_IRQ_ENABLE, 32'h0000_0800);
+    reg_read(ADDR_STATUS, data);
+    if (data[8+QUEUE_ERR] !== 1'b0) fail($sformatf("QUEUE_ERR set after reset (STATUS %h)", data));
+    cycles(8);
+    if (irq !== 1'b0) fail("irq high after reset with no pop");
+
+    // bin_first in every cycle of the run
+    do @(negedge core_clk); while (cfg_clk_out !== !level);
+    @(posedge core_clk);
+    scramble_data <= rng.next();
+    scramble_valid <= 1;
+    scramble_first <= 1;
+    @(negedge core_clk);
+    level_seen = cfg_clk_out;
+    @(posedge core_clk);
+    first_pop = core_cycle;
+
+    // W1C and an early read while the pops go on
+    fork
+      begin
+        repeat (pops - 1) @(posedge core_clk);
+        scramble_valid <= 0;
+        scramble_first <= 0;
+      end
+      begin
+        cycles(clear_delay);
+        reg_write_strobe(ADDR_STATUS, 32'h0000_0800, 4'h2, 0, 0, 0, resp, ok);
+        if (!ok || resp !== OKAY) fail($sformatf("W1C of QUEUE_ERR answered %b", resp));
+        clear_cycle = sticky[QUEUE_ERR].clears[sticky[QUEUE_ERR].clears.size()-1];
+        while (core_cycle < clear_cycle + 20) @(posedge core_clk);
+        reg_read(ADDR_STATUS, early_data);
+        // the monitor logs the read at the same cfg_clk_out edge
+        @(negedge core_clk);
+        early_cycle = read_checks[read_checks.size()-1].cycle;
+      end
+    join
+    if (level_seen !== level) fail($sformatf("bench: cfg_clk_out %b before the pop at cycle %0d", level_seen, first_pop));
+    if (clear_cycle - first_pop < 12 || clear_cycle - first_pop > 24)
+      fail($sformatf("bench: W1C taken %0d cycles after the first pop", clear_cycle - first_pop));
+    if (early_cycle >= first_pop + pops)
+      fail($sformatf("bench: STATUS read at cycle %0d, after the pops ended", early_cycle));
+    $display("%s from cycle %0d: W1C at cycle %0d, STATUS %h at cycle %0d", label, first_pop, clear_cycle,
+             early_data, early_cycle);
+    if (early_data[8+QUEUE_ERR] !== 1'b1)
+      fail($sformatf("QUEUE_ERR clear at cycle %0d after a W1C at cycle %0d inside %s from cycle %0d", early_cycle,
+                     clear_cycle, label, first_pop));
+
+    // sticky bit and irq after the run
+    cycles(24);
+    reg_read(ADDR_STATUS, data);
+    $display("%s from cycle %0d: STATUS %h, irq %b after the run", label, first_pop, data, irq);
+    if (data[8+QUEUE_ERR] !== 1'b1)
+      fail($sformatf("QUEUE_ERR clear after %s from cycle %0d with a W1C at cycle %0d", label, first_pop, clear_cycle));
+    if (irq !== 1'b1) fail($sformatf("irq low after %s from cycle %0d with a W1C at cycle %0d", label, first_pop, clear_cycle));
+
+    expect_sticky_clear();
+    cycles(100);
+  endtask
+
+  // runs stay within the 64 sets a sticky log holds, or its first pops are gone before the
+  // late read and irq checks reach them
+  task automatic queue_error_clears();
+    scramble = 1;
+    for (int level = 0; level < 2; level++) begin
+      clear_inside_pops(64, 10, level);
+      clear_inside_pops(64, 18, level);
+    end
+    scramble = 0;
+  endtask
+
+  task automatic run_queue_error_clear();
+    queue_error_clears();
+    final_checks();
+  endtask
+
   // the RTL against the Python model's vectors
   task automatic run_model();
     doppler_set_t first_set;
@@ -2746,8 +2920,18 @@
       end
       "queue": begin
         watchdog_cycles = 40000;
+        queue_error_pairs();
+        queue_error_clears();
         run_queue();
       end
+      "queue_errors": begin
+        watchdog_cycles = 6000;
+        run_queue_errors();
+      end
+      "queue_error_clear": begin
+        watchdog_cycles = 6000;
+        run_queue_error_clear();
+      end
       "midframe": begin
         watchdog_cycles = 60000;
         run_midframe();
