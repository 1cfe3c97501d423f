// lane_read alone takes its words as free inputs, against which no enable narrower
// than !empty holds. Here every word may change at any edge but the head word of a
// buffer that is not empty, as the write half allows.
module lane_read_frame #(
  parameter int BUFFER_DEPTH = 12,
  parameter int LANE = 0,
  localparam int POINTER_WIDTH = (BUFFER_DEPTH > 8) ? 5 : 4
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic [POINTER_WIDTH-1:0]      write_gray,
  input  logic [65*BUFFER_DEPTH-1:0]    new_words,
  input  logic [BUFFER_DEPTH-1:0]       load,
  input  logic                          overflow,
  input  logic                          flush,
  input  logic                          hunt,
  input  logic                          read,
  output logic [POINTER_WIDTH-1:0]      read_gray,
  output logic [64:0]                   read_word,
  output logic                          ready,
  output logic                          empty,
  output logic                          overflow_seen
);

  localparam int OFFSET = (1 << (POINTER_WIDTH - 1)) - BUFFER_DEPTH;
  localparam logic [POINTER_WIDTH-1:0] BASE = POINTER_WIDTH'(OFFSET);
  localparam logic [POINTER_WIDTH-1:0] MASK = BASE ^ (BASE >> 1);

  logic [65*BUFFER_DEPTH-1:0]    words;
  logic [POINTER_WIDTH-1:0]      read_binary;
  logic [POINTER_WIDTH-1:0]      head_slot;

  // head slot from the read pointer
  always_comb begin
    read_binary[POINTER_WIDTH-1] = read_gray[POINTER_WIDTH-1] ^ MASK[POINTER_WIDTH-1];
    for (int bit_index = POINTER_WIDTH - 2; bit_index >= 0; bit_index--) begin
      read_binary[bit_index] = read_binary[bit_index+1] ^ read_gray[bit_index] ^ MASK[bit_index];
    end
  end

  assign head_slot = (read_binary - BASE) % POINTER_WIDTH'(BUFFER_DEPTH);

  // storage
  for (genvar slot = 0; slot < BUFFER_DEPTH; slot++) begin : storage
    logic [64:0] word;

    always_ff @(posedge clk) begin
      if (rst) begin
        word <= '0;
      end else if (load[slot] && (empty || head_slot != POINTER_WIDTH'(slot))) begin
        word <= new_words[65*slot +: 65];
      end
    end

    assign words[65*slot +: 65] = word;
  end

  lane_read #(
    .BUFFER_DEPTH (BUFFER_DEPTH),
    .LANE         (LANE)
  ) reader (
    .clk           (clk),
    .rst           (rst),
    .write_gray    (write_gray),
    .words         (words),
    .overflow      (overflow),
    .flush         (flush),
    .hunt          (hunt),
    .read          (read),
    .read_gray     (read_gray),
    .read_word     (read_word),
    .ready         (ready),
    .empty         (empty),
    .overflow_seen (overflow_seen)
  );

endmodule
