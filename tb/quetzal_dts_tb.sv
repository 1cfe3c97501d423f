`timescale 1ns / 1fs

module quetzal_dts_tb;

  import dts_ref_pkg::*;
  import dts_logs_pkg::*;

  // the design's default depth, which the bench may not override
  localparam int BUFFER_DEPTH = 12;
  localparam int SKEW_LIMIT = BUFFER_DEPTH - 5;
  localparam int LATENCY_LIMIT = 40;
  localparam int SETTLE_CYCLES = 1024;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] ADDR_NCO_FREQ = 12'h010;
  localparam logic [11:0] ADDR_NCO_RAMP = 12'h014;
  localparam logic [11:0] ADDR_RS_STEP = 12'h018;
  localparam logic [11:0] ADDR_RS_RAMP = 12'h01C;
  localparam logic [11:0] ADDR_BIN_OFFSET = 12'h020;
  localparam logic [11:0] ADDR_COMMIT = 12'h024;
  localparam logic [11:0] ADDR_INT_LENGTH = 12'h028;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h02C;
  localparam logic [11:0] ADDR_SPECTRUM_COUNT = 12'h030;
  localparam logic [31:0] ID_VALUE = 32'h5144_5401;

  localparam int ALIGN_ERR = 0;
  localparam int OVERFLOW = 1;
  localparam int RAMP_LIMIT = 2;
  localparam int QUEUE_ERR = 3;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // run settings
  string test_name = "workload";
  longint seed = 1;
  real period_ns = 0.8889;
  longint half_fs = 444450;
  longint lane_phase_fs[4] = '{0, 0, 0, 0};
  longint watchdog_cycles = 200000;
  rng_t rng;

  // clocks and resets
  logic core_clk = 0;
  logic [3:0] lane_clk = '0;
  logic rst_n = 1;
  logic [3:0] lane_up = '0;
  longint core_cycle = 0;

  // lanes
  logic [63:0] lane_data[4];
  logic [3:0] lane_valid;
  logic [3:0] lane_marker;
  logic [3:0] lane_genuine;
  longint lane_word[4];
  int lane_skew[4] = '{0, 0, 0, 0};
  logic [3:0] lane_drop = '0;
  longint stream_seed = 11;

  // lane pins, after the shift-mode and vector feeds
  logic test_mode = 0;
  logic [3:0] pin_clk = '0;
  logic [63:0] pin_data[4];
  logic [3:0] pin_valid;
  logic [3:0] pin_marker;

  // fft side
  logic [63:0] bin_data;
  logic bin_valid;
  logic bin_first;
  logic [63:0] fft_data;
  logic fft_valid;
  logic fft_first;
  int fft_latency = 40;
  int fft_gaps = 0;
  logic fft_orphan = 0;
  int fft_junk = 0;
  logic fft_full_scale = 0;
  longint fft_whole;
  longint fft_dropped;
  longint fft_sent;
  logic fft_busy;
  bit scramble = 0;
  logic [63:0] scramble_data = '0;
  logic scramble_valid = 0;
  logic scramble_first = 0;

  // outputs
  logic [79:0] smp_data;
  logic smp_valid;
  logic smp_first;
  logic [155:0] spec_data;
  logic spec_valid;
  logic spec_first;
  logic [13:0] spec_channel;
  logic irq;
  logic cfg_clk_out;
  logic [15:0] scan_out;

  // axi
  logic [11:0] axi_awaddr;
  logic [2:0] axi_awprot;
  logic axi_awvalid;
  logic axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_wvalid;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready;
  logic [11:0] axi_araddr;
  logic [2:0] axi_arprot;
  logic axi_arvalid;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic axi_rready;

  assign bin_data = scramble ? scramble_data : fft_data;
  assign bin_valid = scramble ? scramble_valid : fft_valid;
  assign bin_first = scramble ? scramble_first : fft_first;

  quetzal_dts dut (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .lane_clk0    (pin_clk[0]),
    .lane_clk1    (pin_clk[1]),
    .lane_clk2    (pin_clk[2]),
    .lane_clk3    (pin_clk[3]),
    .lane0_data   (pin_data[0]),
    .lane1_data   (pin_data[1]),
    .lane2_data   (pin_data[2]),
    .lane3_data   (pin_data[3]),
    .lane0_valid  (pin_valid[0]),
    .lane1_valid  (pin_valid[1]),
    .lane2_valid  (pin_valid[2]),
    .lane3_valid  (pin_valid[3]),
    .lane0_marker (pin_marker[0]),
    .lane1_marker (pin_marker[1]),
    .lane2_marker (pin_marker[2]),
    .lane3_marker (pin_marker[3]),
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
    .axi_awprot   (axi_awprot),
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
    .axi_arprot   (axi_arprot),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .irq          (irq),
    .cfg_clk_out  (cfg_clk_out),
    .test_mode    (test_mode),
    .scan_en      (1'b0),
    .scan_in      (16'h0000),
    .scan_out     (scan_out)
  );

  for (genvar n = 0; n < 4; n++) begin : g_lane
    lane_source #(
      .LANE (n)
    ) source (
      .lane_clk   (lane_clk[n]),
      .up         (lane_up[n]),
      .seed       (stream_seed),
      .skew       (lane_skew[n]),
      .drop       (lane_drop[n]),
      .data       (lane_data[n]),
      .valid      (lane_valid[n]),
      .marker     (lane_marker[n]),
      .genuine    (lane_genuine[n]),
      .word_index (lane_word[n])
    );
  end

  // vector feed and shift-mode strobe

  localparam int VECTOR_GROUPS = 16384;
  localparam int VECTOR_STEPS = 16384;

  logic [31:0] vector_config[12];
  logic [64:0] vector_groups[VECTOR_GROUPS];
  logic [81:0] vector_smp[VECTOR_STEPS];
  int vector_group_count = 0;
  int vector_step_count = 0;
  bit vector_run = 0;
  bit vector_feed = 0;
  longint vector_base_edge = 0;
  longint lane_edges[4] = '{0, 0, 0, 0};
  logic [63:0] feed_data[4];
  logic feed_valid[4] = '{0, 0, 0, 0};
  logic feed_marker[4] = '{0, 0, 0, 0};
  logic lane_toggle[4] = '{0, 0, 0, 0};
  logic lane_toggle_seen[4] = '{0, 0, 0, 0};

  for (genvar n = 0; n < 4; n++) begin : g_feed
    always @(posedge lane_clk[n]) begin
      longint word;
      lane_edges[n] <= lane_edges[n] + 1;
      lane_toggle[n] <= ~lane_toggle[n];
      word = lane_edges[n] - vector_base_edge;
      if (vector_feed && word >= 0) begin
        feed_data[n] <= vector_groups[(4 * word + n) % vector_group_count][63:0];
        feed_valid[n] <= 1;
        feed_marker[n] <= (word % MARKER_PERIOD) == 0;
      end else begin
        feed_data[n] <= '0;
        feed_valid[n] <= 0;
        feed_marker[n] <= 0;
      end
    end

    // in shift mode the lane registers run on core_clk, so each word is offered for one core edge
    // the strobe clears a quarter period after the edge, away from the edge that takes the word
    always @(posedge core_clk) begin
      logic toggle;
      toggle = lane_toggle[n];
      #(0.25 * period_ns);
      lane_toggle_seen[n] = toggle;
    end

    assign pin_data[n] = vector_run ? feed_data[n] : lane_data[n];
    assign pin_valid[n] = vector_run ? feed_valid[n] :
                          lane_valid[n] & (!test_mode || lane_toggle[n] != lane_toggle_seen[n]);
    assign pin_marker[n] = vector_run ? feed_marker[n] : lane_marker[n];
  end

  fft_standin fft (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .smp_valid      (smp_valid),
    .smp_first      (smp_first),
    .seed           (seed + 500),
    .latency        (fft_latency),
    .gap_per_mille  (fft_gaps),
    .orphan         (fft_orphan),
    .junk_cycles    (fft_junk),
    .full_scale     (fft_full_scale),
    .bin_data       (fft_data),
    .bin_valid      (fft_valid),
    .bin_first      (fft_first),
    .frames_whole   (fft_whole),
    .frames_dropped (fft_dropped),
    .spectra_sent   (fft_sent),
    .busy           (fft_busy)
  );

  axi_master axi (
    .clk     (cfg_clk_out),
    .rst_n   (rst_n),
    .awaddr  (axi_awaddr),
    .awprot  (axi_awprot),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .bresp   (axi_bresp),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .araddr  (axi_araddr),
    .arprot  (axi_arprot),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready)
  );

  // errors

  int errors = 0;
  bit trace_axi = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", core_cycle, message);
  endfunction

  task automatic finish_run();
    if (errors > 0) $display("BENCH FAIL: %0d errors", errors);
    else $display("BENCH PASS");
    $finish;
  endtask

  always @(posedge core_clk) begin
    if (errors > 20) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
    if (core_cycle > watchdog_cycles) begin
      $display("ERROR watchdog at cycle %0d", core_cycle);
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

  function automatic real fs_to_ns(longint fs);
    return real'(fs) / 1.0e6;
  endfunction

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // reset state of the checkers

  bit reset_seen = 0;
  longint reset_cycle = 0;
  longint release_cycle = 0;
  int reset_edges = 0;

  // stream state
  stream_model candidates[$];
  bit running = 0;
  bit expect_stop = 0;
  int drain_limit = 64;
  longint drain_until = 0;
  longint fork_cycle = 0;
  longint frame_start_slips[$];
  longint stop_event_cycle = 0;
  longint starts = 0;
  longint start_cycle = 0;
  int latency_list[$];
  longint frames_whole = 0;
  longint frame_start_cycle[$];
  longint frame_start_valid[$];
  longint valid_cycles = 0;
  longint stall_count = 0;
  longint last_slip = -1;
  longint min_slip_gap = OPEN;
  longint slips = 0;
  int applied_frames[$];

  // accumulation model
  typedef struct packed {
    logic [13:0] offset;
    logic int_start;
  } record_t;

  typedef struct {
    logic [155:0] data;
    logic [13:0] channel;
    logic first;
    longint bin_cycle;
  } beat_t;

  record_t frame_queue[$];
  longint sums[CHANNELS];
  bit has_sums = 0;
  int unsigned int_counter = 0;
  bit in_spectrum = 0;
  bit spectrum_readout = 0;
  record_t spectrum_record;
  int bin_count = 0;
  beat_t beats[$];
  longint spectrum_latency = -1;
  longint spectra_done = 0;
  longint spectra_lost = 0;
  longint readouts_checked = 0;
  longint last_bin_cycle = -10;
  logic [7:0] last_banks = '0;
  int collisions = 0;

  // registers
  typedef struct {
    longint cycle;
    logic [31:0] value;
  } write_t;

  write_t reg_history[16][$];
  level_log locked_log;
  level_log pending_log;
  level_log lane_up_log[4];
  sticky_log sticky[4];
  count_log frame_log;
  count_log spectrum_log;

  typedef struct {
    logic [11:0] addr;
    longint cycle;
    logic [31:0] data;
    logic [1:0] resp;
    bit irq;
  } read_t;

  typedef struct {
    logic [11:0] addr;
    longint cycle;
  } address_t;

  typedef struct {
    logic [31:0] data;
    logic [3:0] strb;
    longint cycle;
  } wdata_t;

  typedef struct {
    logic [1:0] resp;
    bit either;
    bit is_commit;
    longint cycle;
  } response_t;

  address_t ar_queue[$];
  address_t aw_queue[$];
  wdata_t w_queue[$];
  response_t b_queue[$];
  read_t read_checks[$];
  read_t irq_checks[$];
  longint reads_checked = 0;
  longint commit_refused = 0;
  longint commit_accepted = 0;

  // register mirror

  function automatic int reg_index(logic [11:0] addr);
    return int'(addr[5:2]);
  endfunction

  function automatic void reg_set(logic [11:0] addr, logic [31:0] value, longint cycle);
    int index;
    index = reg_index(addr);
    reg_history[index].push_back('{cycle, value});
    if (reg_history[index].size() > 8) void'(reg_history[index].pop_front());
  endfunction

  function automatic logic [31:0] reg_now(logic [11:0] addr);
    int index;
    index = reg_index(addr);
    return reg_history[index][reg_history[index].size()-1].value;
  endfunction

  // value for a read taken at cycle r; a write taken in the same cycle is not seen
  function automatic bit reg_at(logic [11:0] addr, longint r, output logic [31:0] value,
                                output logic [31:0] other);
    int index;
    bit found;
    index = reg_index(addr);
    found = 0;
    value = '0;
    other = '0;
    foreach (reg_history[index][i]) begin
      if (reg_history[index][i].cycle < r) begin
        other = found ? value : reg_history[index][i].value;
        value = reg_history[index][i].value;
        found = 1;
        if (r - reg_history[index][i].cycle > 4) other = value;
      end
    end
    return found;
  endfunction

  function automatic logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] strb);
    logic [31:0] result;
    result = old;
    for (int b = 0; b < 4; b++) if (strb[b]) result[8*b+:8] = data[8*b+:8];
    return result;
  endfunction

  function automatic void reset_models(longint cycle);
    stream_model base;
    base = new();
    candidates.delete();
    candidates.push_back(base);
    running = 0;
    expect_stop = 0;
    frame_queue.delete();
    has_sums = 0;
    int_counter = 0;
    in_spectrum = 0;
    beats.delete();
    spectrum_latency = -1;
    reg_set(ADDR_CTRL, 32'h0, cycle);
    reg_set(ADDR_IRQ_ENABLE, 32'h0, cycle);
    reg_set(ADDR_NCO_FREQ, 32'h0, cycle);
    reg_set(ADDR_NCO_RAMP, 32'h0, cycle);
    reg_set(ADDR_RS_STEP, 32'h0, cycle);
    reg_set(ADDR_RS_RAMP, 32'h0, cycle);
    reg_set(ADDR_BIN_OFFSET, 32'h0, cycle);
    reg_set(ADDR_INT_LENGTH, 32'h1, cycle);
    locked_log.restart(cycle, 0);
    pending_log.restart(cycle, 0);
    for (int n = 0; n < 4; n++) begin
      sticky[n].restart(cycle);
      lane_up_log[n].restart(cycle, 0);
      lane_up_log[n].change(cycle, cycle + 8, lane_up[n]);
    end
    frame_log.restart();
    spectrum_log.restart();
    ar_queue.delete();
    aw_queue.delete();
    w_queue.delete();
    b_queue.delete();
  endfunction

  function automatic void build_models();
    locked_log = new();
    pending_log = new();
    frame_log = new();
    spectrum_log = new();
    for (int n = 0; n < 4; n++) begin
      sticky[n] = new();
      lane_up_log[n] = new();
    end
    for (int i = 0; i < 16; i++) reg_history[i].push_back('{0, 32'h0});
    reset_models(0);
  endfunction

  // reset edges

  always @(negedge rst_n) begin
    reset_seen = 1;
    reset_cycle = core_cycle;
    reset_edges = 0;
    reset_models(core_cycle);
    #(fs_to_ns(10000));
    if (!rst_n) begin
      if (smp_valid !== 1'b0 || smp_first !== 1'b0 || spec_valid !== 1'b0 || spec_first !== 1'b0)
        fail("smp_ or spec_ valid not low at once in reset");
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_bvalid !== 1'b0 ||
          axi_arready !== 1'b0 || axi_rvalid !== 1'b0)
        fail("axi ready or response valid not low at once in reset");
    end
  end

  int release_edges = 0;
  bit release_clear = 0;
  realtime core_edge_time = 0;

  always @(posedge core_clk) core_edge_time = $realtime;

  // a release in the step of a core edge leaves that edge to the scheduler, so it is not counted
  always @(posedge rst_n) begin
    release_cycle = core_cycle;
    release_edges = 0;
    release_clear = ($realtime != core_edge_time);
  end

  // assertion control

  // The design's own assertions are switched on when rst_n first falls, because its state
  // before any reset is undefined. The wait is on the level, so a fall at time 0 is not missed.
  initial begin
    $assertoff;
    wait (!rst_n);
    $asserton;
  end

  // lane_up changes

  logic [3:0] lane_up_seen = '0;

  always @(lane_up) begin
    for (int n = 0; n < 4; n++) begin
      if (lane_up[n] != lane_up_seen[n]) begin
        lane_up_log[n].change(core_cycle, core_cycle + 8, lane_up[n]);
      end
    end
    lane_up_seen = lane_up;
  end

  // marker captures

  longint marker_index[4][8];
  longint marker_cycle[4][8];

  initial begin
    for (int n = 0; n < 4; n++) begin
      for (int i = 0; i < 8; i++) begin
        marker_index[n][i] = -1;
        marker_cycle[n][i] = 0;
      end
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_capture
    always @(posedge lane_clk[n]) begin
      longint m;
      if (lane_genuine[n] && lane_valid[n] && lane_marker[n]) begin
        m = lane_word[n] / MARKER_PERIOD;
        marker_index[n][m%8] = m;
        marker_cycle[n][m%8] = core_cycle;
      end
    end
  end

  function automatic bit start_marker(longint now, output longint m, output int latency);
    longint newest[4];
    longint last;
    m = OPEN;
    for (int n = 0; n < 4; n++) begin
      newest[n] = -1;
      for (int i = 0; i < 8; i++) begin
        if (marker_index[n][i] > newest[n] && marker_cycle[n][i] <= now) newest[n] = marker_index[n][i];
      end
      if (newest[n] < m) m = newest[n];
    end
    if (m < 0) return 0;
    last = 0;
    for (int n = 0; n < 4; n++) begin
      if (marker_index[n][m%8] != m) return 0;
      if (marker_cycle[n][m%8] > last) last = marker_cycle[n][m%8];
    end
    latency = int'(now - last);
    return 1;
  endfunction

  // stream checker

  function automatic string show_data(logic [79:0] data);
    string text;
    text = "";
    for (int j = 0; j < 4; j++) begin
      text = {text, $sformatf(" (%0d,%0d)", $signed(data[20*j+:10]), $signed(data[20*j+10+:10]))};
    end
    return text;
  endfunction

  function automatic void log_model_events(stream_model model, longint now);
    if (model.error != "") begin
      fail(model.error);
      model.error = "";
    end
    if (model.out_ramp_limit) sticky[RAMP_LIMIT].set(now - DECISION_WINDOW, now + 16, 0);
    if (model.out_applied) begin
      pending_log.change(now - DECISION_WINDOW, now + 16, 0);
      applied_frames.push_back(int'(model.frame));
    end
  endfunction

  function automatic void push_record(logic [13:0] offset, longint now);
    record_t record;
    int unsigned length;
    record.offset = offset;
    record.int_start = (int_counter == 0);
    length = reg_now(ADDR_INT_LENGTH) & 32'h00FF_FFFF;
    if (record.int_start) int_counter = (length == 0) ? 0 : length - 1;
    else int_counter = int_counter - 1;
    if (frame_queue.size() >= 4) begin
      sticky[QUEUE_ERR].set(now - 40, now + 16, 0);
    end else begin
      frame_queue.push_back(record);
    end
    frame_log.add(now - 48, now + 16);
  endfunction

  function automatic void begin_stream(longint now);
    longint m;
    int latency;
    stream_model model;
    stream_model other;

    if (!start_marker(now, m, latency)) begin
      fail("smp_first with no marker captured on every lane");
      return;
    end
    starts++;
    start_cycle = now;
    latency_list.push_back(latency);
    $display("start %0d at cycle %0d: marker %0d, latency %0d cycles", starts, now, m, latency);
    expect_stop = 0;
    drain_limit = 64;
    if (locked_log.changes.size() > 0) locked_log.close(now);
    locked_log.change(now - LATENCY_LIMIT - 8, now, 1);

    model = candidates[0];
    candidates.delete();
    candidates.push_back(model);
    if (model.pending) begin
      if (now - model.pending_cycle > DECISION_WINDOW) begin
        model.apply_pending(now);
        pending_log.change(now - DECISION_WINDOW, now + 16, 0);
      end else begin
        other = model.copy();
        other.apply_pending(now);
        candidates.push_back(other);
        fork_cycle = now;
        pending_log.change(now - DECISION_WINDOW, OPEN, 0);
      end
    end
    foreach (candidates[i]) begin
      candidates[i].start(stream_seed, 256 * m);
      if (i == 0 && candidates[i].out_ramp_limit) sticky[RAMP_LIMIT].set(now - DECISION_WINDOW, now + 16, 0);
    end
    running = 1;
    frame_start_cycle.delete();
    frame_start_valid.delete();
    frame_start_slips.delete();
    valid_cycles = 0;
    last_slip = -1;
  endfunction

  function automatic void end_stream(longint now, string reason);
    stream_model model;
    model = candidates[0];
    candidates.delete();
    candidates.push_back(model);
    model.switch_valid = 0;
    model.apply_next = 0;
    running = 0;
    locked_log.change(stop_event_cycle, now + 16, 0);
    $display("stream stopped at cycle %0d (%s), frame %0d step %0d", now, reason, model.frame,
             model.frame_step);
  endfunction

  function automatic void check_stream(longint now);
    stream_model matched[$];
    stream_model model;
    stream_model other;
    bit valid;
    bit first;
    logic [79:0] data;

    valid = smp_valid;
    first = smp_first;
    data = smp_data;
    if (first && !valid) fail("smp_first without smp_valid");

    if (running) begin
      foreach (candidates[i]) begin
        candidates[i].step(now);
        if (candidates[i].out_valid == valid &&
            (!valid || (candidates[i].out_first == first && candidates[i].out_data == data)))
          matched.push_back(candidates[i]);
      end
      if (matched.size() == 0) begin
        model = candidates[0];
        if (expect_stop) begin
          end_stream(now, "expected");
          drain_until = now + drain_limit;
        end else begin
          fail($sformatf("smp_ mismatch at frame %0d step %0d: expected valid %0d first %0d%s, got valid %0d first %0d%s",
                         model.frame, model.frame_step - (model.out_valid ? 1 : 0), model.out_valid,
                         model.out_first, model.out_valid ? show_data(model.out_data) : "", valid,
                         first, valid ? show_data(data) : ""));
          stop_event_cycle = now;
          end_stream(now, "mismatch");
          return;
        end
      end else begin
        if (matched.size() == 1 && candidates.size() > 1) begin
          $display("commit decision resolved at cycle %0d: %s", now,
                   matched[0].pending ? "waits" : "applied");
          if (pending_log.changes[pending_log.changes.size()-1].hi == OPEN) void'(pending_log.changes.pop_back());
          if (!matched[0].pending) pending_log.change(fork_cycle - DECISION_WINDOW, now + 16, 0);
        end
        candidates = matched;
        model = candidates[0];
        if (!valid) begin
          if (!expect_stop && valid_cycles > 0) begin
            slips++;
            if (last_slip >= 0 && now - last_slip < min_slip_gap) min_slip_gap = now - last_slip;
            last_slip = now;
          end
        end else begin
          valid_cycles++;
          if (first) begin
            frame_start_cycle.push_back(now);
            frame_start_valid.push_back(valid_cycles - 1);
            frame_start_slips.push_back(slips);
          end
        end
        log_model_events(model, now);
        if (model.out_whole) begin
          frames_whole++;
          push_record(model.out_offset, now);
        end
        for (int i = 0; i < candidates.size(); i++) begin
          if (candidates[i].out_ambiguous) begin
            other = candidates[i].copy();
            other.plan_apply();
            candidates.push_back(other);
            fork_cycle = now;
            $display("commit near the closing point at cycle %0d: following both frames", now);
          end
        end
        return;
      end
    end

    if (valid) begin
      if (first) begin
        begin_stream(now);
        if (running) check_stream_first(now, data);
      end else if (now > drain_until) begin
        fail("smp_valid outside a stream");
      end
    end
  endfunction

  function automatic void check_stream_first(longint now, logic [79:0] data);
    stream_model matched[$];
    foreach (candidates[i]) begin
      candidates[i].step(now);
      if (candidates[i].out_valid && candidates[i].out_first && candidates[i].out_data == data) matched.push_back(candidates[i]);
    end
    if (matched.size() == 0) begin
      fail($sformatf("first output of a start: expected%s, got%s", show_data(candidates[0].out_data),
                     show_data(data)));
      running = 0;
      return;
    end
    candidates = matched;
    valid_cycles = 1;
    frame_start_cycle.push_back(now);
    frame_start_valid.push_back(0);
    frame_start_slips.push_back(slips);
    log_model_events(candidates[0], now);
  endfunction

  // accumulation checker

  function automatic void check_bins(longint now);
    int unsigned power;
    longint channel;
    beat_t beat;

    if (!bin_valid) return;
    if (bin_first) begin
      if (in_spectrum) fail("bench: bin_first inside a spectrum");
      if (frame_queue.size() == 0) begin
        sticky[QUEUE_ERR].set(now, now + 16, 0);
        in_spectrum = 0;
        spectra_lost++;
        $display("bin_first at cycle %0d with no frame record (QUEUE_ERR expected)", now);
        return;
      end
      spectrum_record = frame_queue.pop_front();
      if (now - last_bin_cycle == 1) begin
        for (int j = 0; j < 4; j++) begin
          if (last_banks[(j + spectrum_record.offset) % 8]) collisions++;
        end
      end
      in_spectrum = 1;
      bin_count = 0;
      spectrum_readout = spectrum_record.int_start && has_sums;
      spectrum_latency = -1;
    end
    if (!in_spectrum) return;

    beat.data = '0;
    for (int j = 0; j < 4; j++) begin
      power = bin_power(bin_data[16*j+:16]);
      channel = (4 * bin_count + j + spectrum_record.offset) % CHANNELS;
      beat.data[39*j+:39] = sums[channel][38:0];
      if (spectrum_record.int_start) sums[channel] = power;
      else sums[channel] = (sums[channel] + power) & SUM_MASK;
    end
    if (spectrum_readout) begin
      beat.channel = 14'((4 * bin_count + spectrum_record.offset) % CHANNELS);
      beat.first = (bin_count == 0);
      beat.bin_cycle = now;
      beats.push_back(beat);
    end
    if (bin_count == 0) spectrum_log.add(now - 4, OPEN);
    last_bin_cycle = now;
    last_banks = '0;
    for (int j = 0; j < 4; j++) last_banks[(4 * bin_count + j + spectrum_record.offset) % 8] = 1;
    bin_count++;
    if (bin_count == CHANNELS / 4) begin
      in_spectrum = 0;
      spectra_done++;
      if (spectrum_record.int_start) has_sums = 1;
      spectrum_log.events[spectrum_log.events.size()-1].hi = now + 48;
    end
  endfunction

  function automatic void check_spectrum(longint now);
    beat_t beat;
    if (spec_first && !spec_valid) fail("spec_first without spec_valid");
    if (!spec_valid) return;
    if (beats.size() == 0) begin
      fail($sformatf("spec_valid with no read-out due (channel %0d)", spec_channel));
      return;
    end
    beat = beats.pop_front();
    if (spec_data !== beat.data || spec_channel !== beat.channel || spec_first !== beat.first) begin
      fail($sformatf("spec_ mismatch: expected channel %0d first %0d sums %h, got channel %0d first %0d sums %h",
                     beat.channel, beat.first, beat.data, spec_channel, spec_first, spec_data));
    end
    if (beat.first || spectrum_latency < 0) spectrum_latency = now - beat.bin_cycle;
    else if (now - beat.bin_cycle != spectrum_latency)
      fail($sformatf("spec_ latency changed from %0d to %0d cycles", spectrum_latency, now - beat.bin_cycle));
    readouts_checked++;
  endfunction

  // model vectors at the smp_ port

  bit vector_started = 0;
  int vector_index = 0;
  int vector_frames = 0;
  longint vector_checked = 0;

  function automatic void check_vectors(longint now);
    logic [81:0] expected;
    if (!vector_started) begin
      if (smp_valid === 1'b1 && smp_first === 1'b1) begin
        vector_started = 1;
        starts++;
        start_cycle = now;
        candidates[0].apply_pending(now);
        pending_log.change(now - DECISION_WINDOW, now + 16, 0);
        locked_log.change(now - LATENCY_LIMIT - 8, now, 1);
        $display("start at cycle %0d on the vector stream", now);
      end else begin
        if (smp_valid !== 1'b0) fail("smp_valid before the start of the vector stream");
        return;
      end
    end
    if (vector_index >= vector_step_count) return;
    expected = vector_smp[vector_index];
    if (smp_valid !== expected[80] || smp_first !== expected[81] ||
        (expected[80] && smp_data !== expected[79:0])) begin
      fail($sformatf("vector step %0d: expected valid %0d first %0d%s, got valid %0d first %0d%s",
                     vector_index, expected[80], expected[81], expected[80] ? show_data(expected[79:0]) : "",
                     smp_valid, smp_first, smp_valid ? show_data(smp_data) : ""));
    end
    if (expected[81] && vector_index > 0) begin
      vector_frames++;
      frame_log.add(now - 48, now + 16);
      if (vector_frames == 1) begin
        candidates[0].apply_pending(now);
        pending_log.change(now - DECISION_WINDOW, now + 16, 0);
      end
    end
    vector_index++;
    vector_checked++;
  endfunction

  // output checks every core cycle

  realtime cfg_reset_edge = 0;
  bit cfg_edge_in_reset = 0;
  bit irq_known = 0;
  realtime irq_known_time = 0;
  bit quiet_known = 0;

  always @(posedge core_clk) begin
    longint now;
    bit quiet;
    now = core_cycle;
    if (!rst_n && !reset_seen) begin
      reset_seen = 1;
      reset_cycle = now;
      reset_models(now);
    end
    if (!rst_n) begin
      reset_edges++;
      if (smp_valid !== 1'b0 || smp_first !== 1'b0 || spec_valid !== 1'b0 || spec_first !== 1'b0)
        fail("smp_ or spec_ valid high in reset");
      if (!test_mode && reset_edges >= 4 && cfg_clk_out !== 1'b0) fail("cfg_clk_out not low in reset");
      if (cfg_edge_in_reset && $realtime > cfg_reset_edge && irq !== 1'b0)
        fail("irq not low in reset after the cfg_clk_out edge");
      if (reset_edges >= 3) quiet_known = 1;
    end else if (reset_seen) begin
      // the cfg_clk domain leaves reset at the seventh core edge and the readies rise at the ninth
      release_edges++;
      if (release_clear && !test_mode && release_edges <= 9 && (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0))
        fail($sformatf("axi ready high before the ninth core edge after reset (edge %0d)", release_edges));
      if (vector_run) check_vectors(now);
      else check_stream(now);
      check_bins(now);
      check_spectrum(now);
      while (read_checks.size() > 0 && read_checks[0].cycle + 80 < now) begin
        check_read(read_checks.pop_front());
      end
      while (irq_checks.size() > 0 && irq_checks[0].cycle + 80 < now) begin
        check_irq(irq_checks.pop_front());
      end
    end

    // outputs known from the reset on, irq from the cfg_clk_out edge inside it
    if (reset_seen) begin
      if ($isunknown({smp_valid, smp_first, spec_valid, spec_first}))
        fail($sformatf("stream valid unknown: smp %b%b spec %b%b", smp_valid, smp_first, spec_valid, spec_first));
      if ($isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid}))
        fail("axi handshake output unknown");
      if ((rst_n || test_mode || reset_edges >= 4) && $isunknown(cfg_clk_out)) fail("cfg_clk_out unknown");
      if (irq_known && $realtime > irq_known_time && $isunknown(irq)) fail("irq unknown");
      if (smp_valid === 1'b1 && $isunknown(smp_data)) fail("smp_data unknown while valid");
      if (spec_valid === 1'b1 && $isunknown({spec_data, spec_channel})) fail("spec_data unknown while valid");
      quiet = (spec_data === '0 && spec_channel === '0 && spec_first === 1'b0);
      if (quiet_known && (rst_n || reset_edges >= 3) && spec_valid !== 1'b1 && !quiet)
        fail($sformatf("spec_ not zero while spec_valid is low: first %b channel %h data %h", spec_first,
                       spec_channel, spec_data));
    end
  end

  always @(negedge rst_n) cfg_edge_in_reset = 0;

  always @(posedge cfg_clk_out) begin
    if (!rst_n) begin
      cfg_edge_in_reset = 1;
      cfg_reset_edge = $realtime;
      if (!irq_known) irq_known_time = $realtime;
      irq_known = 1;
    end
  end

  // cfg_clk_out pulses

  realtime cfg_rise = 0;
  realtime cfg_fall = 0;
  bit cfg_seen_rise = 0;
  bit cfg_seen_fall = 0;
  realtime narrowest_high = 1.0e9;
  realtime narrowest_low = 1.0e9;
  longint test_periods = 0;

  // in shift mode cfg_clk_out is core_clk itself, so each phase is half a core period
  function automatic real shortest_phase();
    return test_mode ? 0.49 * period_ns : 0.99 * period_ns;
  endfunction

  always @(posedge cfg_clk_out) begin
    if (reset_seen && cfg_seen_fall && ($realtime - cfg_fall) < shortest_phase())
      fail($sformatf("cfg_clk_out low pulse of %0.4f ns", $realtime - cfg_fall));
    if (reset_seen && cfg_seen_fall && ($realtime - cfg_fall) < narrowest_low) narrowest_low = $realtime - cfg_fall;
    if (test_mode && reset_seen && cfg_seen_rise) begin
      if ($realtime - cfg_rise < 0.99 * period_ns || $realtime - cfg_rise > 1.01 * period_ns)
        fail($sformatf("cfg_clk_out period %0.4f ns in shift mode, core period %0.4f ns", $realtime - cfg_rise,
                       period_ns));
      test_periods++;
    end
    cfg_rise = $realtime;
    cfg_seen_rise = reset_seen;
  end

  always @(negedge cfg_clk_out) begin
    if (reset_seen && cfg_seen_rise && ($realtime - cfg_rise) < shortest_phase())
      fail($sformatf("cfg_clk_out high pulse of %0.4f ns", $realtime - cfg_rise));
    if (reset_seen && cfg_seen_rise && ($realtime - cfg_rise) < narrowest_high) narrowest_high = $realtime - cfg_rise;
    cfg_fall = $realtime;
    cfg_seen_fall = reset_seen;
  end

  // slave responses hold until taken
  bvalid_held: assert property (@(posedge cfg_clk_out) disable iff (!rst_n || !reset_seen)
    axi_bvalid && !axi_bready |=> axi_bvalid && $stable(axi_bresp));
  rvalid_held: assert property (@(posedge cfg_clk_out) disable iff (!rst_n || !reset_seen)
    axi_rvalid && !axi_rready |=> axi_rvalid && $stable(axi_rdata) && $stable(axi_rresp));

  // axi monitor

  function automatic int commit_expectation(longint now);
    stream_model model;
    model = candidates[0];
    if (candidates.size() > 1) return 2;
    if (!model.pending) begin
      if (model.clear_cycle > 0 && now - model.clear_cycle <= 24) return 2;
      return 0;
    end
    if (running && model.apply_next && model.frame_step >= FRAME_STEPS - DECISION_WINDOW) return 2;
    if (!running && !lanes_held(now)) return 2;
    return 1;
  endfunction

  function automatic bit lanes_held(longint now);
    int index;
    index = reg_index(ADDR_CTRL);
    if (reg_now(ADDR_CTRL) != 0 && now - reg_history[index][reg_history[index].size()-1].cycle > 16) return 1;
    for (int n = 0; n < 4; n++) begin
      if (!lane_up[n] && now - lane_up_log[n].changes[lane_up_log[n].changes.size()-1].lo > 16) return 1;
    end
    return 0;
  endfunction

  function automatic void register_commit(longint cycle);
    doppler_set_t values;
    values.nco_freq = reg_now(ADDR_NCO_FREQ);
    values.nco_ramp = reg_now(ADDR_NCO_RAMP);
    values.rs_step = reg_now(ADDR_RS_STEP);
    values.rs_ramp = reg_now(ADDR_RS_RAMP);
    values.bin_offset = reg_now(ADDR_BIN_OFFSET) & 32'h3FFF;
    foreach (candidates[i]) candidates[i].commit(values, cycle);
    pending_log.change(cycle, cycle + 2, 1);
    commit_accepted++;
    commit_cycle_last = cycle;
  endfunction

  longint commit_cycle_last = 0;

  function automatic void write_taken(logic [11:0] addr, logic [31:0] data, logic [3:0] strb,
                                      longint cycle);
    response_t response;
    int expectation;
    response = '{OKAY, 0, 0, cycle};
    case (addr)
      ADDR_ID, ADDR_FRAME_COUNT, ADDR_SPECTRUM_COUNT: ;
      ADDR_CTRL: reg_set(addr, merge(reg_now(addr), data, strb) & 32'h0000_000F, cycle);
      ADDR_STATUS: begin
        for (int b = 0; b < 4; b++) if (data[8+b] && strb[1]) sticky[b].clear(cycle);
      end
      ADDR_IRQ_ENABLE: reg_set(addr, merge(reg_now(addr), data, strb) & 32'h0000_0F00, cycle);
      ADDR_NCO_FREQ, ADDR_NCO_RAMP, ADDR_RS_STEP, ADDR_RS_RAMP:
        reg_set(addr, merge(reg_now(addr), data, strb), cycle);
      ADDR_BIN_OFFSET: reg_set(addr, merge(reg_now(addr), data, strb) & 32'h0000_3FFF, cycle);
      ADDR_INT_LENGTH: reg_set(addr, merge(reg_now(addr), data, strb) & 32'h00FF_FFFF, cycle);
      ADDR_COMMIT: begin
        response.is_commit = 1;
        expectation = commit_expectation(cycle);
        if (expectation == 0) register_commit(cycle);
        else if (expectation == 1) response.resp = SLVERR;
        else response.either = 1;
      end
      default: response.resp = SLVERR;
    endcase
    b_queue.push_back(response);
  endfunction

  always @(posedge cfg_clk_out) begin
    longint now;
    address_t address;
    wdata_t write_data;
    response_t response;
    read_t read;

    now = core_cycle;
    if (trace_axi) $display("%0t cyc %0d rst %b aw %b/%b %h w %b/%b %h b %b/%b %b ar %b/%b %h r %b/%b %h %b", $realtime, now, rst_n,
      axi_awvalid, axi_awready, axi_awaddr, axi_wvalid, axi_wready, axi_wdata, axi_bvalid, axi_bready, axi_bresp,
      axi_arvalid, axi_arready, axi_araddr, axi_rvalid, axi_rready, axi_rdata, axi_rresp);
    if (reset_seen && !rst_n) begin
      if (axi_awready || axi_wready || axi_bvalid || axi_arready || axi_rvalid)
        fail("axi handshake output high at a cfg_clk_out edge in reset");
    end else if (reset_seen) begin
      irq_checks.push_back('{12'h0, now, 32'h0, 2'b00, irq});

      if (axi_arvalid && axi_arready) ar_queue.push_back('{axi_araddr, now});
      if (axi_rvalid && axi_rready) begin
        if (ar_queue.size() == 0) begin
          fail("axi_rvalid with no read outstanding");
        end else begin
          address = ar_queue.pop_front();
          read = '{address.addr, address.cycle, axi_rdata, axi_rresp, irq};
          read_checks.push_back(read);
        end
      end

      if (axi_awvalid && axi_awready) aw_queue.push_back('{axi_awaddr, now});
      if (axi_wvalid && axi_wready) w_queue.push_back('{axi_wdata, axi_wstrb, now});
      while (aw_queue.size() > 0 && w_queue.size() > 0) begin
        address = aw_queue.pop_front();
        write_data = w_queue.pop_front();
        write_taken(address.addr, write_data.data, write_data.strb, now);
      end

      if (axi_bvalid && axi_bready) begin
        if (b_queue.size() == 0) begin
          fail("axi_bvalid with no write outstanding");
        end else begin
          response = b_queue.pop_front();
          if (response.either) begin
            if (axi_bresp == OKAY) register_commit(response.cycle);
            else if (axi_bresp != SLVERR) fail($sformatf("commit response %b", axi_bresp));
          end else if (axi_bresp != response.resp) begin
            fail($sformatf("write response %b, expected %b%s", axi_bresp, response.resp,
                           response.is_commit ? " (commit)" : ""));
          end
          if (response.is_commit && axi_bresp == SLVERR) commit_refused++;
        end
      end
    end
  end

  // read checks, made once every window around the read has closed

  function automatic bit status_at(longint r, output logic [31:0] value, output logic [31:0] known);
    bit bit_value;
    value = '0;
    known = 32'hFFFE_F00E;
    if (locked_log.known(r, bit_value)) begin
      known[0] = 1;
      value[0] = bit_value;
    end
    for (int n = 0; n < 4; n++) begin
      if (lane_up_log[n].known(r, bit_value)) begin
        known[4+n] = 1;
        value[4+n] = bit_value;
      end
      if (sticky[n].known(r, bit_value)) begin
        known[8+n] = 1;
        value[8+n] = bit_value;
      end
    end
    if (pending_log.known(r, bit_value)) begin
      known[16] = 1;
      value[16] = bit_value;
    end
    return 1;
  endfunction

  function automatic void check_read(read_t read);
    logic [31:0] expected;
    logic [31:0] other;
    logic [31:0] known;
    logic [1:0] resp;
    longint least;
    longint most;

    reads_checked++;
    resp = OKAY;
    case (read.addr)
      ADDR_ID: begin
        expected = ID_VALUE;
        other = ID_VALUE;
      end
      ADDR_CTRL, ADDR_IRQ_ENABLE, ADDR_NCO_FREQ, ADDR_NCO_RAMP, ADDR_RS_STEP, ADDR_RS_RAMP,
      ADDR_BIN_OFFSET, ADDR_INT_LENGTH: begin
        void'(reg_at(read.addr, read.cycle, expected, other));
      end
      ADDR_STATUS: begin
        void'(status_at(read.cycle, expected, known));
        if (read.resp != OKAY) fail($sformatf("STATUS read response %b", read.resp));
        for (int b = 0; b < 17; b++) if (known[b]) status_bits[b]++;
        if ((read.data & known) != (expected & known))
          fail($sformatf("STATUS read at cycle %0d: got %h, expected %h on bits %h", read.cycle,
                         read.data, expected, known));
        return;
      end
      ADDR_COMMIT: begin
        expected = '0;
        other = '0;
      end
      ADDR_FRAME_COUNT, ADDR_SPECTRUM_COUNT: begin
        if (read.addr == ADDR_FRAME_COUNT) frame_log.range(read.cycle, least, most);
        else spectrum_log.range(read.cycle, least, most);
        if (read.resp != OKAY) fail($sformatf("count read response %b", read.resp));
        if (read.data < 32'(least) || read.data > 32'(most))
          fail($sformatf("%s read at cycle %0d: got %0d, expected %0d to %0d",
                         read.addr == ADDR_FRAME_COUNT ? "FRAME_COUNT" : "SPECTRUM_COUNT",
                         read.cycle, read.data, least, most));
        return;
      end
      default: begin
        expected = '0;
        other = '0;
        resp = SLVERR;
      end
    endcase
    if (read.resp != resp) fail($sformatf("read of %h: response %b, expected %b", read.addr, read.resp, resp));
    if (read.data != expected && read.data != other)
      fail($sformatf("read of %h at cycle %0d: got %h, expected %h", read.addr, read.cycle,
                     read.data, expected));
  endfunction

  function automatic void check_irq(read_t sample);
    logic [31:0] enable;
    logic [31:0] enable_other;
    logic [31:0] value;
    logic [31:0] known;
    logic [31:0] value_before;
    logic [31:0] known_before;
    bit expect_one;
    bit expect_zero;

    void'(reg_at(ADDR_IRQ_ENABLE, sample.cycle - 4, enable, enable_other));
    if (enable != enable_other) return;
    void'(reg_at(ADDR_IRQ_ENABLE, sample.cycle, value, enable_other));
    if (value != enable || enable_other != enable) return;
    void'(status_at(sample.cycle, value, known));
    void'(status_at(sample.cycle - 4, value_before, known_before));
    expect_one = 0;
    expect_zero = 1;
    for (int b = 8; b < 12; b++) begin
      if (enable[b] && known[b] && known_before[b] && value[b] && value_before[b]) expect_one = 1;
      if (enable[b] && !(known[b] && known_before[b] && !value[b] && !value_before[b])) expect_zero = 0;
    end
    if (expect_one && !sample.irq) fail($sformatf("irq low at cycle %0d with an enabled status bit set", sample.cycle));
    if (expect_zero && !expect_one && sample.irq)
      fail($sformatf("irq high at cycle %0d with no enabled status bit set", sample.cycle));
    irq_checked++;
  endfunction

  longint irq_checked = 0;
  int status_bits[17];

  // bus access helpers

  bit write_lock = 0;
  bit read_lock = 0;

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, output logic [1:0] resp);
    bit ok;
    while (write_lock) @(posedge core_clk);
    write_lock = 1;
    axi.write(addr, data, 4'hF, 0, 0, 0, resp, ok);
    write_lock = 0;
  endtask

  task automatic reg_write_strobe(logic [11:0] addr, logic [31:0] data, logic [3:0] strb,
                                  int aw_wait, int w_wait, int b_wait, output logic [1:0] resp,
                                  output bit ok);
    while (write_lock) @(posedge core_clk);
    write_lock = 1;
    axi.write(addr, data, strb, aw_wait, w_wait, b_wait, resp, ok);
    write_lock = 0;
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    bit ok;
    while (read_lock) @(posedge core_clk);
    read_lock = 1;
    axi.read(addr, 0, 0, data, resp, ok);
    read_lock = 0;
  endtask

  task automatic poke(logic [11:0] addr, logic [31:0] data);
    logic [1:0] resp;
    reg_write(addr, data, resp);
  endtask

  task automatic peek(logic [11:0] addr);
    logic [31:0] data;
    reg_read(addr, data);
  endtask

  task automatic load_shadows(doppler_set_t values);
    poke(ADDR_NCO_FREQ, values.nco_freq);
    poke(ADDR_NCO_RAMP, values.nco_ramp);
    poke(ADDR_RS_STEP, values.rs_step);
    poke(ADDR_RS_RAMP, values.rs_ramp);
    poke(ADDR_BIN_OFFSET, 32'(values.bin_offset));
  endtask

  task automatic commit_set(doppler_set_t values, output logic [1:0] resp);
    load_shadows(values);
    reg_write(ADDR_COMMIT, 32'h1, resp);
  endtask

  function automatic doppler_set_t random_set(bit ramps);
    doppler_set_t values;
    // a ramp must move the timing phase by a good part of a sample in one frame to be seen
    values.nco_freq = rng.next();
    values.nco_ramp = ramps ? 32'(rng.range(-1000000, 1000000)) : 32'h0;
    values.rs_step = ramps ? 32'h4000_0000 + 32'(rng.range(0, 32'h7FFF_FFFF)) : rng.next();
    values.rs_ramp = ramps ? 32'(rng.range(-(1 << 26), 1 << 26)) : 32'h0;
    values.bin_offset = 14'(rng.next());
    return values;
  endfunction

  // sequencing helpers

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_start(int limit);
    longint starts_then;
    longint deadline;
    starts_then = starts;
    deadline = core_cycle + limit;
    while (starts == starts_then && core_cycle < deadline) @(posedge core_clk);
    if (starts == starts_then) fail($sformatf("no start within %0d cycles", limit));
  endtask

  task automatic wait_frames(int count, int limit);
    longint target;
    longint deadline;
    target = frames_whole + count;
    deadline = core_cycle + limit;
    while (frames_whole < target && core_cycle < deadline) @(posedge core_clk);
    if (frames_whole < target) fail($sformatf("frames not whole within %0d cycles", limit));
  endtask

  task automatic wait_step(int step);
    int guard;
    guard = 0;
    while (!(running && candidates[0].frame_step == step) && guard < 20000) begin
      @(posedge core_clk);
      guard++;
    end
  endtask

  task automatic wait_spectra(longint count, int limit);
    longint deadline;
    deadline = core_cycle + limit;
    while (spectra_done < count && core_cycle < deadline) @(posedge core_clk);
    if (spectra_done < count) fail($sformatf("only %0d spectra accumulated", spectra_done));
    cycles(64);
  endtask

  function automatic void check_beats_drained(longint now);
    foreach (beats[i]) begin
      if (now - beats[i].bin_cycle > 64) begin
        fail($sformatf("%0d read-out beats never came", beats.size()));
        return;
      end
    end
  endfunction

  // rst_n low for a number of core periods, starting a fraction of a period after now
  task automatic pulse_reset(real length_periods);
    expect_stop = 1;
    rst_n = 0;
    #(length_periods * period_ns);
    rst_n = 1;
  endtask

  task automatic align_to_lane(int lane, real fraction);
    @(posedge lane_clk[lane]);
    #(fraction * period_ns);
  endtask

  task automatic lane_down(int lane, real length_periods);
    expect_stop = 1;
    stop_event_cycle = core_cycle;
    lane_up[lane] = 0;
    #(length_periods * period_ns);
    lane_up[lane] = 1;
  endtask

  // lane timing: whole-word skews that keep the spread of marker arrival within the limit
  function automatic void choose_skews(bit widest);
    int early;
    int late;
    longint span;
    longint offset[4];
    for (int attempt = 0; attempt < 100; attempt++) begin
      early = rng.range(0, 3);
      late = (early + rng.range(1, 3)) % 4;
      for (int n = 0; n < 4; n++) lane_skew[n] = rng.range(0, widest ? SKEW_LIMIT : 2);
      if (widest) begin
        lane_skew[early] = 0;
        lane_skew[late] = (lane_phase_fs[late] <= lane_phase_fs[early]) ? SKEW_LIMIT : SKEW_LIMIT - 1;
      end
      for (int n = 0; n < 4; n++) offset[n] = lane_phase_fs[n] + longint'(lane_skew[n]) * 8 * half_fs;
      span = 0;
      for (int a = 0; a < 4; a++) for (int b = 0; b < 4; b++) if (offset[a] - offset[b] > span) span = offset[a] - offset[b];
      if (span <= longint'(SKEW_LIMIT) * 8 * half_fs && (!widest || span > longint'(SKEW_LIMIT - 1) * 8 * half_fs)) begin
        $display("lane skews %0d %0d %0d %0d words, spread %0.2f words", lane_skew[0], lane_skew[1],
                 lane_skew[2], lane_skew[3], real'(span) / real'(8 * half_fs));
        return;
      end
    end
    for (int n = 0; n < 4; n++) lane_skew[n] = 0;
  endfunction

  function automatic longint skew_spread();
    longint offset[4];
    longint span;
    for (int n = 0; n < 4; n++) offset[n] = lane_phase_fs[n] + longint'(lane_skew[n]) * 8 * half_fs;
    span = 0;
    for (int a = 0; a < 4; a++) for (int b = 0; b < 4; b++) if (offset[a] - offset[b] > span) span = offset[a] - offset[b];
    return span;
  endfunction

  // a relinked lane comes back as the earliest or the latest lane where it can, at the widest
  // spread within the limit
  function automatic void choose_lane_skew(int lane, bit earliest);
    longint mine;
    longint other;
    longint limit;
    int best;
    int best_score;
    int score;
    bit in_role;
    string role;
    limit = longint'(SKEW_LIMIT) * 8 * half_fs;
    best = lane_skew[lane];
    best_score = -1;
    for (int skew = -SKEW_LIMIT; skew <= 2 * SKEW_LIMIT; skew++) begin
      lane_skew[lane] = skew;
      if (skew_spread() > limit) continue;
      mine = lane_phase_fs[lane] + longint'(skew) * 8 * half_fs;
      in_role = 1;
      for (int n = 0; n < 4; n++) begin
        other = lane_phase_fs[n] + longint'(lane_skew[n]) * 8 * half_fs;
        if (n != lane && (earliest ? other < mine : other > mine)) in_role = 0;
      end
      score = 2 * int'(in_role) + int'(skew_spread() > limit - 8 * half_fs);
      if (score > best_score) begin
        best_score = score;
        best = skew;
      end
    end
    lane_skew[lane] = best;
    role = "inside";
    if (best_score >= 2) role = earliest ? "earliest" : "latest";
    $display("lane %0d comes back with skew %0d words (%s), spread %0.2f words", lane, best, role,
             real'(skew_spread()) / real'(8 * half_fs));
  endfunction

  task automatic bring_up();
    rst_n = 0;
    lane_up = 4'hF;
    cycles(6);
    #(0.3 * period_ns);
    rst_n = 1;
    cycles(4);
  endtask

  task automatic expect_sticky_clear();
    logic [1:0] resp;
    reg_write(ADDR_STATUS, 32'h0000_0F00, resp);
  endtask

  task automatic print_latency_figures();
    int lowest;
    int highest;
    if (latency_list.size() == 0) return;
    lowest = latency_list[0];
    highest = latency_list[0];
    foreach (latency_list[i]) begin
      if (latency_list[i] < lowest) lowest = latency_list[i];
      if (latency_list[i] > highest) highest = latency_list[i];
    end
    $display("FIGURE latency_cycles %0d", highest);
    $display("FIGURE latency_spread_cycles %0d", highest - lowest);
    if (highest > LATENCY_LIMIT) fail($sformatf("latency %0d cycles over %0d", highest, LATENCY_LIMIT));
    // the lane part and the pipeline give 27 to 28 cycles over the lane clock phases
    if (!test_mode && (lowest < 27 || highest > 28))
      fail($sformatf("latency %0d to %0d cycles, outside 27 to 28", lowest, highest));
    if (highest - lowest > 1) fail($sformatf("latency spread %0d cycles", highest - lowest));
  endtask

  task automatic final_checks();
    cycles(100);
    check_beats_drained(core_cycle);
    peek(ADDR_STATUS);
    peek(ADDR_FRAME_COUNT);
    peek(ADDR_SPECTRUM_COUNT);
    cycles(100);
    while (read_checks.size() > 0) check_read(read_checks.pop_front());
    $display("checked %0d frames whole, %0d spectra, %0d read-out beats, %0d register reads, %0d irq samples",
             frames_whole, spectra_done, readouts_checked, reads_checked, irq_checked);
    $display("commits taken %0d, refused %0d", commit_accepted, commit_refused);
    $display("bank reads in consecutive cycles at spectrum boundaries: %0d", collisions);
    $display("STATUS bits compared: locked %0d, lane_up %0d %0d %0d %0d, align %0d, overflow %0d, ramp %0d, queue %0d, pending %0d",
             status_bits[0], status_bits[4], status_bits[5], status_bits[6], status_bits[7], status_bits[8],
             status_bits[9], status_bits[10], status_bits[11], status_bits[16]);
    if (narrowest_high < 1.0e8)
      $display("cfg_clk_out narrowest pulses: high %0.4f ns, low %0.4f ns", narrowest_high, narrowest_low);
    $display("FIGURE cycles %0d", core_cycle);
    print_latency_figures();
  endtask

  // latency around each reset

  longint starts_before_reset = 0;
  int latency_before_reset = -1;

  function automatic void note_latency();
    starts_before_reset = starts;
    latency_before_reset = (latency_list.size() > 0) ? latency_list[$] : -1;
  endfunction

  // the start before the reset against the first start after it, for a source and a lane (-1 for all)
  function automatic void report_latency(string source, int lane);
    int after;
    if (starts == starts_before_reset) return;
    after = latency_list[starts_before_reset];
    $display("reset latency %s lane %s: before %s after %0d", source, lane < 0 ? "all" : $sformatf("%0d", lane),
             latency_before_reset < 0 ? "none" : $sformatf("%0d", latency_before_reset), after);
    if (latency_before_reset >= 0 && (after > latency_before_reset + 1 || after < latency_before_reset - 1))
      fail($sformatf("latency %0d after a reset by %s, %0d before it", after, source, latency_before_reset));
  endfunction

  // runs

  task automatic run_workload();
    doppler_set_t values;
    logic [1:0] resp;
    longint window_cycles;
    longint window_valid;
    real rate;

    fft_latency = 40;
    choose_skews(0);
    bring_up();
    poke(ADDR_INT_LENGTH, 32'd1);
    poke(ADDR_IRQ_ENABLE, 32'h0000_0F00);
    values.nco_freq = 32'h1234_5679;
    values.nco_ramp = 32'h0000_1000;
    values.rs_step = 32'hFFFF_FFFF;
    values.rs_ramp = 32'h0;
    values.bin_offset = 14'h1234;
    commit_set(values, resp);
    peek(ADDR_STATUS);
    wait_start(3000);
    wait_frames(3, 13000);
    cycles(2);
    if (frame_start_cycle.size() < 4) begin
      fail("workload did not reach its fourth frame");
      finish_run();
    end
    window_cycles = frame_start_cycle[3] - frame_start_cycle[1];
    window_valid = frame_start_valid[3] - frame_start_valid[1];
    rate = 4.0 * real'(window_valid) / real'(window_cycles);
    stall_count = window_cycles - window_valid - (frame_start_slips[3] - frame_start_slips[1]);
    wait_spectra(2, 6000);
    $display("steady state: %0d cycles, %0d with samples, %0d slips, narrowest slip gap %0d cycles",
             window_cycles, window_valid, slips, min_slip_gap);
    $display("FIGURE samples_per_cycle %0.4f", rate);
    $display("FIGURE stall_cycles %0d", stall_count + spectra_lost * 4096);
    if (rate < 3.995) fail($sformatf("throughput %0.4f samples per cycle", rate));
    if (min_slip_gap < 1024) fail($sformatf("slips %0d cycles apart", min_slip_gap));
    if (spectra_done < 2 || readouts_checked < 4096) fail("workload did not read out a spectrum");
    final_checks();
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [1:0] resp;
    bit ok;
    logic [11:0] rw[8];

    rw = '{ADDR_CTRL, ADDR_IRQ_ENABLE, ADDR_NCO_FREQ, ADDR_NCO_RAMP, ADDR_RS_STEP, ADDR_RS_RAMP,
           ADDR_BIN_OFFSET, ADDR_INT_LENGTH};
    lane_up = 4'h0;
    rst_n = 0;
    cycles(6);
    #(0.3 * period_ns);
    rst_n = 1;
    cycles(6);

    // reset values
    for (int a = 0; a <= 12'h034; a += 4) peek(12'(a));
    peek(12'hFFC);
    peek(12'h100);

    // byte enables and writes in every order
    for (int i = 0; i < 24; i++) begin
      reg_write_strobe(rw[i%8], rng.next(), 4'(rng.range(1, 15)), rng.range(0, 3), rng.range(0, 3),
                       rng.range(0, 2), resp, ok);
      peek(rw[i%8]);
    end
    poke(ADDR_CTRL, 32'h0);
    reg_write_strobe(ADDR_ID, 32'hFFFF_FFFF, 4'hF, 0, 2, 0, resp, ok);
    reg_write_strobe(ADDR_FRAME_COUNT, 32'h1234, 4'hF, 2, 0, 0, resp, ok);
    reg_write_strobe(12'h040, 32'h1234, 4'hF, 0, 0, 1, resp, ok);
    reg_write_strobe(12'hFFC, 32'h1234, 4'hF, 1, 0, 0, resp, ok);
    peek(ADDR_ID);
    peek(ADDR_FRAME_COUNT);
    peek(ADDR_COMMIT);

    // read and write taken in the same cycle
    for (int i = 0; i < 6; i++) begin
      fork
        reg_write_strobe(ADDR_NCO_RAMP, rng.next(), 4'hF, 0, 0, 0, resp, ok);
        reg_read(ADDR_NCO_RAMP, data);
      join
      fork
        reg_write_strobe(ADDR_IRQ_ENABLE, rng.next(), 4'hF, 1, 1, 0, resp, ok);
        begin
          cycles(2 + i);
          reg_read(ADDR_IRQ_ENABLE, data);
        end
      join
    end

    // lane up levels
    for (int n = 0; n < 4; n++) begin
      lane_up[n] = 1;
      cycles(40);
      peek(ADDR_STATUS);
    end
    lane_up = 4'h0;
    cycles(40);
    peek(ADDR_STATUS);

    // a commit stays pending while the lanes are down, and a second one is refused
    commit_set(random_set(1), resp);
    peek(ADDR_STATUS);
    commit_set(random_set(1), resp);
    if (resp != SLVERR) fail("second commit while pending was not refused");
    peek(ADDR_STATUS);

    // sticky bit, enable and clear
    poke(ADDR_IRQ_ENABLE, 32'h0);
    fft_orphan = ~fft_orphan;
    cycles(4200);
    peek(ADDR_STATUS);
    cycles(20);
    if (irq !== 1'b0) fail("irq high with enables off");
    poke(ADDR_IRQ_ENABLE, 32'h0000_0800);
    cycles(20);
    if (irq !== 1'b1) fail("irq low with QUEUE_ERR set and enabled");
    poke(ADDR_STATUS, 32'h0000_0700);
    peek(ADDR_STATUS);
    cycles(20);
    if (irq !== 1'b1) fail("irq cleared by a write of other bits");
    poke(ADDR_STATUS, 32'h0000_0800);
    peek(ADDR_STATUS);
    cycles(20);
    if (irq !== 1'b0) fail("irq still high after clearing QUEUE_ERR");
    poke(ADDR_IRQ_ENABLE, 32'h0000_0F00);
    cycles(40);
    final_checks();
  endtask

  task automatic run_axi_reset();
    logic [31:0] data;
    logic [1:0] resp;
    bit ok;
    int phase;
    real offset;

    lane_up = 4'h0;
    bring_up();

    // rst_n in each phase of a transfer, at four points of the cfg_clk cycle
    for (int round = 0; round < 24; round++) begin
      phase = round % 6;
      offset = 0.1 + 0.5 * real'(round / 6);
      poke(ADDR_NCO_FREQ, 32'hA5A5_0000 + 32'(round));
      fork
        begin
          case (phase)
            0: axi.write(ADDR_RS_STEP, 32'h1111_0000 + 32'(round), 4'hF, 0, 0, 0, resp, ok);
            1: axi.write(ADDR_RS_STEP, 32'h2222_0000 + 32'(round), 4'hF, 0, 3, 0, resp, ok);
            2: axi.write(ADDR_RS_STEP, 32'h3333_0000 + 32'(round), 4'hF, 3, 0, 0, resp, ok);
            3: axi.write(ADDR_RS_STEP, 32'h4444_0000 + 32'(round), 4'hF, 0, 0, 8, resp, ok);
            4: axi.read(ADDR_NCO_FREQ, 0, 0, data, resp, ok);
            default: axi.read(ADDR_NCO_FREQ, 0, 8, data, resp, ok);
          endcase
        end
        begin
          case (phase)
            0, 2: @(posedge axi_awvalid);
            1: @(posedge axi_wvalid);
            3: @(posedge axi_bvalid);
            4: @(posedge axi_arvalid);
            default: @(posedge axi_rvalid);
          endcase
          #(offset * period_ns);
          pulse_reset(4.0);
        end
      join
      cycles(20);
      peek(ADDR_RS_STEP);
      peek(ADDR_NCO_FREQ);
      peek(ADDR_CTRL);
    end

    // an access waiting at the release is taken in the first cycle after it
    for (int round = 0; round < 4; round++) begin
      rst_n = 0;
      cycles(3);
      fork
        if (round % 2 == 0) begin
          axi.read(ADDR_ID, -1, 0, data, resp, ok);
          if (data != ID_VALUE || resp != OKAY) fail("first read after reset");
        end else begin
          axi.write(ADDR_NCO_RAMP, 32'h5A5A_0000 + 32'(round), 4'hF, -1, -1, 0, resp, ok);
          if (resp != OKAY) fail("first write after reset");
        end
      join_none
      cycles(2);
      #(0.2 * period_ns * real'(round + 1));
      rst_n = 1;
      cycles(30);
      peek(ADDR_NCO_RAMP);
    end
    cycles(40);
    final_checks();
  endtask

  task automatic run_resets();
    logic [1:0] resp;
    logic [31:0] data;

    // random start: inputs toggle before any reset
    rst_n = 1;
    choose_skews(0);
    scramble = 1;
    for (int i = 0; i < 40; i++) begin
      lane_up = 4'(rng.next());
      scramble_data = rng.next();
      scramble_valid = rng.chance(500);
      scramble_first = rng.chance(300);
      #(period_ns);
    end
    scramble = 0;
    lane_up = 4'hF;
    #(0.37 * period_ns);
    pulse_reset(4.0);
    fork
      reg_read(ADDR_CTRL, data);
    join_none
    poke(ADDR_INT_LENGTH, 32'd2);
    poke(ADDR_IRQ_ENABLE, 32'h0000_0F00);
    wait_start(3000);
    wait_frames(1, 4500);
    cycles(1500);

    // registers set at random, then a reset in mid-traffic
    expect_stop = 1;
    stop_event_cycle = core_cycle;
    poke(ADDR_CTRL, 32'h0000_0005);
    load_shadows(random_set(1));
    poke(ADDR_INT_LENGTH, rng.next());
    reg_write(ADDR_COMMIT, 32'h1, resp);
    cycles(50);
    #(0.41 * period_ns);
    note_latency();
    pulse_reset(4.0);
    fork
      reg_read(ADDR_CTRL, data);
    join_none
    for (int a = 0; a <= 12'h030; a += 4) peek(12'(a));

    // the set after reset is all zero: three frames and their spectra with no commit
    wait_start(3000);
    report_latency("rst_n after register writes", -1);
    wait_frames(3, 13000);
    wait_spectra(spectra_done + 1, 6000);

    // resets while spec_first and while smp_first are high
    @(posedge spec_first);
    #(0.3 * period_ns);
    note_latency();
    pulse_reset(4.0);
    poke(ADDR_INT_LENGTH, 32'd2);
    wait_start(3000);
    report_latency("rst_n at spec_first", -1);
    @(posedge smp_first);
    #(0.6 * period_ns);
    note_latency();
    pulse_reset(4.0);
    poke(ADDR_INT_LENGTH, 32'd2);
    wait_start(3000);
    report_latency("rst_n at smp_first", -1);
    cycles(300);

    // rst_n alone at each phase of a lane word crossing, from each lane's clock in turn
    for (int k = 0; k < 4; k++) begin
      align_to_lane(k, 0.25 + real'(k));
      note_latency();
      pulse_reset(4.0);
      fork
        peek(ADDR_STATUS);
      join_none
      wait_start(3000);
      report_latency("rst_n", k);
      cycles(200);
    end

    // each lane's up alone for the minimum length, at each phase of its clock, so that
    // the settle time is nearly all of the lane reset
    for (int n = 0; n < 4; n++) begin
      align_to_lane(n, 0.2 + real'(n));
      note_latency();
      lane_down(n, 4.0);
      fork
        peek(ADDR_STATUS);
      join_none
      wait_start(3000);
      report_latency("settle", n);
      cycles(200);
    end

    // each lane's up alone for 300 core periods, while its PHY sends noise
    for (int n = 0; n < 4; n++) begin
      note_latency();
      lane_down(n, 300.0);
      fork
        peek(ADDR_STATUS);
      join_none
      wait_start(3000);
      report_latency("lane_up", n);
      cycles(200);
    end

    // each lane's reset bit alone
    for (int n = 0; n < 4; n++) begin
      expect_stop = 1;
      stop_event_cycle = core_cycle;
      note_latency();
      poke(ADDR_CTRL, 32'(1 << n));
      poke(ADDR_CTRL, 32'h0);
      peek(ADDR_STATUS);
      wait_start(1500);
      report_latency("LANE_RESET", n);
      cycles(200);
    end

    // rst_n during a lane reset handshake
    for (int k = 0; k < 6; k++) begin
      expect_stop = 1;
      stop_event_cycle = core_cycle;
      note_latency();
      fork
        poke(ADDR_CTRL, 32'h0000_0002);
        begin
          @(posedge axi_wvalid);
          repeat (1 + k) @(posedge core_clk);
          #(0.6 * period_ns);
          pulse_reset(4.0);
        end
      join
      peek(ADDR_CTRL);
      poke(ADDR_CTRL, 32'h0);
      poke(ADDR_INT_LENGTH, 32'd2);
      wait_start(3000);
      report_latency("rst_n in the LANE_RESET handshake", 1);
      cycles(200);
    end

    // every source together
    align_to_lane(3, 1.5);
    expect_stop = 1;
    stop_event_cycle = core_cycle;
    note_latency();
    fork
      poke(ADDR_CTRL, 32'h0000_000F);
    join
    fork
      lane_down(0, 4.0);
      lane_down(1, 4.0);
      lane_down(2, 4.0);
      lane_down(3, 4.0);
      pulse_reset(4.0);
    join
    fork
      peek(ADDR_CTRL);
    join_none
    wait_start(3000);
    report_latency("every source", -1);
    wait_frames(1, 4500);
    final_checks();
  endtask

  task automatic run_relink();
    int order[4];
    int swap;
    int pick;
    logic [31:0] data;
    logic [1:0] resp;
    longint target;
    int lead;
    int applied;
    int waited;

    choose_skews(1);
    for (int n = 0; n < 4; n++) order[n] = n;
    for (int n = 3; n > 0; n--) begin
      pick = rng.range(0, n);
      swap = order[n];
      order[n] = order[pick];
      order[pick] = swap;
    end
    rst_n = 0;
    lane_up = 4'h0;
    cycles(6);
    rst_n = 1;
    poke(ADDR_IRQ_ENABLE, 32'h0000_0100);

    // lanes lock microseconds apart
    for (int n = 0; n < 4; n++) begin
      lane_up[order[n]] = 1;
      if (n < 3) cycles(1125);
    end
    wait_start(3000);
    cycles(100);
    expect_sticky_clear();
    cycles(400);
    peek(ADDR_STATUS);
    poke(ADDR_IRQ_ENABLE, 32'h0000_0300);

    // relink each lane, coming back with another skew
    for (int n = 0; n < 4; n++) begin
      expect_stop = 1;
      stop_event_cycle = core_cycle;
      note_latency();
      lane_up[n] = 0;
      cycles(150);
      choose_lane_skew(n, n % 2 == 0);
      cycles(50);
      lane_up[n] = 1;
      wait_start(2500);
      report_latency("relink", n);
      cycles(100);
      expect_sticky_clear();
      cycles(200);
      peek(ADDR_STATUS);
    end

    // commits swept across the start that follows a relink of lane 3
    // each relink starts on the marker one period after the last start's marker. A set is seen
    // three cycles after its toggle, and a start inside those cycles must keep the whole old set.
    applied = 0;
    waited = 0;
    for (lead = 34; lead >= 8 && waited < 2; lead -= 2) begin
      target = start_cycle + 256 * ((core_cycle + 205 - start_cycle + 255) / 256);
      while (core_cycle < target - 200) @(posedge core_clk);
      expect_stop = 1;
      stop_event_cycle = core_cycle;
      poke(ADDR_CTRL, 32'h0000_0008);
      poke(ADDR_CTRL, 32'h0);
      load_shadows(random_set(1));
      while (core_cycle < target - lead) @(posedge core_clk);
      reg_write(ADDR_COMMIT, 32'h1, resp);
      wait_start(600);
      cycles(40);
      if (resp == OKAY && candidates.size() == 1) begin
        if (candidates[0].pending) waited++;
        else applied++;
      end
      $display("commit written %0d cycles before the start expected at %0d: start at %0d, %s", lead, target,
               start_cycle, resp != OKAY ? "refused" : candidates[0].pending ? "waits" : "applied");
    end
    if (applied == 0 || waited == 0) fail("bench: the commits did not sweep across a start");
    expect_stop = 1;
    stop_event_cycle = core_cycle;
    poke(ADDR_CTRL, 32'h0000_0008);
    poke(ADDR_CTRL, 32'h0);
    wait_start(600);
    cycles(200);
    peek(ADDR_STATUS);

    // a dropped word: alignment error, irq and a new lock
    for (int n = 1; n < 3; n++) begin
      wait_step(100);
      expect_stop = 1;
      drain_limit = 600;
      stop_event_cycle = core_cycle;
      sticky[ALIGN_ERR].set(core_cycle, OPEN, 0);
      lane_drop[n] = ~lane_drop[n];
      wait_start(2000);
      sticky[ALIGN_ERR].close(core_cycle);
      cycles(100);
      peek(ADDR_STATUS);
      if (irq !== 1'b1) fail("irq low after an alignment error");
      expect_sticky_clear();
      cycles(50);
      if (irq !== 1'b0) fail("irq high after clearing ALIGN_ERR");
      cycles(200);
    end
    final_checks();
  endtask

  task automatic run_commits();
    doppler_set_t values;
    logic [1:0] resp;
    int leads[5];
    int outcome[5];
    longint commit_frame;

    fft_latency = 40;
    choose_skews(0);
    rst_n = 0;
    lane_up = 4'h0;
    cycles(6);
    rst_n = 1;
    cycles(4);
    poke(ADDR_INT_LENGTH, 32'd1);
    poke(ADDR_IRQ_ENABLE, 32'h0000_0F00);

    // commit while the lanes are down, applied at the start
    // with the next set's step and ramp, this step and ramp put the first output of frame 2
    // 2^-43 of a sample below a whole sample, so the switch sample there depends on the
    // lowest bits of the ramp product
    values = '{32'h0100_0000, 32'h0000_0400, 32'h80FF_FE00, 32'h0000_1001, 14'd100};
    commit_set(values, resp);
    cycles(20);
    peek(ADDR_STATUS);
    lane_up = 4'hF;
    cycles(200);
    peek(ADDR_STATUS);
    wait_start(3000);
    cycles(200);
    peek(ADDR_STATUS);

    // large change, then a refused commit while pending
    cycles(300);
    values = '{32'hC000_0001, 32'hFFFF_F000, 32'hFFFF_F000, 32'hF800_0000, 14'd9000};
    commit_set(values, resp);
    peek(ADDR_STATUS);
    commit_set('{32'h0BAD_0BAD, 32'h0000_3000, 32'h0000_0001, 32'h0400_0000, 14'd1}, resp);
    if (resp != SLVERR) fail("commit while pending was not refused");
    load_shadows(random_set(1));
    wait_frames(1, 5000);
    cycles(100);
    $display("frame 2 predicted at sample %0d + %h", candidates[0].predicted_w, candidates[0].predicted_p);
    if (candidates[0].frame != 1 || FRACTION_MASK - candidates[0].predicted_p >= 16383)
      fail("bench: frame 2 does not begin just below a whole sample");

    // back-to-back frames; the ramp leaves the step's range
    values = '{32'h3333_3333, 32'h0001_0000, 32'hFFFF_0000, 32'h0010_0000, 14'd16383};
    commit_set(values, resp);
    wait_frames(1, 5000);
    cycles(100);
    peek(ADDR_STATUS);
    values = '{32'hF000_0000, 32'h0, 32'h0000_1000, 32'h8000_0000, 14'd5};
    commit_set(values, resp);
    wait_frames(1, 5000);
    cycles(200);
    peek(ADDR_STATUS);
    expect_sticky_clear();

    // a ramp that ends its frame at the top of the range, then stops at the next frame start
    values = '{32'h0F0F_0F0F, 32'h0000_0100, 32'hFBFF_FFFF, 32'h1000_0000, 14'd6000};
    commit_set(values, resp);
    wait_frames(2, 9000);
    cycles(200);
    peek(ADDR_STATUS);
    expect_sticky_clear();

    // commits at and next to the closing point
    leads = '{80, 24, 16, 8, -4};
    foreach (leads[i]) begin
      values = random_set(1);
      load_shadows(values);
      wait_step(CLOSING_STEP - leads[i]);
      commit_frame = candidates[0].frame;
      applied_frames.delete();
      reg_write(ADDR_COMMIT, 32'h1, resp);
      wait_frames(1, 5000);
      cycles(200);
      if (candidates[0].pending) begin
        wait_frames(1, 5000);
        cycles(100);
      end
      outcome[i] = applied_frames.size() > 0 ? int'(applied_frames[0] - commit_frame) : 0;
      $display("commit %0d steps before the closing point of frame %0d (cycle %0d) applied at frame +%0d",
               leads[i], commit_frame, commit_cycle_last, outcome[i]);
      peek(ADDR_STATUS);
    end
    if (outcome[0] != 1) fail("commit well before the closing point missed the next frame");
    if (outcome[4] != 2) fail("commit after the closing point taken for the next frame");
    for (int i = 1; i < 5; i++) begin
      if (outcome[i] < outcome[i-1] || outcome[i] < 1 || outcome[i] > 2)
        fail("commits around the closing point applied out of order");
    end

    // three cycles before a frame boundary: the frame after next
    values = random_set(1);
    load_shadows(values);
    wait_step(FRAME_STEPS - 7);
    applied_frames.delete();
    commit_frame = candidates[0].frame;
    reg_write(ADDR_COMMIT, 32'h1, resp);
    cycles(100);
    $display("commit taken %0d cycles before the first output of frame %0d",
             frame_start_cycle[commit_frame+1] - commit_cycle_last, commit_frame + 1);
    commit_set(random_set(0), resp);
    if (resp != SLVERR) fail("commit while pending was not refused");
    peek(ADDR_STATUS);
    wait_frames(1, 5000);
    cycles(100);
    if (applied_frames.size() == 0 || applied_frames[0] != commit_frame + 2)
      fail("commit three cycles before a frame boundary not applied at the frame after next");

    // a relink while a commit is pending applies it at the start, with its ramp zeroed there
    values = random_set(0);
    values.rs_step = 32'h0000_1000;
    values.rs_ramp = 32'hFFF0_0000;
    commit_set(values, resp);
    expect_sticky_clear();
    cycles(100);
    lane_down(2, 300.0);
    wait_start(3000);
    cycles(300);
    peek(ADDR_STATUS);

    // an integration longer than 32 spectra: no read-out in its first three
    poke(ADDR_INT_LENGTH, 32'd34);
    wait_frames(3, 13000);
    wait_spectra(frames_whole, 6000);
    final_checks();
  endtask

  task automatic run_collisions();
    doppler_set_t values;
    logic [1:0] resp;
    int steps[2];

    fft_latency = 20;
    fft_gaps = 5;
    choose_skews(0);
    bring_up();
    poke(ADDR_INT_LENGTH, 32'd2);
    // the largest step puts the first output of frame 1 2^-28 of a sample below a whole sample
    values = '{32'h0300_0000, 32'h0, 32'hFFFF_FFFF, 32'h0, 14'(rng.next())};
    commit_set(values, resp);
    wait_start(3000);

    // offset changes whose last and first reads meet in one bank
    steps = '{3, 5};
    foreach (steps[i]) begin
      cycles(200);
      values.bin_offset = values.bin_offset + 14'(8 * rng.range(1, 2047) + steps[i]);
      values.nco_freq = rng.next();
      commit_set(values, resp);
      wait_frames(1, 5000);
    end
    wait_spectra(3, 9000);
    if (collisions < 6) fail($sformatf("only %0d bank collisions at offset changes", collisions));
    final_checks();
  endtask

  task automatic run_midframe();
    logic [1:0] resp;
    longint spectra_before;
    doppler_set_t values;

    fft_latency = 2500;
    fft_gaps = 30;
    fft_junk = 50;
    choose_skews(0);
    bring_up();
    poke(ADDR_INT_LENGTH, 32'd1);
    poke(ADDR_IRQ_ENABLE, 32'h0000_0800);
    values = '{32'h0200_0000, 32'h0, 32'h1000_0000, 32'h0, 14'd4000};
    commit_set(values, resp);
    wait_start(3000);
    wait_frames(2, 9000);
    cycles(2000);

    // rst_n in mid-frame with frames inside the FFT
    #(0.7 * period_ns);
    note_latency();
    pulse_reset(4.0);
    spectra_before = spectra_done;
    poke(ADDR_INT_LENGTH, 32'd0);
    poke(ADDR_IRQ_ENABLE, 32'h0000_0800);
    values.bin_offset = 14'd77;
    commit_set(values, resp);
    cycles(20);
    fft_orphan = ~fft_orphan;
    wait_start(3000);
    report_latency("rst_n in mid-frame", -1);
    cycles(200);
    peek(ADDR_STATUS);
    expect_sticky_clear();
    wait_frames(2, 9000);
    cycles(2000);

    // a relink in mid-frame; the FFT still returns the whole frames
    note_latency();
    lane_down(1, 100.0);
    wait_start(3000);
    report_latency("relink in mid-frame", 1);
    cycles(200);
    wait_spectra(spectra_before + 2, 9000);
    peek(ADDR_STATUS);
    final_checks();
  endtask

  // an FFT that holds five frames overruns the frame queue
  task automatic run_queue();
    doppler_set_t values;
    logic [1:0] resp;

    fft_latency = 4 * FRAME_STEPS + 200;
    choose_skews(0);
    bring_up();
    poke(ADDR_INT_LENGTH, 32'd1);
    poke(ADDR_IRQ_ENABLE, 32'h0000_0800);
    values = '{32'h0700_0000, 32'h0, 32'h0, 32'h0, 14'd300};
    commit_set(values, resp);
    wait_start(3000);
    wait_frames(4, 17000);
    cycles(200);
    peek(ADDR_STATUS);
    if (irq !== 1'b0) fail("irq high before the queue overran");
    wait_frames(1, 5000);
    cycles(100);
    peek(ADDR_STATUS);
    if (irq !== 1'b1) fail("irq low after a push into a full frame queue");
    expect_sticky_clear();
    wait_spectra(2, 9000);
    final_checks();
  endtask

  // the RTL against the Python model's vectors
  task automatic run_model();
    doppler_set_t first_set;
    doppler_set_t second_set;
    logic [1:0] resp;
    longint base;
    longint deadline;
    int commit_step;

    // unread lines keep a flag that no file line has
    foreach (vector_groups[i]) vector_groups[i] = {1'b1, 64'h0};
    foreach (vector_smp[i]) vector_smp[i] = {2'b10, 80'h0};
    $readmemh("tests/cases/model_config.hex", vector_config);
    $readmemh("tests/cases/model_groups.hex", vector_groups);
    $readmemh("tests/cases/model_smp.hex", vector_smp);
    while (vector_group_count < VECTOR_GROUPS && !vector_groups[vector_group_count][64]) vector_group_count++;
    while (vector_step_count < VECTOR_STEPS && vector_smp[vector_step_count][81:80] != 2'b10) vector_step_count++;
    $display("model vectors: %0d groups, %0d steps", vector_group_count, vector_step_count);
    if (vector_group_count == 0 || vector_group_count % (4 * MARKER_PERIOD) != 0 || vector_step_count == 0) begin
      fail("model vectors missing or not whole marker periods");
      finish_run();
    end
    first_set = '{vector_config[0], vector_config[1], vector_config[2], vector_config[3], 14'(vector_config[4])};
    second_set = '{vector_config[6], vector_config[7], vector_config[8], vector_config[9], 14'(vector_config[10])};
    commit_step = int'(vector_config[11]);

    // first set committed with the lanes down, bins idle
    vector_run = 1;
    scramble = 1;
    rst_n = 0;
    lane_up = 4'h0;
    cycles(6);
    rst_n = 1;
    cycles(4);
    poke(ADDR_INT_LENGTH, vector_config[5]);
    commit_set(first_set, resp);
    if (resp != OKAY) fail("first vector set not committed");
    lane_up = 4'hF;
    cycles(SETTLE_CYCLES + 150);

    // word 0 of every lane at one common lane edge, so the skew is under one word
    base = 0;
    for (int n = 0; n < 4; n++) if (lane_edges[n] > base) base = lane_edges[n];
    vector_base_edge = base + 2;
    vector_feed = 1;
    deadline = core_cycle + 1000;
    while (!vector_started && core_cycle < deadline) @(posedge core_clk);
    if (!vector_started) begin
      fail("no start on the vector stream");
      finish_run();
    end

    // second set, committed at the model's step
    load_shadows(second_set);
    while (vector_index < commit_step - 40) @(posedge core_clk);
    reg_write(ADDR_COMMIT, 32'h1, resp);
    if (resp != OKAY) fail("second vector set not committed");
    peek(ADDR_STATUS);
    deadline = core_cycle + 2 * vector_step_count;
    while (vector_index < vector_step_count && core_cycle < deadline) @(posedge core_clk);
    if (vector_index < vector_step_count) fail($sformatf("vector stream stopped at step %0d", vector_index));
    $display("compared %0d smp_ cycles with the model vectors, %0d frame boundaries", vector_checked, vector_frames);
    if (vector_frames < 2) fail("vector stream did not reach frame 2");
    final_checks();
  endtask

  // shift mode with scan_en low: every domain on core_clk, the lane clock pins stopped
  task automatic run_test_mode();
    doppler_set_t values;
    logic [1:0] resp;

    test_mode = 1;
    fft_latency = 40;
    choose_skews(0);
    bring_up();
    poke(ADDR_INT_LENGTH, 32'd1);
    poke(ADDR_IRQ_ENABLE, 32'h0000_0F00);
    peek(ADDR_ID);
    for (int i = 0; i < 4; i++) begin
      poke(ADDR_NCO_RAMP, rng.next());
      peek(ADDR_NCO_RAMP);
    end
    values = '{32'h0456_789A, 32'h0000_0800, 32'hC000_0000, 32'h0000_0000, 14'd4321};
    commit_set(values, resp);
    peek(ADDR_STATUS);
    wait_start(3000);
    wait_frames(1, 5000);
    peek(ADDR_STATUS);
    $display("cfg_clk_out periods measured in shift mode: %0d", test_periods);
    if (test_periods < 1000) fail($sformatf("only %0d cfg_clk_out periods measured", test_periods));
    final_checks();
  endtask

  // long integrations of near full-scale bins

  // bit 22 takes 128 spectra at 2^15 a channel; the parts inside full scale lower the mean power
  // by about 1.5%, and the rest is margin
  localparam int SHORT_INTEGRATION = 3;
  localparam int LONG_INTEGRATION = 136;
  localparam longint SHORT_FLOOR = 64'd1 << 16;
  localparam longint LONG_FLOOR = 64'd1 << 22;

  function automatic void sum_range(output longint smallest, output longint largest);
    smallest = SUM_MASK;
    largest = 0;
    foreach (sums[c]) begin
      if (sums[c] < smallest) smallest = sums[c];
      if (sums[c] > largest) largest = sums[c];
    end
  endfunction

  // every reference sum against the floor, once the last spectrum of the integration is in
  task automatic check_sums_reached(longint spectra, int length, longint floor);
    longint deadline;
    longint smallest;
    longint largest;

    // at the falling edge the reference holds the last bin of that spectrum and none of the next
    deadline = core_cycle + longint'(length + 2) * 4400;
    while (spectra_done < spectra && core_cycle < deadline) @(negedge core_clk);
    if (spectra_done < spectra) begin
      fail($sformatf("only %0d of %0d spectra accumulated", spectra_done, spectra));
      return;
    end
    sum_range(smallest, largest);
    $display("integration of %0d spectra: sums %0d to %0d", length, smallest, largest);
    if (smallest < floor)
      fail($sformatf("integration of %0d spectra left a sum of %0d, below %0d", length, smallest, floor));
  endtask

  task automatic run_integration();
    doppler_set_t values;
    logic [1:0] resp;

    fft_latency = 40;
    fft_full_scale = 1;
    choose_skews(0);
    bring_up();
    poke(ADDR_INT_LENGTH, SHORT_INTEGRATION);
    poke(ADDR_IRQ_ENABLE, 32'h0000_0F00);
    // a small step slips about once in eight frames, so most spectra follow each other without a
    // gap and the offset change below reads a bank twice at the boundary
    values = '{32'h0A5A_5A5B, 32'h0, 32'h0800_0000, 32'h0, 14'd9000};
    commit_set(values, resp);
    wait_start(3000);

    // the long length is written inside the short integration and takes effect at the next
    wait_frames(1, 5000);
    poke(ADDR_INT_LENGTH, LONG_INTEGRATION);
    peek(ADDR_INT_LENGTH);
    check_sums_reached(SHORT_INTEGRATION, SHORT_INTEGRATION, SHORT_FLOOR);

    // an offset change inside the long integration
    wait_frames(8, 40000);
    values.bin_offset = values.bin_offset + 14'(8 * 1000 + 3);
    commit_set(values, resp);
    check_sums_reached(SHORT_INTEGRATION + LONG_INTEGRATION, LONG_INTEGRATION, LONG_FLOOR);

    // the start spectrum of the next integration reads the long sums out
    wait_spectra(SHORT_INTEGRATION + LONG_INTEGRATION + 1, 6000);
    peek(ADDR_STATUS);
    if (readouts_checked != 2 * CHANNELS / 4)
      fail($sformatf("%0d read-out beats checked, expected %0d", readouts_checked, 2 * CHANNELS / 4));
    final_checks();
  endtask

  // clocks and run selection

  initial begin
    real value;
    longint period_fs;

    if ($value$plusargs("period_ns=%f", value)) period_ns = value;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("test=%s", test_name)) ;
    trace_axi = $test$plusargs("trace_axi");
    rng = new(seed);
    init_tables();
    build_models();

    period_fs = longint'(period_ns * 1.0e6 + 0.5);
    half_fs = period_fs / 2;
    period_ns = real'(2 * half_fs) / 1.0e6;
    for (int n = 0; n < 4; n++) begin
      // keep lane edges clear of core edges
      lane_phase_fs[n] = longint'(rng.range(0, 7)) * half_fs + longint'(rng.range(20000, int'(half_fs) - 20000));
    end
    stream_seed = seed * 7 + 3;
    $display("test %s seed %0d core period %0.4f ns lane phases %0d %0d %0d %0d fs", test_name, seed,
             period_ns, lane_phase_fs[0], lane_phase_fs[1], lane_phase_fs[2], lane_phase_fs[3]);

    fork
      forever begin
        #(fs_to_ns(half_fs));
        core_clk = ~core_clk;
      end
      for (int n = 0; n < 4; n++) begin
        automatic int lane = n;
        fork
          begin
            #(fs_to_ns(lane_phase_fs[lane]));
            // the pin follows in the same step, so lane data and the pin clock keep their order
            forever begin
              lane_clk[lane] = 1;
              pin_clk[lane] = !test_mode;
              #(fs_to_ns(4 * half_fs));
              lane_clk[lane] = 0;
              pin_clk[lane] = 0;
              #(fs_to_ns(4 * half_fs));
            end
          end
        join_none
      end
    join_none

    case (test_name)
      "workload": begin
        watchdog_cycles = 40000;
        run_workload();
      end
      "registers": begin
        watchdog_cycles = 20000;
        run_registers();
      end
      "axi_reset": begin
        watchdog_cycles = 20000;
        run_axi_reset();
      end
      "resets": begin
        watchdog_cycles = 80000;
        run_resets();
      end
      "relink": begin
        watchdog_cycles = 40000;
        run_relink();
      end
      "commits": begin
        watchdog_cycles = 100000;
        run_commits();
      end
      "collisions": begin
        watchdog_cycles = 40000;
        run_collisions();
      end
      "queue": begin
        watchdog_cycles = 40000;
        run_queue();
      end
      "midframe": begin
        watchdog_cycles = 60000;
        run_midframe();
      end
      "model": begin
        watchdog_cycles = 20000;
        run_model();
      end
      "test_mode": begin
        watchdog_cycles = 12000;
        run_test_mode();
      end
      "integration": begin
        watchdog_cycles = 640000;
        run_integration();
      end
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
