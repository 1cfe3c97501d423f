`timescale 1ns / 1fs

package dts_ref_pkg;

  localparam int FRAME_STEPS = 4096;
  localparam int CLOSING_STEP = 4032;
  localparam int MARKER_PERIOD = 64;
  localparam int CHANNELS = 16384;
  localparam longint DELTA_LIMIT = 64'h0000_4000_0000_0000;
  localparam longint FRACTION_MASK = 64'h00FF_FFFF_FFFF_FFFF;
  localparam longint SUM_MASK = 64'h0000_007F_FFFF_FFFF;
  localparam longint RAMP_SUM = 64'd8386560;

  // commits closer than this to a decision point may go either way,
  // because the bench sees the port and not the internal step
  localparam longint DECISION_WINDOW = 64;

  typedef struct packed {
    logic [31:0] nco_freq;
    logic [31:0] nco_ramp;
    logic [31:0] rs_step;
    logic [31:0] rs_ramp;
    logic [13:0] bin_offset;
  } doppler_set_t;

  int cos_table[1024];
  int sin_table[1024];

  function automatic int round_real(real value);
    return $rtoi($floor(value + 0.5));
  endfunction

  function automatic void init_tables();
    real theta;
    for (int n = 0; n < 1024; n++) begin
      theta = 2.0 * 3.14159265358979323846 * (real'(n) + 0.5) / 1024.0;
      cos_table[n] = round_real(127.0 * $cos(theta));
      sin_table[n] = round_real(127.0 * $sin(theta));
    end
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // lane word of global group g (four complex samples)
  function automatic logic [63:0] stream_word(longint seed, longint group);
    return mix64(mix64(seed) + 64'(group));
  endfunction

  function automatic logic [47:0] sext48(logic [31:0] value);
    return {{16{value[31]}}, value};
  endfunction

  function automatic void mix_sample(int xi, int xq, logic [31:0] phase, output int yi,
                                     output int yq);
    int index;
    int c;
    int s;
    index = int'(phase[31:22]);
    c = cos_table[index];
    s = sin_table[index];
    yi = (xi * c + xq * s + 64) >>> 7;
    yq = (xq * c - xi * s + 64) >>> 7;
  endfunction

  function automatic int farrow(int ym1, int y0, int y1, int y2, int m);
    int a0;
    int a1;
    int a2;
    int a3;
    int h0;
    int h1;
    int h2;
    int result;
    a0 = 2 * y0;
    a1 = y1 - ym1;
    a2 = 2 * ym1 - 5 * y0 + 4 * y1 - y2;
    a3 = -ym1 + 3 * y0 - 3 * y1 + y2;
    h2 = a2 + ((a3 * m) >>> 8);
    h1 = a1 + ((h2 * m) >>> 8);
    h0 = a0 + ((h1 * m) >>> 8);
    result = (h0 + 1) >>> 1;
    if (result > 511) result = 511;
    if (result < -512) result = -512;
    return result;
  endfunction

  function automatic int unsigned bin_power(logic [15:0] bin);
    int i;
    int q;
    i = int'($signed(bin[7:0]));
    q = int'($signed(bin[15:8]));
    return int'(i * i + q * q);
  endfunction

  class rng_t;
    logic [63:0] state;

    function new(longint seed);
      state = mix64(64'(seed)) | 64'd1;
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int range(int low, int high);
      logic [63:0] span;
      span = 64'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int per_mille);
      return range(0, 999) < per_mille;
    endfunction
  endclass

  // datapath from the first group of a start to the smp_ port
  class stream_model;
    longint seed;
    longint group_base;

    // doppler sets
    doppler_set_t active;
    doppler_set_t pending_set;
    bit pending;
    longint pending_cycle;
    bit apply_next;
    longint clear_cycle;

    // nco
    logic [31:0] phi;
    logic [47:0] freq_acc;
    logic [47:0] ramp;
    longint next_group;
    bit switch_valid;
    longint switch_sample;
    logic [47:0] switch_freq;
    logic [47:0] switch_ramp;

    // mixer output ring
    int ring_i[256];
    int ring_q[256];

    // resampler
    longint w;
    longint p;
    longint delta;
    longint rho;
    longint ramp_eff;
    longint step_count;
    int frame_step;
    longint frame;
    logic [13:0] frame_offset;
    longint predicted_w;
    longint predicted_p;

    // step results
    bit out_valid;
    bit out_first;
    logic [79:0] out_data;
    bit out_whole;
    logic [13:0] out_offset;
    bit out_ambiguous;
    bit out_ramp_limit;
    bit out_applied;
    string error;

    function new();
      active = '0;
      pending_set = '0;
      pending = 0;
      pending_cycle = 0;
      apply_next = 0;
      clear_cycle = 0;
      error = "";
    endfunction

    function stream_model copy();
      stream_model other;
      other = new();
      other.seed = seed;
      other.group_base = group_base;
      other.active = active;
      other.pending_set = pending_set;
      other.pending = pending;
      other.pending_cycle = pending_cycle;
      other.apply_next = apply_next;
      other.clear_cycle = clear_cycle;
      other.phi = phi;
      other.freq_acc = freq_acc;
      other.ramp = ramp;
      other.next_group = next_group;
      other.switch_valid = switch_valid;
      other.switch_sample = switch_sample;
      other.switch_freq = switch_freq;
      other.switch_ramp = switch_ramp;
      other.ring_i = ring_i;
      other.ring_q = ring_q;
      other.w = w;
      other.p = p;
      other.delta = delta;
      other.rho = rho;
      other.ramp_eff = ramp_eff;
      other.step_count = step_count;
      other.frame_step = frame_step;
      other.frame = frame;
      other.frame_offset = frame_offset;
      other.predicted_w = predicted_w;
      other.predicted_p = predicted_p;
      return other;
    endfunction

    function void commit(doppler_set_t values, longint cycle);
      pending_set = values;
      pending = 1;
      pending_cycle = cycle;
      apply_next = 0;
    endfunction

    // a start applies any pending set at once
    function void apply_pending(longint cycle);
      active = pending_set;
      pending = 0;
      apply_next = 0;
      clear_cycle = cycle;
    endfunction

    function void begin_frame();
      longint last;
      last = delta + 4095 * rho;
      out_ramp_limit = 0;
      if (last < 0 || last >= DELTA_LIMIT) begin
        ramp_eff = 0;
        out_ramp_limit = 1;
      end else begin
        ramp_eff = rho;
      end
      predicted_p = p + 4 * (4096 * delta + ramp_eff * RAMP_SUM);
      predicted_w = w + 16384 + (predicted_p >>> 56);
      predicted_p = predicted_p & FRACTION_MASK;
    endfunction

    function void start(longint stream_seed, longint first_group);
      seed = stream_seed;
      group_base = first_group;
      phi = '0;
      freq_acc = {active.nco_freq, 16'h0000};
      ramp = sext48(active.nco_ramp);
      next_group = 0;
      switch_valid = 0;
      w = 0;
      p = 0;
      delta = longint'(active.rs_step) << 14;
      rho = longint'($signed(active.rs_ramp));
      step_count = 0;
      frame_step = 0;
      frame = 0;
      frame_offset = active.bin_offset;
      apply_next = 0;
      begin_frame();
    endfunction

    // schedule the pending set for the next frame
    function void plan_apply();
      apply_next = 1;
      if (predicted_w < 4 * next_group) begin
        error = $sformatf("model: switch sample %0d already mixed", predicted_w);
      end
      switch_valid = 1;
      switch_sample = predicted_w;
      switch_freq = {pending_set.nco_freq, 16'h0000};
      switch_ramp = sext48(pending_set.nco_ramp);
    endfunction

    function void mix_group();
      logic [63:0] word;
      logic [31:0] f;
      logic [31:0] f_new;
      logic [31:0] phase[4];
      int js;
      int xi;
      int xq;
      int yi;
      int yq;
      longint index;

      word = stream_word(seed, group_base + next_group);
      f = freq_acc[47:16];
      if (switch_valid && (switch_sample >>> 2) == next_group) begin
        js = int'(switch_sample & 3);
        f_new = switch_freq[47:16];
        for (int j = 0; j < 4; j++) begin
          if (j < js) phase[j] = phi + 32'(j) * f;
          else phase[j] = phi + 32'(js) * f + 32'(j - js) * f_new;
        end
        phi = phi + 32'(js) * f + 32'(4 - js) * f_new;
        freq_acc = switch_freq;
        ramp = switch_ramp;
        switch_valid = 0;
      end else begin
        for (int j = 0; j < 4; j++) phase[j] = phi + 32'(j) * f;
        phi = phi + 32'd4 * f;
        freq_acc = freq_acc + ramp;
      end

      for (int j = 0; j < 4; j++) begin
        xi = int'($signed(word[16*j+:8]));
        xq = int'($signed(word[16*j+8+:8]));
        mix_sample(xi, xq, phase[j], yi, yq);
        index = (4 * next_group + j) & 255;
        ring_i[index] = yi;
        ring_q[index] = yq;
      end
      next_group++;
    endfunction

    function int sample_i(longint n);
      if (n < 0) return 0;
      return ring_i[n&255];
    endfunction

    function int sample_q(longint n);
      if (n < 0) return 0;
      return ring_q[n&255];
    endfunction

    function void step(longint cycle);
      longint carry3;
      longint x;
      longint n;
      longint m;
      longint newest;
      int out_i;
      int out_q;

      out_valid = 0;
      out_first = 0;
      out_whole = 0;
      out_ambiguous = 0;
      out_ramp_limit = 0;
      out_applied = 0;

      carry3 = (p + 3 * delta) >>> 56;
      if (w + 5 + carry3 > 4 * step_count + 7) begin
        step_count++;
        return;
      end

      // closing point
      if (frame_step == CLOSING_STEP && pending && !apply_next) begin
        if (cycle - pending_cycle > DECISION_WINDOW) plan_apply();
        else out_ambiguous = 1;
      end

      newest = w + 5 + carry3;
      while (4 * next_group <= newest) mix_group();
      if (4 * next_group - 256 > w - 1) error = "model: mixer ring overrun";

      for (int j = 0; j < 4; j++) begin
        x = p + j * delta;
        n = w + j + (x >>> 56);
        m = (x >>> 48) & 255;
        out_i = farrow(sample_i(n - 1), sample_i(n), sample_i(n + 1), sample_i(n + 2), int'(m));
        out_q = farrow(sample_q(n - 1), sample_q(n), sample_q(n + 1), sample_q(n + 2), int'(m));
        out_data[20*j+:10] = 10'(out_i);
        out_data[20*j+10+:10] = 10'(out_q);
      end
      out_valid = 1;
      out_first = (frame_step == 0);

      x = p + 4 * delta;
      p = x & FRACTION_MASK;
      w = w + 4 + (x >>> 56);
      delta = (delta + ramp_eff) & (DELTA_LIMIT - 1);
      step_count++;
      frame_step++;

      if (frame_step == FRAME_STEPS) begin
        out_whole = 1;
        out_offset = frame_offset;
        frame_step = 0;
        frame++;
        if (w != predicted_w || p != predicted_p) begin
          error = $sformatf("model: frame advance %0d+%h, recurrence gave %0d+%h", predicted_w,
                            predicted_p, w, p);
        end
        if (apply_next) begin
          active = pending_set;
          pending = 0;
          apply_next = 0;
          clear_cycle = cycle;
          out_applied = 1;
          delta = longint'(active.rs_step) << 14;
          rho = longint'($signed(active.rs_ramp));
          frame_offset = active.bin_offset;
        end
        begin_frame();
      end
    endfunction
  endclass

endpackage
