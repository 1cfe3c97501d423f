module enables_crossbar (
  input  logic             clk,
  input  logic             rst,
  input  logic             power_valid,
  input  logic [3:0][15:0] power,
  input  logic [13:0]      channel,
  input  logic             fresh,
  output logic [7:0]       bank_valid,
  output logic [7:0][10:0] bank_address,
  output logic [7:0][15:0] bank_power,
  output logic [7:0]       bank_fresh
);

  logic [7:0][10:0] address;
  logic [7:0][15:0] bin_power;

  crossbar rotate (
    .clk          (clk),
    .rst          (rst),
    .power_valid  (power_valid),
    .power        (power),
    .channel      (channel),
    .fresh        (fresh),
    .bank_valid   (bank_valid),
    .bank_address (address),
    .bank_power   (bin_power),
    .bank_fresh   (bank_fresh)
  );

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      bank_address[k] = {11{bank_valid[k]}} & address[k];
      bank_power[k] = {16{bank_valid[k]}} & bin_power[k];
    end
  end

endmodule
