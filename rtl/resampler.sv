module resampler (
  input  logic        clk,
  input  logic        rst,
  input  logic        grp_valid,
  input  logic        grp_start,
  input  logic        mix_valid,
  input  logic        mix_start,
  input  logic [79:0] mix_data,
  input  logic        commit_toggle,
  input  logic [31:0] cm_nco_freq,
  input  logic [31:0] cm_nco_ramp,
  input  logic [31:0] cm_rs_step,
  input  logic [31:0] cm_rs_ramp,
  input  logic [13:0] cm_bin_offset,
  input  logic [23:0] int_length,
  output logic        apply_toggle,
  output logic        ramp_limit_toggle,
  output logic [31:0] frame_count,
  output logic [31:0] nco_freq,
  output logic [31:0] nco_ramp,
  output logic        nco_switch,
  output logic [15:0] nco_switch_sample,
  output logic [79:0] smp_data,
  output logic        smp_valid,
  output logic        smp_first,
  output logic        fq_push,
  output logic [13:0] fq_offset,
  output logic        fq_int_start
);

  localparam int STAGES = 14;

  // commit and sets
  logic [2:0]  commit_delay;
  logic        pending;
  logic        planned;
  logic [33:0] committed_step_triple;
  logic [33:0] committed_ramp_triple;
  logic [47:0] committed_last;
  logic        committed_ok;
  logic [31:0] active_nco_freq;
  logic [31:0] active_nco_ramp;
  logic [31:0] active_rs_step;
  logic [31:0] active_rs_ramp;
  logic [13:0] active_bin_offset;
  logic [33:0] active_step_triple;
  logic [33:0] active_ramp_triple;
  logic        active_ramp_ok;
  logic [31:0] start_step;
  logic [33:0] start_step_triple;
  logic [31:0] start_ramp;
  logic [33:0] start_ramp_triple;
  logic        start_ok;
  logic        begin_event;
  logic        frame_apply;
  logic        apply_now;

  // recurrence
  logic        running;
  logic        start;
  logic        step;
  logic        produce;
  logic [55:0] phase;
  logic [45:0] delta;
  logic [47:0] delta_triple;
  logic [31:0] ramp;
  logic [33:0] ramp_triple;
  logic [3:0]  level;
  logic [15:0] step_count;
  logic [11:0] frame_step;
  logic        frame_limited;
  logic [56:0] sum_three;
  logic [56:0] sum_four;

  // next frame and switch sample
  logic [13:0] frame_offset;
  logic [13:0] record_offset;
  logic [55:0] frame_phase;
  logic [45:0] frame_delta;
  logic [15:0] frame_w;
  logic [47:0] carried_raw;
  logic [45:0] carried_delta;
  logic [47:0] carried_triple;
  logic [47:0] carried_last;
  logic        carried_ok;
  logic [45:0] next_delta;
  logic [47:0] next_delta_triple;
  logic [31:0] next_ramp;
  logic [33:0] next_ramp_triple;
  logic        next_ok;
  logic [43:0] ramp_product;
  logic [60:0] position;
  logic [15:0] switch_prediction;

  // step pipeline
  logic [2:0]  flag_pipe [STAGES];
  logic        s1_closing;
  logic [55:0] s1_phase;
  logic [45:0] s1_delta;
  logic [47:0] s1_delta_triple;
  logic [2:0]  s1_window;
  logic [15:0] s1_w;
  logic [28:0] low_one;
  logic [28:0] low_two;
  logic [28:0] low_three;
  logic [27:0] s2_phase_high;
  logic [17:0] s2_single_high;
  logic [18:0] s2_double_high;
  logic [19:0] s2_triple_high;
  logic [3:1]  s2_carry;
  logic [2:0]  s2_window;
  logic [28:0] high_one;
  logic [28:0] high_two;
  logic [28:0] high_three;
  logic [2:0]  select_pipe [5][4];
  logic [7:0]  fraction_pipe [5][4];

  // window and taps
  logic [79:0]  window_mid;
  logic [79:0]  window_old;
  logic [239:0] window;
  logic [79:0]  tap_reg [4];
  logic [7:0]   fraction_reg [4];
  logic [23:0]  countdown;

  // commit seen by the core
  // The delay gives the committed-set adders time to settle before a commit
  // can be used.
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_delay <= '0;
    end else begin
      commit_delay <= {commit_delay[1:0], commit_toggle};
    end
  end

  assign pending = commit_delay[2] ^ apply_toggle;

  // committed set derived values
  split_adder #(.WIDTH(34)) committed_step_sum (
    .clk      (clk),
    .rst      (rst),
    .a        ({2'd0, cm_rs_step}),
    .b        ({1'b0, cm_rs_step, 1'b0}),
    .c        (34'd0),
    .carry_in (1'b0),
    .sum      (committed_step_triple)
  );

  split_adder #(.WIDTH(34)) committed_ramp_sum (
    .clk      (clk),
    .rst      (rst),
    .a        ({{2{cm_rs_ramp[31]}}, cm_rs_ramp}),
    .b        ({cm_rs_ramp[31], cm_rs_ramp, 1'b0}),
    .c        (34'd0),
    .carry_in (1'b0),
    .sum      (committed_ramp_triple)
  );

  split_adder #(.WIDTH(48)) committed_check (
    .clk      (clk),
    .rst      (rst),
    .a        ({2'd0, cm_rs_step, 14'd0}),
    .b        ({{4{cm_rs_ramp[31]}}, cm_rs_ramp, 12'd0}),
    .c        (~{{16{cm_rs_ramp[31]}}, cm_rs_ramp}),
    .carry_in (1'b1),
    .sum      (committed_last)
  );

  assign committed_ok = (committed_last[47:46] == 2'd0);

  // set taken at a start
  always_comb begin
    if (pending) begin
      start_step = cm_rs_step;
      start_step_triple = committed_step_triple;
      start_ramp = cm_rs_ramp;
      start_ramp_triple = committed_ramp_triple;
      start_ok = committed_ok;
      nco_freq = cm_nco_freq;
      nco_ramp = cm_nco_ramp;
    end else begin
      start_step = active_rs_step;
      start_step_triple = active_step_triple;
      start_ramp = active_rs_ramp;
      start_ramp_triple = active_ramp_triple;
      start_ok = active_ramp_ok;
      nco_freq = active_nco_freq;
      nco_ramp = active_nco_ramp;
    end
  end

  assign nco_switch = planned;

  // apply, plan and frame begin
  // Frame events act one cycle after their step, from the stage 1 registers,
  // to keep them off the recurrence.
  assign begin_event = flag_pipe[0][1];
  assign frame_apply = begin_event & planned;
  assign apply_now = frame_apply | (start & pending);

  always_ff @(posedge clk) begin
    if (rst) begin
      apply_toggle <= 1'b0;
      active_nco_freq <= '0;
      active_nco_ramp <= '0;
      active_rs_step <= '0;
      active_rs_ramp <= '0;
      active_bin_offset <= '0;
      active_step_triple <= '0;
      active_ramp_triple <= '0;
      active_ramp_ok <= 1'b1;
    end else if (apply_now) begin
      apply_toggle <= ~apply_toggle;
      active_nco_freq <= cm_nco_freq;
      active_nco_ramp <= cm_nco_ramp;
      active_rs_step <= cm_rs_step;
      active_rs_ramp <= cm_rs_ramp;
      active_bin_offset <= cm_bin_offset;
      active_step_triple <= committed_step_triple;
      active_ramp_triple <= committed_ramp_triple;
      active_ramp_ok <= committed_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      planned <= 1'b0;
      nco_switch_sample <= '0;
      ramp_limit_toggle <= 1'b0;
      frame_offset <= '0;
      record_offset <= '0;
    end else begin
      if (start || frame_apply) begin
        planned <= 1'b0;
      end else if (s1_closing) begin
        planned <= 1'b1;
      end
      if (s1_closing) begin
        nco_switch_sample <= switch_prediction;
      end
      if (begin_event) begin
        ramp_limit_toggle <= ramp_limit_toggle ^ frame_limited;
        if (planned) begin
          frame_offset <= cm_bin_offset;
        end else begin
          frame_offset <= active_bin_offset;
        end
      end
      if (flag_pipe[0][0]) begin
        record_offset <= frame_offset;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (begin_event) begin
      frame_phase <= s1_phase;
      frame_delta <= s1_delta;
      frame_w <= s1_w;
    end
  end

  // phase recurrence
  assign start = grp_valid & grp_start;
  assign step = grp_valid & ~grp_start & running;
  assign sum_three = {1'b0, phase} + {9'd0, delta_triple};
  assign sum_four = {1'b0, phase} + {9'd0, delta, 2'd0};
  assign produce = step & (sum_three[56] ? (level >= 4'd6) : (level >= 4'd5));

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (!grp_valid) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      phase <= '0;
      level <= 4'd7;
      step_count <= '0;
      frame_step <= '0;
      delta <= {start_step, 14'd0};
      delta_triple <= {start_step_triple, 14'd0};
      if (start_ok) begin
        ramp <= start_ramp;
        ramp_triple <= start_ramp_triple;
      end else begin
        ramp <= '0;
        ramp_triple <= '0;
      end
      frame_limited <= ~start_ok;
    end else if (step) begin
      step_count <= step_count + 16'd1;
      if (produce) begin
        phase <= sum_four[55:0];
        level <= level - {3'd0, sum_four[56]};
        frame_step <= frame_step + 12'd1;
        if (frame_step == 12'd4095) begin
          delta <= next_delta;
          delta_triple <= next_delta_triple;
          if (next_ok) begin
            ramp <= next_ramp;
            ramp_triple <= next_ramp_triple;
          end else begin
            ramp <= '0;
            ramp_triple <= '0;
          end
          frame_limited <= ~next_ok;
        end else begin
          delta <= delta + {{14{ramp[31]}}, ramp};
          delta_triple <= delta_triple + {{14{ramp_triple[33]}}, ramp_triple};
        end
      end else begin
        level <= level + 4'd4;
      end
    end
  end

  // next frame, carried step
  split_adder #(.WIDTH(48)) carried_sum (
    .clk      (clk),
    .rst      (rst),
    .a        ({2'd0, frame_delta}),
    .b        ({{4{ramp[31]}}, ramp, 12'd0}),
    .c        (48'd0),
    .carry_in (1'b0),
    .sum      (carried_raw)
  );

  always_comb begin
    if (carried_raw[47]) begin
      carried_delta = '0;
    end else if (carried_raw[46]) begin
      carried_delta = '1;
    end else begin
      carried_delta = carried_raw[45:0];
    end
  end

  split_adder #(.WIDTH(48)) carried_triple_sum (
    .clk      (clk),
    .rst      (rst),
    .a        ({2'd0, carried_delta}),
    .b        ({1'b0, carried_delta, 1'b0}),
    .c        (48'd0),
    .carry_in (1'b0),
    .sum      (carried_triple)
  );

  split_adder #(.WIDTH(48)) carried_check (
    .clk      (clk),
    .rst      (rst),
    .a        ({2'd0, carried_delta}),
    .b        ({{4{active_rs_ramp[31]}}, active_rs_ramp, 12'd0}),
    .c        (~{{16{active_rs_ramp[31]}}, active_rs_ramp}),
    .carry_in (1'b1),
    .sum      (carried_last)
  );

  assign carried_ok = (carried_last[47:46] == 2'd0);

  always_comb begin
    if (planned) begin
      next_delta = {cm_rs_step, 14'd0};
      next_delta_triple = {committed_step_triple, 14'd0};
      next_ramp = cm_rs_ramp;
      next_ramp_triple = committed_ramp_triple;
      next_ok = committed_ok;
    end else begin
      next_delta = carried_delta;
      next_delta_triple = carried_triple;
      next_ramp = active_rs_ramp;
      next_ramp_triple = active_ramp_triple;
      next_ok = carried_ok;
    end
  end

  // first sample of the next frame
  split_adder #(.WIDTH(44)) ramp_product_sum (
    .clk      (clk),
    .rst      (rst),
    .a        ({ramp, 12'd0}),
    .b        (~{{12{ramp[31]}}, ramp}),
    .c        (44'd0),
    .carry_in (1'b1),
    .sum      (ramp_product)
  );

  split_adder #(.WIDTH(61)) position_sum (
    .clk      (clk),
    .rst      (rst),
    .a        ({5'd0, frame_phase}),
    .b        ({1'b0, frame_delta, 14'd0}),
    .c        ({{4{ramp_product[43]}}, ramp_product, 13'd0}),
    .carry_in (1'b0),
    .sum      (position)
  );

  split_adder #(.WIDTH(16), .CHUNK(16)) switch_sum (
    .clk      (clk),
    .rst      (rst),
    .a        (frame_w),
    .b        (16'd16384),
    .c        ({11'd0, position[60:56]}),
    .carry_in (1'b0),
    .sum      (switch_prediction)
  );

  // stage 1: step registers
  // flag_pipe carries valid, first and last of each step down to the output.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < STAGES; i++) begin
        flag_pipe[i] <= '0;
      end
      s1_closing <= 1'b0;
    end else begin
      flag_pipe[0] <= {produce, produce && (frame_step == 12'd0), produce && (frame_step == 12'd4095)};
      for (int i = 1; i < STAGES; i++) begin
        flag_pipe[i] <= flag_pipe[i-1];
      end
      s1_closing <= produce && (frame_step == 12'd4032) && pending;
    end
  end

  always_ff @(posedge clk) begin
    s1_phase <= phase;
    s1_delta <= delta;
    s1_delta_triple <= delta_triple;
    s1_window <= 3'(4'd10 - level);
    s1_w <= {step_count[13:0], 2'd0} + 16'd7 - {12'd0, level};
  end

  // stage 2: low halves of the output positions
  assign low_one = {1'b0, s1_phase[27:0]} + {1'b0, s1_delta[27:0]};
  assign low_two = {1'b0, s1_phase[27:0]} + {1'b0, s1_delta[26:0], 1'b0};
  assign low_three = {1'b0, s1_phase[27:0]} + {1'b0, s1_delta_triple[27:0]};

  always_ff @(posedge clk) begin
    s2_phase_high <= s1_phase[55:28];
    s2_single_high <= s1_delta[45:28];
    s2_double_high <= s1_delta[45:27];
    s2_triple_high <= s1_delta_triple[47:28];
    s2_carry <= {low_three[28], low_two[28], low_one[28]};
    s2_window <= s1_window;
  end

  // stage 3: tap offsets and fractions, then a wait for the mixer
  assign high_one = {1'b0, s2_phase_high} + {11'd0, s2_single_high} + {28'd0, s2_carry[1]};
  assign high_two = {1'b0, s2_phase_high} + {10'd0, s2_double_high} + {28'd0, s2_carry[2]};
  assign high_three = {1'b0, s2_phase_high} + {9'd0, s2_triple_high} + {28'd0, s2_carry[3]};

  always_ff @(posedge clk) begin
    select_pipe[0][0] <= s2_window - 3'd1;
    select_pipe[0][1] <= s2_window - 3'd1 + {2'd0, high_one[28]};
    select_pipe[0][2] <= s2_window - 3'd1 + {2'd0, high_two[28]};
    select_pipe[0][3] <= s2_window - 3'd1 + {2'd0, high_three[28]};
    fraction_pipe[0][0] <= s2_phase_high[27:20];
    fraction_pipe[0][1] <= high_one[27:20];
    fraction_pipe[0][2] <= high_two[27:20];
    fraction_pipe[0][3] <= high_three[27:20];
    for (int i = 1; i < 5; i++) begin
      select_pipe[i] <= select_pipe[i-1];
      fraction_pipe[i] <= fraction_pipe[i-1];
    end
  end

  // sample window, groups k-1, k and k+1
  always_ff @(posedge clk) begin
    if (mix_valid) begin
      window_mid <= mix_data;
      if (mix_start) begin
        window_old <= '0;
      end else begin
        window_old <= window_mid;
      end
    end
  end

  assign window = {mix_data, window_mid, window_old};

  for (genvar j = 0; j < 4; j++) begin : output_sample
    always_ff @(posedge clk) begin
      case (select_pipe[4][j])
        3'd1: tap_reg[j] <= window[20*(j+2) +: 80];
        3'd2: tap_reg[j] <= window[20*(j+3) +: 80];
        3'd3: tap_reg[j] <= window[20*(j+4) +: 80];
        3'd4: tap_reg[j] <= window[20*(j+5) +: 80];
        default: tap_reg[j] <= window[20*(j+1) +: 80];
      endcase
      fraction_reg[j] <= fraction_pipe[4][j];
    end

    farrow_tap interpolator (
      .clk      (clk),
      .taps     (tap_reg[j]),
      .fraction (fraction_reg[j]),
      .sample   (smp_data[20*j +: 20])
    );
  end

  // output flags and frame records
  always_ff @(posedge clk) begin
    if (rst) begin
      smp_valid <= 1'b0;
      smp_first <= 1'b0;
      fq_push <= 1'b0;
      fq_offset <= '0;
      fq_int_start <= 1'b0;
      countdown <= '0;
      frame_count <= '0;
    end else begin
      smp_valid <= flag_pipe[STAGES-1][2];
      smp_first <= flag_pipe[STAGES-1][1];
      fq_push <= flag_pipe[STAGES-1][0];
      if (flag_pipe[STAGES-1][0]) begin
        fq_offset <= record_offset;
        fq_int_start <= (countdown == 24'd0);
        frame_count <= frame_count + 32'd1;
        if (countdown != 24'd0) begin
          countdown <= countdown - 24'd1;
        end else if (int_length != 24'd0) begin
          countdown <= int_length - 24'd1;
        end
      end
    end
  end

endmodule
