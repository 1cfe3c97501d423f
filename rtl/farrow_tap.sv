module farrow_tap (
  input  logic        clk,
  input  logic [79:0] taps,
  input  logic [7:0]  fraction,
  output logic [19:0] sample
);

  logic [7:0] fraction_a;
  logic [7:0] fraction_p3;
  logic [7:0] fraction_h2;
  logic [7:0] fraction_p2;
  logic [7:0] fraction_h1;

  // one Catmull-Rom evaluation per component, I at [9:0] and Q at [19:10]
  for (genvar part = 0; part < 2; part++) begin : component
    logic signed [13:0] previous;
    logic signed [13:0] current;
    logic signed [13:0] next;
    logic signed [13:0] after;

    logic signed [10:0] a0;
    logic signed [10:0] a1;
    logic signed [13:0] a2;
    logic signed [12:0] a3;

    logic signed [10:0] a0_p3;
    logic signed [10:0] a1_p3;
    logic signed [13:0] a2_p3;
    logic [15:0]        low3;
    logic signed [13:0] high3;

    logic signed [10:0] a0_h2;
    logic signed [10:0] a1_h2;
    logic signed [15:0] h2;

    logic signed [10:0] a0_p2;
    logic signed [10:0] a1_p2;
    logic [15:0]        low2;
    logic signed [15:0] high2;

    logic signed [10:0] a0_h1;
    logic signed [15:0] h1;

    logic signed [10:0] a0_p1;
    logic [15:0]        low1;
    logic signed [15:0] high1;

    logic signed [15:0] total;
    logic signed [14:0] half;
    logic [9:0]         result;

    assign previous = 14'($signed(taps[10*part +: 10]));
    assign current = 14'($signed(taps[20+10*part +: 10]));
    assign next = 14'($signed(taps[40+10*part +: 10]));
    assign after = 14'($signed(taps[60+10*part +: 10]));

    // coefficients
    always_ff @(posedge clk) begin
      a0 <= 11'(current <<< 1);
      a1 <= 11'(next - previous);
      a2 <= (previous <<< 1) - (current <<< 2) - current + (next <<< 2) - after;
      a3 <= 13'((current <<< 1) + current - (next <<< 1) - next + after - previous);
    end

    // horner step 3, products in 8-bit slices
    always_ff @(posedge clk) begin
      a0_p3 <= a0;
      a1_p3 <= a1;
      a2_p3 <= a2;
      low3 <= a3[7:0] * fraction_a;
      high3 <= $signed(a3[12:8]) * $signed({1'b0, fraction_a});
    end

    always_ff @(posedge clk) begin
      a0_h2 <= a0_p3;
      a1_h2 <= a1_p3;
      h2 <= 16'(a2_p3) + 16'(high3) + $signed({8'd0, low3[15:8]});
    end

    // horner step 2
    always_ff @(posedge clk) begin
      a0_p2 <= a0_h2;
      a1_p2 <= a1_h2;
      low2 <= h2[7:0] * fraction_h2;
      high2 <= $signed(h2[14:8]) * $signed({1'b0, fraction_h2});
    end

    always_ff @(posedge clk) begin
      a0_h1 <= a0_p2;
      h1 <= 16'(a1_p2) + high2 + $signed({8'd0, low2[15:8]});
    end

    // horner step 1
    always_ff @(posedge clk) begin
      a0_p1 <= a0_h1;
      low1 <= h1[7:0] * fraction_h1;
      high1 <= $signed(h1[14:8]) * $signed({1'b0, fraction_h1});
    end

    // round half up and saturate
    assign total = 16'(a0_p1) + high1 + $signed({8'd0, low1[15:8]}) + 16'sd1;
    assign half = total[15:1];

    always_ff @(posedge clk) begin
      if (half > 15'sd511) begin
        result <= 10'h1FF;
      end else if (half < -15'sd512) begin
        result <= 10'h200;
      end else begin
        result <= half[9:0];
      end
    end

    assign sample[10*part +: 10] = result;
  end

  // fraction alongside
  always_ff @(posedge clk) begin
    fraction_a <= fraction;
    fraction_p3 <= fraction_a;
    fraction_h2 <= fraction_p3;
    fraction_p2 <= fraction_h2;
    fraction_h1 <= fraction_p2;
  end

endmodule
