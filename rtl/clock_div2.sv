module clock_div2 (
  input  logic clk,
  input  logic rst,
  output logic clk_div
);

  logic divided;

  always_ff @(posedge clk) begin
    if (rst) begin
      divided <= 1'b0;
    end else begin
      divided <= ~divided;
    end
  end

  assign clk_div = divided;

endmodule
