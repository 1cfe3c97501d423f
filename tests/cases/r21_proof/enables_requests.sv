module enables_requests (
  input  logic        clk,
  input  logic        rst,
  input  logic        request_valid,
  input  logic [10:0] request_address,
  input  logic [15:0] request_power,
  input  logic        request_fresh,
  output logic [38:0] old_sum
);

  acc_bank bank (
    .clk             (clk),
    .rst             (rst),
    .request_valid   (request_valid),
    .request_address ({11{request_valid}} & request_address),
    .request_power   ({16{request_valid}} & request_power),
    .request_fresh   (request_fresh),
    .old_sum         (old_sum)
  );

endmodule
