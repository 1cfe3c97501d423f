module reset_sync (
  input  logic clk,
  input  logic rst_async,
  output logic rst_sync
);

  logic meta;
  logic stable;

  always_ff @(posedge clk or posedge rst_async) begin
    if (rst_async) begin
      meta <= 1'b1;
      stable <= 1'b1;
    end else begin
      meta <= 1'b0;
      stable <= meta;
    end
  end

  assign rst_sync = stable;

endmodule
