module enables_gather #(
  parameter bit MASKED = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             power_valid,
  input  logic [3:0][15:0] power,
  input  logic [13:0]      channel,
  input  logic             fresh,
  input  logic             readout,
  input  logic             first,
  input  logic [7:0][38:0] old_sum,
  output logic [7:0]       bank_valid,
  output logic [7:0][10:0] bank_address,
  output logic [7:0][15:0] bank_power,
  output logic [7:0]       bank_fresh,
  output logic [155:0]     spec_data,
  output logic             spec_valid,
  output logic             spec_first,
  output logic [13:0]      spec_channel
);

  logic [7:0][2:0]  request_delay;
  logic [7:0][38:0] sum;

  crossbar rotate (
    .clk          (clk),
    .rst          (rst),
    .power_valid  (power_valid),
    .power        (power),
    .channel      (channel),
    .fresh        (fresh),
    .bank_valid   (bank_valid),
    .bank_address (bank_address),
    .bank_power   (bank_power),
    .bank_fresh   (bank_fresh)
  );

  // the mask of enables_sums, from the same requests
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (rst) begin
        request_delay[k] <= '0;
      end else begin
        request_delay[k] <= {request_delay[k][1:0], bank_valid[k]};
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      sum[k] = MASKED ? ({39{request_delay[k][2]}} & old_sum[k]) : old_sum[k];
    end
  end

  spectrum_out gather (
    .clk             (clk),
    .rst             (rst),
    .readout_valid   (power_valid & readout),
    .readout_first   (first),
    .readout_channel (channel),
    .old_sum         (sum),
    .spec_data       (spec_data),
    .spec_valid      (spec_valid),
    .spec_first      (spec_first),
    .spec_channel    (spec_channel)
  );

endmodule
