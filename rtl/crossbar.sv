module crossbar (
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

  logic [10:0]     row;
  logic [10:0]     next_row;
  logic [2:0]      base;
  logic [7:0][2:0] lane;

  assign row = channel[13:3];
  assign next_row = row + 11'd1;
  assign base = channel[2:0];

  // bank k takes bin lane = (k - base) mod 8 when lane < 4
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      lane[k] = 3'(k) - base;
    end
  end

  // transport registers
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_valid <= 8'd0;
      bank_fresh <= 8'd0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        bank_valid[k] <= power_valid & ~lane[k][2];
        bank_fresh[k] <= fresh;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      bank_power[k] <= power[lane[k][1:0]];
      bank_address[k] <= (3'(k) < base) ? next_row : row;
    end
  end

endmodule
