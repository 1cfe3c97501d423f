module reset_ctrl (
  input  logic       core_clk,
  input  logic       cfg_clk,
  input  logic [3:0] lane_clk,
  input  logic       rst_n,
  input  logic [3:0] lane_up_async,
  input  logic [3:0] lane_reset,
  output logic       core_rst,
  output logic       divider_rst,
  output logic       cfg_rst,
  output logic [3:0] lane_rd_rst,
  output logic [3:0] lane_wr_rst,
  output logic [3:0] lane_up
);

  localparam int SETTLE_BITS = 11;

  logic             pin_rst;
  logic             divider_meta;
  logic             divider_hold;
  logic [3:0]       request;
  logic [3:0]       acknowledge;
  logic [3:0]       cleared;
  logic [3:0]       source;
  logic [3:0]       settled;
  logic [3:0][SETTLE_BITS-1:0] settle;

  assign pin_rst = ~rst_n;

  // domain resets
  reset_sync core_sync (
    .clk       (core_clk),
    .rst_async (pin_rst),
    .rst_sync  (core_rst)
  );

  reset_sync cfg_sync (
    .clk       (cfg_clk),
    .rst_async (pin_rst),
    .rst_sync  (cfg_rst)
  );

  // divider hold
  // Assertion is synchronized too, so the divider stops on a core edge and cfg_clk
  // keeps full-width phases. The two-cycle delay also leaves exactly one cfg_clk
  // edge inside the reset, which clears the cfg domain before its clock stops.
  always_ff @(posedge core_clk) begin
    divider_meta <= core_rst;
    divider_hold <= divider_meta;
  end

  assign divider_rst = divider_hold;

  // lane up
  sync_cell #(
    .WIDTH (4)
  ) lane_up_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (lane_up_async),
    .q   (lane_up)
  );

  // settle counters
  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (core_rst || !lane_up[lane]) begin
        settle[lane] <= '0;
      end else if (!settled[lane]) begin
        settle[lane] <= settle[lane] + 1'b1;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      settled[lane] = settle[lane][SETTLE_BITS-1];
    end
  end

  // lane reset handshake
  assign source = ~lane_up | lane_reset | ~settled;

  // The acknowledge is the lane domain's word that it has cleared the write half
  // at a lane edge. Its synchronizer is cleared while the request is low, so
  // that no acknowledge of an earlier reset remains when a new request rises.
  sync_clear #(
    .WIDTH (4)
  ) acknowledge_sync (
    .clk   (core_clk),
    .clear (~request | {4{core_rst}}),
    .d     (cleared),
    .q     (acknowledge)
  );

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (core_rst || source[lane]) begin
        request[lane] <= 1'b1;
      end else if (acknowledge[lane]) begin
        request[lane] <= 1'b0;
      end
    end
  end

  assign lane_rd_rst = request | {4{core_rst}};

  for (genvar lane = 0; lane < 4; lane++) begin : lane_domain
    logic lane_rst_async;
    logic request_low;
    logic not_cleared;

    // planted fault: the write half also takes laneN_up unsynchronized, ahead of the read half
    assign lane_rst_async = pin_rst | request[lane] | ~lane_up_async[lane];

    reset_sync sync (
      .clk       (lane_clk[lane]),
      .rst_async (lane_rst_async),
      .rst_sync  (lane_wr_rst[lane])
    );

    // cleared rises at the second lane edge of a request, when the write half's
    // reset has been set for a whole lane period, so the write half is cleared
    // at that edge. It falls at once when the request falls.
    assign request_low = ~request[lane];

    reset_sync cleared_sync (
      .clk       (lane_clk[lane]),
      .rst_async (request_low),
      .rst_sync  (not_cleared)
    );

    assign cleared[lane] = ~not_cleared;
  end

endmodule
