`timescale 1ns / 1fs

module lane_source #(
  parameter int LANE = 0
) (
  input  logic        lane_clk,
  input  logic        up,
  input  longint      seed,
  input  int          skew,
  input  logic        drop,
  output logic [63:0] data,
  output logic        valid,
  output logic        marker,
  output logic        genuine,
  output longint      word_index
);

  import dts_ref_pkg::*;

  // words are counted from a common edge so that skew is in whole words
  localparam longint WORD_BASE = 4096;

  longint edge_count = 0;
  int down_edges = 0;
  logic drop_seen = 0;
  rng_t junk;

  initial begin
    junk = new(1000 + LANE);
    data = '0;
    valid = 0;
    marker = 0;
    genuine = 0;
    word_index = 0;
  end

  always @(posedge lane_clk) begin
    longint word;

    edge_count <= edge_count + 1;
    word = edge_count + WORD_BASE - longint'(skew);
    if (up) down_edges <= 0;
    else if (down_edges < 1000) down_edges <= down_edges + 1;

    // a PHY out of lock sends noise; the first edges after losing lock still carry words
    if (!up && down_edges >= 2) begin
      data <= junk.next();
      valid <= junk.chance(750);
      marker <= junk.chance(125);
      genuine <= 0;
      word_index <= -1;
    end else if (drop != drop_seen && (word % MARKER_PERIOD) != 0) begin
      drop_seen <= drop;
      data <= junk.next();
      valid <= 0;
      marker <= 0;
      genuine <= 0;
      word_index <= word;
    end else begin
      data <= stream_word(seed, 4 * word + LANE);
      valid <= 1;
      marker <= (word % MARKER_PERIOD) == 0;
      genuine <= 1;
      word_index <= word;
    end
  end

endmodule
