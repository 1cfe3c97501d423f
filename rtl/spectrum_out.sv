module spectrum_out (
  input  logic             clk,
  input  logic             rst,
  input  logic             readout_valid,
  input  logic             readout_first,
  input  logic [13:0]      readout_channel,
  input  logic [7:0][38:0] old_sum,
  output logic [155:0]     spec_data,
  output logic             spec_valid,
  output logic             spec_first,
  output logic [13:0]      spec_channel
);

  // crossbar, macro read and add stages
  localparam int DELAY = 3;

  logic [DELAY-1:0]       delay_valid;
  logic [DELAY-1:0]       delay_first;
  logic [DELAY-1:0][13:0] delay_channel;

  logic                   align_valid;
  logic                   align_first;
  logic [13:0]            align_channel;
  logic [3:0]             lower;
  logic [3:0]             upper;
  logic [1:0]             rotation;

  logic [2:0]             base;
  logic [3:0][2:0]        lane_bank;
  logic [3:0][38:0]       lane_sum;

  // control delay
  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid <= '0;
      delay_first <= '0;
      delay_channel <= '0;
    end else begin
      delay_valid <= {delay_valid[DELAY-2:0], readout_valid};
      delay_first <= {delay_first[DELAY-2:0], readout_first & readout_valid};
      delay_channel <= {delay_channel[DELAY-2:0], readout_valid ? readout_channel : 14'd0};
    end
  end

  // lane m carries bank m or bank m + 4, never both
  assign base = delay_channel[DELAY-1][2:0];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      lane_bank[m] = base + {1'b0, 2'(m) - base[1:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      align_valid <= 1'b0;
      align_first <= 1'b0;
      align_channel <= 14'd0;
      lower <= 4'd0;
      upper <= 4'd0;
      rotation <= 2'd0;
    end else begin
      align_valid <= delay_valid[DELAY-1];
      align_first <= delay_first[DELAY-1];
      align_channel <= delay_channel[DELAY-1];
      rotation <= base[1:0];
      for (int m = 0; m < 4; m++) begin
        lower[m] <= delay_valid[DELAY-1] & ~lane_bank[m][2];
        upper[m] <= delay_valid[DELAY-1] & lane_bank[m][2];
      end
    end
  end

  // gather, zero while no read-out to keep the port quiet
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      lane_sum[m] = ({39{lower[m]}} & old_sum[m]) | ({39{upper[m]}} & old_sum[m+4]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      spec_valid <= 1'b0;
      spec_first <= 1'b0;
      spec_channel <= 14'd0;
    end else begin
      spec_valid <= align_valid;
      spec_first <= align_first;
      spec_channel <= align_channel;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      spec_data[39*j +: 39] <= lane_sum[2'(rotation + 2'(j))];
    end
  end

endmodule
