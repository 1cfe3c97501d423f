module lane_read #(
  parameter int BUFFER_DEPTH = 8,
  parameter int LANE = 0,
  localparam int POINTER_WIDTH = (BUFFER_DEPTH > 8) ? 5 : 4
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic [POINTER_WIDTH-1:0]      write_gray,
  input  logic [65*BUFFER_DEPTH-1:0]    words,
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
  localparam int LAST = OFFSET + 2 * BUFFER_DEPTH - 1;
  localparam logic [POINTER_WIDTH-1:0] BASE = POINTER_WIDTH'(OFFSET);
  localparam logic [POINTER_WIDTH-1:0] MASK = BASE ^ (BASE >> 1);
  localparam logic [POINTER_WIDTH-1:0] MODULUS = POINTER_WIDTH'(2 * BUFFER_DEPTH);
  localparam int SLOT_WIDTH = POINTER_WIDTH - 1;

  // hold limits for a tolerated skew of D - 5 words
  localparam logic [POINTER_WIDTH-1:0] DROP_FILL = POINTER_WIDTH'(BUFFER_DEPTH - 2);
  localparam logic [POINTER_WIDTH-1:0] LATE_FILL = POINTER_WIDTH'(BUFFER_DEPTH - 3);
  localparam logic [2:0] LATE_AGE = 3'(4 - LANE);

  logic [64:0]                store [BUFFER_DEPTH];
  logic [POINTER_WIDTH-1:0]   write_gray_sync;
  logic [POINTER_WIDTH-1:0]   write_gray_last;
  logic [POINTER_WIDTH-1:0]   write_binary;
  logic [POINTER_WIDTH-1:0]   read_binary;
  logic [SLOT_WIDTH-1:0]      read_slot;
  logic [POINTER_WIDTH-1:0]   next_binary;
  logic [SLOT_WIDTH-1:0]      next_slot;
  logic [POINTER_WIDTH-1:0]   fill;
  logic [64:0]                head;
  logic                       arrival;
  logic [1:0]                 age;
  logic [1:0]                 age_now;
  logic                       holding;
  logic                       late_ready;
  logic                       advance;

  for (genvar slot = 0; slot < BUFFER_DEPTH; slot++) begin : unpack
    assign store[slot] = words[65*slot +: 65];
  end

  // write pointer crossing
  sync_cell #(
    .WIDTH (POINTER_WIDTH)
  ) write_sync (
    .clk (clk),
    .rst (rst),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  sync_cell overflow_sync (
    .clk (clk),
    .rst (rst),
    .d   (overflow),
    .q   (overflow_seen)
  );

  always_comb begin
    write_binary[POINTER_WIDTH-1] = write_gray_sync[POINTER_WIDTH-1] ^ MASK[POINTER_WIDTH-1];
    for (int bit_index = POINTER_WIDTH - 2; bit_index >= 0; bit_index--) begin
      write_binary[bit_index] = write_binary[bit_index+1] ^ write_gray_sync[bit_index] ^ MASK[bit_index];
    end
  end

  // fill as the read side sees it
  always_comb begin
    fill = write_binary - read_binary;
    if (write_binary < read_binary) begin
      fill = fill + MODULUS;
    end
  end

  assign empty = fill == '0;

  // read multiplexer
  // The words come from the lane clock unsynchronized. A word is used only after its
  // pointer has passed the synchronizer, at least two core cycles after its write.
  always_comb begin
    head = '0;
    for (int slot = 0; slot < BUFFER_DEPTH; slot++) begin
      if (read_slot == SLOT_WIDTH'(slot)) begin
        head = store[slot];
      end
    end
  end

  // cycles since the last word arrived, saturating at 3
  assign arrival = write_gray_sync != write_gray_last;
  assign age_now = arrival ? 2'd0 : age;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_gray_last <= '0;
      age <= 2'd3;
    end else begin
      write_gray_last <= write_gray_sync;
      if (arrival) begin
        age <= 2'd1;
      end else if (age != 2'd3) begin
        age <= age + 1'b1;
      end
    end
  end

  // marker hold
  // The held marker is dropped when the fill reaches D - 2, before the write side
  // can overflow. At a fill of D - 3 the lane may start only while its newest word
  // is at most 4 - LANE cycles old, because later lanes are read later in the rotation.
  assign holding = hunt & ~empty & head[64];
  assign late_ready = (fill != LATE_FILL) | ({1'b0, age_now} <= LATE_AGE);
  assign ready = holding & (fill >= POINTER_WIDTH'(2)) & (fill <= LATE_FILL) & late_ready;

  always_comb begin
    advance = 1'b0;
    if (!empty) begin
      advance = flush | read | (hunt & (~head[64] | (fill >= DROP_FILL)));
    end
  end

  // read pointer
  always_comb begin
    if (read_binary == POINTER_WIDTH'(LAST)) begin
      next_binary = BASE;
    end else begin
      next_binary = read_binary + 1'b1;
    end
    if (read_slot == SLOT_WIDTH'(BUFFER_DEPTH - 1)) begin
      next_slot = '0;
    end else begin
      next_slot = read_slot + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_binary <= BASE;
      read_slot <= '0;
      read_gray <= '0;
    end else if (advance) begin
      read_binary <= next_binary;
      read_slot <= next_slot;
      read_gray <= next_binary ^ (next_binary >> 1) ^ MASK;
    end
  end

  // read register
  // Loaded only while the head word exists, so it never samples a word being written.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_word <= '0;
    end else if (!empty) begin
      read_word <= head;
    end
  end

  // release check
  // The write pointer is that of the write half, which is still in reset.
  release_empty: assert property (@(posedge clk) $fell(rst) |->
    read_binary == BASE && read_slot == '0 && read_gray == '0 && write_gray_sync == '0 && write_gray == '0);

endmodule
