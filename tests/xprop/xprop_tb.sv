`timescale 1ps / 10fs

module xprop_tb;

  localparam real CORE_HALF = 444.45;
  localparam real LANE_HALF = 1777.8;
  localparam int IDLE_CYCLES = 300;
  localparam int RUN_CYCLES = 2400;
  localparam int CFG_SETTLE_CYCLES = 8;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [3:0] lane_clk = '0;
  logic [3:0][63:0] lane_data = '0;
  logic [3:0] lane_valid = '0;
  logic [3:0] lane_marker = '0;
  logic [3:0] lane_up = '0;
  logic [63:0] bin_data = '0;
  logic bin_valid = 1'b0;
  logic bin_first = 1'b0;
  logic [11:0] axi_awaddr = '0;
  logic axi_awvalid = 1'b0;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_wvalid = 1'b0;
  logic axi_bready = 1'b1;
  logic [11:0] axi_araddr = '0;
  logic axi_arvalid = 1'b0;
  logic axi_rready = 1'b1;

  logic [79:0] smp_data;
  logic smp_valid;
  logic smp_first;
  logic [155:0] spec_data;
  logic spec_valid;
  logic spec_first;
  logic [13:0] spec_channel;
  logic axi_awready;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic irq;
  logic cfg_clk_out;
  logic [15:0] scan_out;

  quetzal_dts dut (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .lane_clk0    (lane_clk[0]),
    .lane_clk1    (lane_clk[1]),
    .lane_clk2    (lane_clk[2]),
    .lane_clk3    (lane_clk[3]),
    .lane0_data   (lane_data[0]),
    .lane1_data   (lane_data[1]),
    .lane2_data   (lane_data[2]),
    .lane3_data   (lane_data[3]),
    .lane0_valid  (lane_valid[0]),
    .lane1_valid  (lane_valid[1]),
    .lane2_valid  (lane_valid[2]),
    .lane3_valid  (lane_valid[3]),
    .lane0_marker (lane_marker[0]),
    .lane1_marker (lane_marker[1]),
    .lane2_marker (lane_marker[2]),
    .lane3_marker (lane_marker[3]),
    .lane0_up     (lane_up[0]),
    .lane1_up     (lane_up[1]),
    .lane2_up     (lane_up[2]),
    .lane3_up     (lane_up[3]),
    .smp_data     (smp_data),
    .smp_valid    (smp_valid),
    .smp_first    (smp_first),
    .bin_data     (bin_data),
    .bin_valid    (bin_valid),
    .bin_first    (bin_first),
    .spec_data    (spec_data),
    .spec_valid   (spec_valid),
    .spec_first   (spec_first),
    .spec_channel (spec_channel),
    .axi_awaddr   (axi_awaddr),
    .axi_awprot   (3'b000),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_bresp    (axi_bresp),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_araddr   (axi_araddr),
    .axi_arprot   (3'b000),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .irq          (irq),
    .cfg_clk_out  (cfg_clk_out),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (16'h0000),
    .scan_out     (scan_out)
  );

  // clocks
  always #(CORE_HALF) core_clk = ~core_clk;

  // The lane clocks run at a quarter of core_clk, each with its own phase.
  for (genvar lane = 0; lane < 4; lane++) begin : lane_clocks
    initial begin
      #(317.0 + 811.3 * lane);
      forever #(LANE_HALF) lane_clk[lane] = ~lane_clk[lane];
    end
  end

  // lane sources: a marker every 64 words, lane N starting N words late
  int lane_count [4];
  logic lanes_running = 1'b0;
  for (genvar lane = 0; lane < 4; lane++) begin : lane_sources
    always @(posedge lane_clk[lane]) begin
      if (lanes_running) begin
        lane_valid[lane] <= 1'b1;
        lane_marker[lane] <= (lane_count[lane] % 64) == 0;
        lane_data[lane] <= {4{16'(lane_count[lane] * 4 + lane)}};
        lane_count[lane] <= lane_count[lane] + 1;
      end else begin
        lane_valid[lane] <= 1'b0;
        lane_marker[lane] <= 1'b0;
        lane_count[lane] <= 64 - lane;
      end
    end
  end

  // control outputs, sampled mid-cycle from the release of rst_n on
  int cycle = -1;
  int checks = 0;
  int unknowns = 0;
  int first_valid = -1;
  logic released = 1'b0;

  task automatic check_known(string name, logic value);
    checks++;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20) begin
        $display("xprop: %s is %b at cycle %0d after release", name, value, cycle);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (released) begin
      cycle++;
      check_known("smp_valid", smp_valid);
      check_known("smp_first", smp_first);
      check_known("spec_valid", spec_valid);
      check_known("spec_first", spec_first);
      check_known("axi_awready", axi_awready);
      check_known("axi_wready", axi_wready);
      check_known("axi_bvalid", axi_bvalid);
      check_known("axi_arready", axi_arready);
      check_known("axi_rvalid", axi_rvalid);
      check_known("irq", irq);
      for (int chain = 0; chain < 16; chain++) begin
        check_known($sformatf("scan_out[%0d]", chain), scan_out[chain]);
      end
      if (cycle >= CFG_SETTLE_CYCLES) begin
        check_known("cfg_clk_out", cfg_clk_out);
      end
      if (smp_valid === 1'b1 && first_valid < 0) begin
        first_valid = cycle;
      end
    end
  end

  // AXI4-Lite accesses on cfg_clk_out
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge cfg_clk_out);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    do @(posedge cfg_clk_out); while (axi_arready !== 1'b1);
    @(negedge cfg_clk_out);
    axi_arvalid = 1'b0;
    while (axi_rvalid !== 1'b1) @(negedge cfg_clk_out);
    data = axi_rdata;
    @(posedge cfg_clk_out);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge cfg_clk_out);
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    axi_wvalid = 1'b1;
    fork
      begin
        do @(posedge cfg_clk_out); while (axi_awready !== 1'b1);
        @(negedge cfg_clk_out);
        axi_awvalid = 1'b0;
      end
      begin
        do @(posedge cfg_clk_out); while (axi_wready !== 1'b1);
        @(negedge cfg_clk_out);
        axi_wvalid = 1'b0;
      end
    join
    while (axi_bvalid !== 1'b1) @(negedge cfg_clk_out);
    @(posedge cfg_clk_out);
  endtask

  // A stuck clock or handshake must end the run as a failure, not hang it.
  initial begin
    #(4.0 * CORE_HALF * RUN_CYCLES);
    $error("xprop: FAIL, no end after %0d core periods (stuck at cycle %0d with %0d unknown samples)",
      2 * RUN_CYCLES, cycle, unknowns);
    $finish;
  end

  // Registers and memories start unknown, and rst_n is held for its minimum of
  // four core periods from time zero.
  // the ID of the release under test, 1.0 to 1.3 by default
  logic [31:0] identity;
  logic [31:0] expected_id;
  initial begin
    if (!$value$plusargs("expected_id=%h", expected_id)) begin
      expected_id = 32'h5144_5401;
    end
    #(8.0 * CORE_HALF);
    rst_n = 1'b1;
    released = 1'b1;

    repeat (IDLE_CYCLES / 2) @(posedge core_clk);
    axi_read(12'h000, identity);
    axi_write(12'h00c, 32'h0000_0f00);
    repeat (IDLE_CYCLES / 2) @(posedge core_clk);

    lane_up = 4'hf;
    lanes_running = 1'b1;
    while (cycle < RUN_CYCLES) @(posedge core_clk);

    $display("xprop: not checked: data outputs (smp_data, spec_data, spec_channel, axi_rdata, axi_bresp, axi_rresp), values between samples, and the outputs during reset");
    if (identity !== expected_id) begin
      $error("xprop: FAIL, ID read %h, expected %h, so the AXI port did not answer", identity, expected_id);
    end else if (first_valid < 0) begin
      $error("xprop: FAIL, the lanes did not lock within %0d cycles (smp_valid never rose)", RUN_CYCLES);
    end else if (unknowns) begin
      $error("xprop: FAIL, %0d of %0d samples unknown over %0d cycles after release", unknowns, checks, cycle);
    end else begin
      $display("xprop: PASS, %0d samples of %0d control outputs known over %0d cycles after release, smp_valid first high at cycle %0d",
        checks, 27, cycle, first_valid);
    end
    $finish;
  end

endmodule
