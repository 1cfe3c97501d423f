module quetzal_dts #(
  parameter int BUFFER_DEPTH = 12
) (
  input  logic         core_clk,
  input  logic         rst_n,

  input  logic         lane_clk0,
  input  logic         lane_clk1,
  input  logic         lane_clk2,
  input  logic         lane_clk3,
  input  logic [63:0]  lane0_data,
  input  logic [63:0]  lane1_data,
  input  logic [63:0]  lane2_data,
  input  logic [63:0]  lane3_data,
  input  logic         lane0_valid,
  input  logic         lane1_valid,
  input  logic         lane2_valid,
  input  logic         lane3_valid,
  input  logic         lane0_marker,
  input  logic         lane1_marker,
  input  logic         lane2_marker,
  input  logic         lane3_marker,
  input  logic         lane0_up,
  input  logic         lane1_up,
  input  logic         lane2_up,
  input  logic         lane3_up,

  output logic [79:0]  smp_data,
  output logic         smp_valid,
  output logic         smp_first,

  input  logic [63:0]  bin_data,
  input  logic         bin_valid,
  input  logic         bin_first,

  output logic [155:0] spec_data,
  output logic         spec_valid,
  output logic         spec_first,
  output logic [13:0]  spec_channel,

  input  logic [11:0]  axi_awaddr,
  input  logic [2:0]   axi_awprot,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [11:0]  axi_araddr,
  input  logic [2:0]   axi_arprot,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic         irq,
  output logic         cfg_clk_out,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int POINTER_WIDTH = (BUFFER_DEPTH > 8) ? 5 : 4;

  // clocks
  logic [3:0] lane_clk_in;
  logic [3:0] lane_clk;
  logic       cfg_clk_divided;
  logic       cfg_clk;

  // resets
  logic       core_rst;
  logic       divider_rst;
  logic       cfg_rst;
  logic [3:0] lane_rd_rst;
  logic [3:0] lane_wr_rst;
  logic [3:0] lane_up;
  logic [3:0] lane_up_async;

  // lanes
  logic [3:0][63:0]                     lane_data;
  logic [3:0]                           lane_valid;
  logic [3:0]                           lane_marker;
  logic [3:0][POINTER_WIDTH-1:0]        write_gray;
  logic [3:0][POINTER_WIDTH-1:0]        read_gray;
  logic [3:0][65*BUFFER_DEPTH-1:0]      lane_words;
  logic [3:0]                           lane_overflow;
  logic [3:0]                           lane_ready;
  logic [3:0]                           lane_empty;
  logic [3:0]                           lane_overflow_seen;
  logic [3:0][64:0]                     read_word;
  logic                                 flush;
  logic                                 hunt;
  logic [3:0]                           read;

  // sample path
  logic        grp_valid;
  logic        grp_start;
  logic [63:0] grp_data;
  logic [31:0] nco_freq;
  logic [31:0] nco_ramp;
  logic        nco_switch;
  logic [15:0] nco_switch_sample;
  logic        mix_valid;
  logic        mix_start;
  logic [79:0] mix_data;
  logic        resampler_valid;
  logic        resampler_first;
  logic        fq_push;
  logic [13:0] fq_offset;
  logic        fq_int_start;

  // spectrum path
  logic        accumulator_valid;
  logic        accumulator_first;

  // control and status
  logic        locked;
  logic        align_err_toggle;
  logic [3:0]  overflow_toggle;
  logic        ramp_limit_toggle;
  logic        queue_err_toggle;
  logic [31:0] frame_count;
  logic [31:0] spectrum_count;
  logic [3:0]  lane_reset;
  logic        commit_toggle;
  logic        apply_toggle;
  logic [31:0] cm_nco_freq;
  logic [31:0] cm_nco_ramp;
  logic [31:0] cm_rs_step;
  logic [31:0] cm_rs_ramp;
  logic [13:0] cm_bin_offset;
  logic [23:0] int_length;

  // clock selection
  assign lane_clk_in = {lane_clk3, lane_clk2, lane_clk1, lane_clk0};

  for (genvar lane = 0; lane < 4; lane++) begin : lane_clock
    clock_mux select (
      .clk_func    (lane_clk_in[lane]),
      .clk_test    (core_clk),
      .select_test (test_mode),
      .clk_out     (lane_clk[lane])
    );
  end

  clock_div2 cfg_divider (
    .clk     (core_clk),
    .rst     (divider_rst),
    .clk_div (cfg_clk_divided)
  );

  clock_mux cfg_clock (
    .clk_func    (cfg_clk_divided),
    .clk_test    (core_clk),
    .select_test (test_mode),
    .clk_out     (cfg_clk)
  );

  assign cfg_clk_out = cfg_clk;

  // resets
  assign lane_up_async = {lane3_up, lane2_up, lane1_up, lane0_up};

  reset_ctrl resets (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .lane_clk      (lane_clk),
    .rst_n         (rst_n),
    .lane_up_async (lane_up_async),
    .lane_reset    (lane_reset),
    .core_rst      (core_rst),
    .divider_rst   (divider_rst),
    .cfg_rst       (cfg_rst),
    .lane_rd_rst   (lane_rd_rst),
    .lane_wr_rst   (lane_wr_rst),
    .lane_up       (lane_up)
  );

  // lane buffers
  assign lane_data = {lane3_data, lane2_data, lane1_data, lane0_data};
  assign lane_valid = {lane3_valid, lane2_valid, lane1_valid, lane0_valid};
  assign lane_marker = {lane3_marker, lane2_marker, lane1_marker, lane0_marker};

  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    lane_write #(
      .BUFFER_DEPTH (BUFFER_DEPTH)
    ) writer (
      .clk         (lane_clk[lane]),
      .rst         (lane_wr_rst[lane]),
      .scan_en     (scan_en),
      .lane_data   (lane_data[lane]),
      .lane_valid  (lane_valid[lane]),
      .lane_marker (lane_marker[lane]),
      .read_gray   (read_gray[lane]),
      .write_gray  (write_gray[lane]),
      .words       (lane_words[lane]),
      .overflow    (lane_overflow[lane])
    );

    lane_read #(
      .BUFFER_DEPTH (BUFFER_DEPTH),
      .LANE         (lane)
    ) reader (
      .clk           (core_clk),
      .rst           (lane_rd_rst[lane]),
      .write_gray    (write_gray[lane]),
      .words         (lane_words[lane]),
      .overflow      (lane_overflow[lane]),
      .flush         (flush),
      .hunt          (hunt),
      .read          (read[lane]),
      .read_gray     (read_gray[lane]),
      .read_word     (read_word[lane]),
      .ready         (lane_ready[lane]),
      .empty         (lane_empty[lane]),
      .overflow_seen (lane_overflow_seen[lane])
    );

    // reset checks of the two halves
    // Four core cycles are one lane period, so a read half held that long inside the
    // write half's reset lets the write half take a clock edge in reset.
    write_held: assert property (@(posedge core_clk) lane_rd_rst[lane] |-> lane_wr_rst[lane]);
    entered_together: assert property (@(posedge core_clk) $rose(lane_wr_rst[lane]) |-> lane_rd_rst[lane]);
    held_lane_period: assert property (@(posedge core_clk) $fell(lane_rd_rst[lane]) |->
      $past(lane_rd_rst[lane], 2) && $past(lane_rd_rst[lane], 3) && $past(lane_rd_rst[lane], 4));
    empty_until_write: assert property (@(posedge core_clk) !lane_rd_rst[lane] && lane_wr_rst[lane] |->
      lane_empty[lane]);
  end

  deskew align (
    .clk              (core_clk),
    .rst              (core_rst),
    .lanes_in_reset   (lane_rd_rst),
    .ready            (lane_ready),
    .empty            (lane_empty),
    .overflow         (lane_overflow_seen),
    .read_words       (read_word),
    .flush            (flush),
    .hunt             (hunt),
    .read             (read),
    .grp_valid        (grp_valid),
    .grp_start        (grp_start),
    .grp_data         (grp_data),
    .locked           (locked),
    .align_err_toggle (align_err_toggle),
    .overflow_toggle  (overflow_toggle)
  );

  // sample path
  nco_mixer mixer (
    .clk               (core_clk),
    .rst               (core_rst),
    .grp_valid         (grp_valid),
    .grp_start         (grp_start),
    .grp_data          (grp_data),
    .nco_freq          (nco_freq),
    .nco_ramp          (nco_ramp),
    .nco_switch        (nco_switch),
    .nco_switch_sample (nco_switch_sample),
    .mix_valid         (mix_valid),
    .mix_start         (mix_start),
    .mix_data          (mix_data)
  );

  resampler interpolate (
    .clk               (core_clk),
    .rst               (core_rst),
    .grp_valid         (grp_valid),
    .grp_start         (grp_start),
    .mix_valid         (mix_valid),
    .mix_start         (mix_start),
    .mix_data          (mix_data),
    .commit_toggle     (commit_toggle),
    .cm_nco_freq       (cm_nco_freq),
    .cm_nco_ramp       (cm_nco_ramp),
    .cm_rs_step        (cm_rs_step),
    .cm_rs_ramp        (cm_rs_ramp),
    .cm_bin_offset     (cm_bin_offset),
    .int_length        (int_length),
    .apply_toggle      (apply_toggle),
    .ramp_limit_toggle (ramp_limit_toggle),
    .frame_count       (frame_count),
    .nco_freq          (nco_freq),
    .nco_ramp          (nco_ramp),
    .nco_switch        (nco_switch),
    .nco_switch_sample (nco_switch_sample),
    .smp_data          (smp_data),
    .smp_valid         (resampler_valid),
    .smp_first         (resampler_first),
    .fq_push           (fq_push),
    .fq_offset         (fq_offset),
    .fq_int_start      (fq_int_start)
  );

  // spectrum path
  accumulator accumulate (
    .clk              (core_clk),
    .rst              (core_rst),
    .bin_data         (bin_data),
    .bin_valid        (bin_valid),
    .bin_first        (bin_first),
    .fq_push          (fq_push),
    .fq_offset        (fq_offset),
    .fq_int_start     (fq_int_start),
    .spec_data        (spec_data),
    .spec_valid       (accumulator_valid),
    .spec_first       (accumulator_first),
    .spec_channel     (spec_channel),
    .queue_err_toggle (queue_err_toggle),
    .spectrum_count   (spectrum_count)
  );

  // registers
  axi_regs registers (
    .clk               (cfg_clk),
    .rst               (cfg_rst),
    .axi_awaddr        (axi_awaddr),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_bresp         (axi_bresp),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_araddr        (axi_araddr),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .irq               (irq),
    .lane_reset        (lane_reset),
    .lane_up           (lane_up),
    .locked            (locked),
    .align_err_toggle  (align_err_toggle),
    .overflow_toggle   (overflow_toggle),
    .ramp_limit_toggle (ramp_limit_toggle),
    .queue_err_toggle  (queue_err_toggle),
    .frame_count       (frame_count),
    .spectrum_count    (spectrum_count),
    .commit_toggle     (commit_toggle),
    .apply_toggle      (apply_toggle),
    .cm_nco_freq       (cm_nco_freq),
    .cm_nco_ramp       (cm_nco_ramp),
    .cm_rs_step        (cm_rs_step),
    .cm_rs_ramp        (cm_rs_ramp),
    .cm_bin_offset     (cm_bin_offset),
    .int_length        (int_length)
  );

  // port gating
  // Valid and first are forced low by the core reset itself, which asserts at once,
  // so no transfer is presented on an edge at which the core logic is cleared.
  assign smp_valid = resampler_valid & ~core_rst;
  assign smp_first = resampler_first & ~core_rst;
  assign spec_valid = accumulator_valid & ~core_rst;
  assign spec_first = accumulator_first & ~core_rst;

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
