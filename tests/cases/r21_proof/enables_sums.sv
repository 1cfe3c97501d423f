module enables_sums (
  input  logic        clk,
  input  logic        rst,
  input  logic        request_valid,
  input  logic [10:0] request_address,
  input  logic [15:0] request_power,
  input  logic        request_fresh,
  output logic [38:0] old_sum
);

  logic [2:0]  request_delay;
  logic [38:0] sum;

  acc_bank bank (
    .clk             (clk),
    .rst             (rst),
    .request_valid   (request_valid),
    .request_address (request_address),
    .request_power   (request_power),
    .request_fresh   (request_fresh),
    .old_sum         (sum)
  );

  // a request reaches the old sum three cycles later
  always_ff @(posedge clk) begin
    if (rst) begin
      request_delay <= '0;
    end else begin
      request_delay <= {request_delay[1:0], request_valid};
    end
  end

  assign old_sum = {39{request_delay[2]}} & sum;

endmodule
