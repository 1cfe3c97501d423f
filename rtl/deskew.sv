module deskew (
  input  logic         clk,
  input  logic         rst,
  input  logic [3:0]   lanes_in_reset,
  input  logic [3:0]   ready,
  input  logic [3:0]   empty,
  input  logic [3:0]   overflow,
  input  logic [259:0] read_words,
  output logic         flush,
  output logic         hunt,
  output logic [3:0]   read,
  output logic         grp_valid,
  output logic         grp_start,
  output logic [63:0]  grp_data,
  output logic         locked,
  output logic         align_err_toggle,
  output logic [3:0]   overflow_toggle
);

  logic [64:0] lane_words [4];
  logic [64:0] lane_word;
  logic        running;
  logic        hunting;
  logic [1:0]  phase;
  logic        emit;
  logic        emit_first;
  logic [1:0]  emit_lane;
  logic        rotation_marker;
  logic [3:0]  overflow_last;
  logic [3:0]  overflow_rise;
  logic        any_reset;
  logic        overflow_event;
  logic        start;
  logic        reading;
  logic        empty_read;
  logic        mismatch;
  logic        fault;
  logic        stop;

  for (genvar lane = 0; lane < 4; lane++) begin : unpack
    assign lane_words[lane] = read_words[65*lane +: 65];
  end

  // stop and start conditions
  // The start is not registered: lane 0 is read in the cycle that all lanes are seen
  // ready. One more cycle here would leave no overflow margin at the tolerated skew.
  assign any_reset = |lanes_in_reset;
  assign overflow_rise = overflow & ~overflow_last;
  assign overflow_event = |overflow_rise;
  assign start = hunting & (&ready) & ~any_reset & ~overflow_event;
  assign reading = start | running;
  assign empty_read = running & empty[phase];
  assign lane_word = lane_words[emit_lane];
  assign mismatch = emit & (emit_lane != 2'd0) & (lane_word[64] != rotation_marker);
  assign fault = empty_read | mismatch;
  assign stop = any_reset | overflow_event | fault;

  // lane control
  assign flush = ~running & ~hunting;
  assign hunt = hunting;
  assign read = reading ? (4'b0001 << phase) : 4'b0000;
  assign locked = running;

  always_ff @(posedge clk) begin
    if (rst || any_reset) begin
      running <= 1'b0;
      hunting <= 1'b0;
    end else if (running) begin
      if (overflow_event || fault) begin
        running <= 1'b0;
        hunting <= 1'b1;
      end
    end else if (start) begin
      running <= 1'b1;
      hunting <= 1'b0;
    end else begin
      hunting <= 1'b1;
    end
  end

  // rotation
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 2'd0;
      emit <= 1'b0;
      emit_first <= 1'b0;
      emit_lane <= 2'd0;
    end else begin
      if (reading && !stop) begin
        phase <= phase + 1'b1;
      end else begin
        phase <= 2'd0;
      end
      emit <= reading & ~stop;
      emit_first <= start;
      emit_lane <= phase;
    end
  end

  // group output
  always_ff @(posedge clk) begin
    if (rst) begin
      grp_valid <= 1'b0;
      grp_start <= 1'b0;
      rotation_marker <= 1'b0;
    end else begin
      grp_valid <= emit & ~stop;
      grp_start <= emit_first & ~stop;
      if (emit && emit_lane == 2'd0) begin
        rotation_marker <= lane_word[64];
      end
    end
  end

  always_ff @(posedge clk) begin
    grp_data <= lane_word[63:0];
  end

  // status events
  always_ff @(posedge clk) begin
    if (rst) begin
      align_err_toggle <= 1'b0;
      overflow_toggle <= '0;
      overflow_last <= '0;
    end else begin
      align_err_toggle <= align_err_toggle ^ (fault & ~any_reset);
      overflow_toggle <= overflow_toggle ^ overflow_rise;
      overflow_last <= overflow;
    end
  end

endmodule
