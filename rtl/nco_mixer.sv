module nco_mixer (
  input  logic        clk,
  input  logic        rst,
  input  logic        grp_valid,
  input  logic        grp_start,
  input  logic [63:0] grp_data,
  input  logic [31:0] nco_freq,
  input  logic [31:0] nco_ramp,
  input  logic        nco_switch,
  input  logic [15:0] nco_switch_sample,
  output logic        mix_valid,
  output logic        mix_start,
  output logic [79:0] mix_data
);

  logic        running;
  logic [13:0] group_count;
  logic        start;
  logic        accept;
  logic        hit;

  logic [15:0] freq_low;
  logic        freq_carry;
  logic [31:0] freq_high;
  logic [31:0] ramp;
  logic [15:0] previous_ramp_high;
  logic [31:0] switch_freq;
  logic        switch_load;
  logic [16:0] low_sum;
  logic [31:0] high_sum;

  logic        valid1;
  logic        start1;
  logic [63:0] data1;
  logic        hit1;
  logic [1:0]  split1;
  logic [31:0] increment [4];

  logic        valid2;
  logic        start2;
  logic [63:0] data2;
  logic [31:0] offset2 [1:2];
  logic [31:0] increment2;
  logic [31:0] pair2;

  logic        valid3;
  logic        start3;
  logic [63:0] data3;
  logic [31:0] offset3 [1:3];
  logic [31:0] advance3;
  logic [31:0] phase;
  logic [31:0] phase_base;
  logic [31:0] phase_sample [4];

  logic        valid4;
  logic        start4;
  logic [63:0] data4;
  logic [9:0]  index4 [4];
  logic [6:0]  sine_value [4];
  logic [6:0]  cosine_value [4];

  logic        valid5;
  logic        start5;
  logic [63:0] data5;
  logic [6:0]  cosine_magnitude [4];
  logic [6:0]  sine_magnitude [4];
  logic [3:0]  cosine_negative;
  logic [3:0]  sine_negative;

  logic        valid6;
  logic        start6;
  logic [3:0]  cosine_negative6;
  logic [3:0]  sine_negative6;
  logic signed [15:0] product_ic [4];
  logic signed [15:0] product_qs [4];
  logic signed [15:0] product_qc [4];
  logic signed [15:0] product_is [4];
  logic signed [16:0] sum_i [4];
  logic signed [16:0] sum_q [4];

  // stream and switch detection
  assign start = grp_valid & grp_start;
  assign accept = grp_valid & (grp_start | running);
  assign hit = grp_valid & ~grp_start & running & nco_switch & (group_count == nco_switch_sample[15:2]);

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      group_count <= '0;
    end else begin
      if (start) begin
        running <= 1'b1;
      end else if (!grp_valid) begin
        running <= 1'b0;
      end
      if (start) begin
        group_count <= 14'd1;
      end else if (accept) begin
        group_count <= group_count + 14'd1;
      end
    end
  end

  // frequency accumulator
  // The low 16 bits run one group ahead of the high 32 bits, so each half is
  // one 32-bit add. freq_high holds f of the group that is in stage 1.
  assign low_sum = {1'b0, freq_low} + {1'b0, ramp[15:0]};
  assign high_sum = freq_high + {{16{previous_ramp_high[15]}}, previous_ramp_high} + {31'd0, freq_carry};

  always_ff @(posedge clk) begin
    if (rst) begin
      switch_load <= 1'b0;
    end else if (start) begin
      switch_load <= 1'b0;
    end else if (accept) begin
      switch_load <= hit;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      freq_low <= nco_ramp[15:0];
      freq_carry <= 1'b0;
      freq_high <= nco_freq;
      ramp <= nco_ramp;
      previous_ramp_high <= nco_ramp[31:16];
    end else if (accept) begin
      previous_ramp_high <= ramp[31:16];
      if (hit) begin
        freq_low <= '0;
        freq_carry <= 1'b0;
        ramp <= nco_ramp;
        switch_freq <= nco_freq;
      end else begin
        freq_low <= low_sum[15:0];
        freq_carry <= low_sum[16];
      end
      if (switch_load) begin
        freq_high <= switch_freq;
      end else begin
        freq_high <= high_sum;
      end
    end
  end

  // stage 1: per-sample increments
  always_ff @(posedge clk) begin
    if (rst) begin
      valid1 <= 1'b0;
      start1 <= 1'b0;
      hit1 <= 1'b0;
    end else begin
      valid1 <= accept;
      start1 <= start;
      hit1 <= hit;
    end
  end

  always_ff @(posedge clk) begin
    data1 <= grp_data;
    split1 <= nco_switch_sample[1:0];
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (hit1 && (j >= split1)) begin
        increment[j] = switch_freq;
      end else begin
        increment[j] = freq_high;
      end
    end
  end

  // stage 2: partial offsets
  always_ff @(posedge clk) begin
    if (rst) begin
      valid2 <= 1'b0;
      start2 <= 1'b0;
    end else begin
      valid2 <= valid1;
      start2 <= start1;
    end
  end

  always_ff @(posedge clk) begin
    data2 <= data1;
    offset2[1] <= increment[0];
    offset2[2] <= increment[0] + increment[1];
    increment2 <= increment[2];
    pair2 <= increment[2] + increment[3];
  end

  // stage 3: sample offsets and group advance
  always_ff @(posedge clk) begin
    if (rst) begin
      valid3 <= 1'b0;
      start3 <= 1'b0;
    end else begin
      valid3 <= valid2;
      start3 <= start2;
    end
  end

  always_ff @(posedge clk) begin
    data3 <= data2;
    offset3[1] <= offset2[1];
    offset3[2] <= offset2[2];
    offset3[3] <= offset2[2] + increment2;
    advance3 <= offset2[2] + pair2;
  end

  // stage 4: phase accumulator and sample phases
  assign phase_base = start3 ? 32'd0 : phase;

  always_comb begin
    phase_sample[0] = phase_base;
    phase_sample[1] = phase_base + offset3[1];
    phase_sample[2] = phase_base + offset3[2];
    phase_sample[3] = phase_base + offset3[3];
  end

  always_ff @(posedge clk) begin
    if (valid3) begin
      phase <= phase_base + advance3;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid4 <= 1'b0;
      start4 <= 1'b0;
    end else begin
      valid4 <= valid3;
      start4 <= start3;
    end
  end

  always_ff @(posedge clk) begin
    data4 <= data3;
    for (int j = 0; j < 4; j++) begin
      index4[j] <= phase_sample[j][31:22];
    end
  end

  // stage 5: quarter-wave tables
  for (genvar j = 0; j < 4; j++) begin : table_lookup
    nco_table sine_table (
      .index (index4[j][7:0]),
      .value (sine_value[j])
    );

    nco_table cosine_table (
      .index (~index4[j][7:0]),
      .value (cosine_value[j])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid5 <= 1'b0;
      start5 <= 1'b0;
    end else begin
      valid5 <= valid4;
      start5 <= start4;
    end
  end

  always_ff @(posedge clk) begin
    data5 <= data4;
    for (int j = 0; j < 4; j++) begin
      if (index4[j][8]) begin
        cosine_magnitude[j] <= sine_value[j];
        sine_magnitude[j] <= cosine_value[j];
      end else begin
        cosine_magnitude[j] <= cosine_value[j];
        sine_magnitude[j] <= sine_value[j];
      end
      cosine_negative[j] <= index4[j][9] ^ index4[j][8];
      sine_negative[j] <= index4[j][9];
    end
  end

  // stage 6: products
  always_ff @(posedge clk) begin
    if (rst) begin
      valid6 <= 1'b0;
      start6 <= 1'b0;
    end else begin
      valid6 <= valid5;
      start6 <= start5;
    end
  end

  always_ff @(posedge clk) begin
    cosine_negative6 <= cosine_negative;
    sine_negative6 <= sine_negative;
    for (int j = 0; j < 4; j++) begin
      product_ic[j] <= $signed(data5[16*j +: 8]) * $signed({1'b0, cosine_magnitude[j]});
      product_qs[j] <= $signed(data5[16*j+8 +: 8]) * $signed({1'b0, sine_magnitude[j]});
      product_qc[j] <= $signed(data5[16*j+8 +: 8]) * $signed({1'b0, cosine_magnitude[j]});
      product_is[j] <= $signed(data5[16*j +: 8]) * $signed({1'b0, sine_magnitude[j]});
    end
  end

  // stage 7: rotation sums, rounded
  // A negated term is added as its complement, and the missing ones join the
  // rounding constant.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      sum_i[j] = 17'($signed(product_ic[j] ^ {16{cosine_negative6[j]}}))
               + 17'($signed(product_qs[j] ^ {16{sine_negative6[j]}}))
               + 17'(64 + cosine_negative6[j] + sine_negative6[j]);
      sum_q[j] = 17'($signed(product_qc[j] ^ {16{cosine_negative6[j]}}))
               + 17'($signed(product_is[j] ^ {16{~sine_negative6[j]}}))
               + 17'(64 + cosine_negative6[j] + !sine_negative6[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mix_valid <= 1'b0;
      mix_start <= 1'b0;
    end else begin
      mix_valid <= valid6;
      mix_start <= start6;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      mix_data[20*j +: 10] <= sum_i[j][16:7];
      mix_data[20*j+10 +: 10] <= sum_q[j][16:7];
    end
  end

endmodule
