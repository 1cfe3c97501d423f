`timescale 1ps / 1ps

module scan_tb;

  localparam int MAX_CYCLES = 20000;
  localparam int HALF_PERIOD = 2500;

  logic core_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [15:0] stimulus [MAX_CYCLES];
  string stimulus_file;
  string observed_file;
  int cycles;
  int observed;

  // Shift mode: every domain takes core_clk through its clock mux, and the clock
  // gates are opened by scan_en. The functional inputs rest at 0.
  quetzal_dts dut (
    .core_clk     (core_clk),
    .rst_n        (1'b1),
    .lane_clk0    (1'b0),
    .lane_clk1    (1'b0),
    .lane_clk2    (1'b0),
    .lane_clk3    (1'b0),
    .lane0_data   ('0),
    .lane1_data   ('0),
    .lane2_data   ('0),
    .lane3_data   ('0),
    .lane0_valid  (1'b0),
    .lane1_valid  (1'b0),
    .lane2_valid  (1'b0),
    .lane3_valid  (1'b0),
    .lane0_marker (1'b0),
    .lane1_marker (1'b0),
    .lane2_marker (1'b0),
    .lane3_marker (1'b0),
    .lane0_up     (1'b0),
    .lane1_up     (1'b0),
    .lane2_up     (1'b0),
    .lane3_up     (1'b0),
    .smp_data     (),
    .smp_valid    (),
    .smp_first    (),
    .bin_data     ('0),
    .bin_valid    (1'b0),
    .bin_first    (1'b0),
    .spec_data    (),
    .spec_valid   (),
    .spec_first   (),
    .spec_channel (),
    .axi_awaddr   ('0),
    .axi_awprot   ('0),
    .axi_awvalid  (1'b0),
    .axi_awready  (),
    .axi_wdata    ('0),
    .axi_wstrb    ('0),
    .axi_wvalid   (1'b0),
    .axi_wready   (),
    .axi_bresp    (),
    .axi_bvalid   (),
    .axi_bready   (1'b0),
    .axi_araddr   ('0),
    .axi_arprot   ('0),
    .axi_arvalid  (1'b0),
    .axi_arready  (),
    .axi_rdata    (),
    .axi_rresp    (),
    .axi_rvalid   (),
    .axi_rready   (1'b0),
    .irq          (),
    .cfg_clk_out  (),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Each cycle records scan_out as the previous rising edge left it, then
  // applies the next scan_in bits, both at the falling edge.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("observed=%s", observed_file)) begin
      $fatal(1, "scan: give +stimulus=FILE and +observed=FILE");
    end
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "scan: give +cycles=N, 1 to %0d", MAX_CYCLES);
    end
    $readmemb(stimulus_file, stimulus);
    observed = $fopen(observed_file, "w");
    if (observed == 0) begin
      $fatal(1, "scan: cannot write %s", observed_file);
    end

    scan_in = stimulus[0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(HALF_PERIOD) core_clk = 1'b1;
      #(HALF_PERIOD) core_clk = 1'b0;
      $fdisplay(observed, "%b", scan_out);
      if (cycle + 1 < cycles) begin
        scan_in = stimulus[cycle + 1];
      end
    end
    $fclose(observed);
    $finish;
  end

endmodule
