module accumulator (
  input  logic         clk,
  input  logic         rst,
  input  logic [63:0]  bin_data,
  input  logic         bin_valid,
  input  logic         bin_first,
  input  logic         fq_push,
  input  logic [13:0]  fq_offset,
  input  logic         fq_int_start,
  output logic [155:0] spec_data,
  output logic         spec_valid,
  output logic         spec_first,
  output logic [13:0]  spec_channel,
  output logic         queue_err_toggle,
  output logic [31:0]  spectrum_count
);

  logic             queue_empty;
  logic [13:0]      queue_offset;
  logic             queue_int_start;
  logic             queue_pop;

  logic             power_valid;
  logic [3:0][15:0] power;
  logic [13:0]      channel;
  logic             fresh;
  logic             readout;
  logic             first;
  logic             readout_valid;

  logic [7:0]       bank_valid;
  logic [7:0][10:0] bank_address;
  logic [7:0][15:0] bank_power;
  logic [7:0]       bank_fresh;
  logic [7:0][38:0] old_sum;

  frame_queue records (
    .clk              (clk),
    .rst              (rst),
    .fq_push          (fq_push),
    .fq_offset        (fq_offset),
    .fq_int_start     (fq_int_start),
    .pop              (queue_pop),
    .empty            (queue_empty),
    .head_offset      (queue_offset),
    .head_int_start   (queue_int_start),
    .queue_err_toggle (queue_err_toggle)
  );

  detector detect (
    .clk             (clk),
    .rst             (rst),
    .bin_data        (bin_data),
    .bin_valid       (bin_valid),
    .bin_first       (bin_first),
    .queue_empty     (queue_empty),
    .queue_offset    (queue_offset),
    .queue_int_start (queue_int_start),
    .queue_pop       (queue_pop),
    .power_valid     (power_valid),
    .power           (power),
    .channel         (channel),
    .fresh           (fresh),
    .readout         (readout),
    .first           (first),
    .spectrum_count  (spectrum_count)
  );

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

  for (genvar k = 0; k < 8; k++) begin : banks
    acc_bank bank (
      .clk             (clk),
      .rst             (rst),
      .request_valid   (bank_valid[k]),
      .request_address (bank_address[k]),
      .request_power   (bank_power[k]),
      .request_fresh   (bank_fresh[k]),
      .old_sum         (old_sum[k])
    );
  end

  assign readout_valid = power_valid & readout;

  spectrum_out gather (
    .clk             (clk),
    .rst             (rst),
    .readout_valid   (readout_valid),
    .readout_first   (first),
    .readout_channel (channel),
    .old_sum         (old_sum),
    .spec_data       (spec_data),
    .spec_valid      (spec_valid),
    .spec_first      (spec_first),
    .spec_channel    (spec_channel)
  );

endmodule
