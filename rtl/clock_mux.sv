module clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  logic select_func;

  // kit cells, so that synthesis cannot add a consensus term that would let
  // the test clock through while select_test is held at 0
  INVx1_ASAP7_75t_R invert (
    .A (select_test),
    .Y (select_func)
  );

  AO22x1_ASAP7_75t_R select (
    .A1 (clk_func),
    .A2 (select_func),
    .B1 (clk_test),
    .B2 (select_test),
    .Y  (clk_out)
  );

endmodule
