module lane_write #(
  parameter int BUFFER_DEPTH = 8,
  localparam int POINTER_WIDTH = (BUFFER_DEPTH > 8) ? 5 : 4
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic [63:0]                   lane_data,
  input  logic                          lane_valid,
  input  logic                          lane_marker,
  input  logic [POINTER_WIDTH-1:0]      read_gray,
  output logic [POINTER_WIDTH-1:0]      write_gray,
  output logic [65*BUFFER_DEPTH-1:0]    words,
  output logic                          overflow
);

  // Pointers run from OFFSET to OFFSET + 2D - 1, the middle of the reflected code,
  // and the code is XORed with the code of OFFSET so that reset is all zero.
  localparam int OFFSET = (1 << (POINTER_WIDTH - 1)) - BUFFER_DEPTH;
  localparam int LAST = OFFSET + 2 * BUFFER_DEPTH - 1;
  localparam logic [POINTER_WIDTH-1:0] BASE = POINTER_WIDTH'(OFFSET);
  localparam logic [POINTER_WIDTH-1:0] MASK = BASE ^ (BASE >> 1);
  localparam logic [POINTER_WIDTH-1:0] MODULUS = POINTER_WIDTH'(2 * BUFFER_DEPTH);
  localparam logic [POINTER_WIDTH-1:0] DEPTH = POINTER_WIDTH'(BUFFER_DEPTH);
  localparam int SLOT_WIDTH = POINTER_WIDTH - 1;

  logic [63:0]                in_data;
  logic                       in_valid;
  logic                       in_marker;
  logic [POINTER_WIDTH-1:0]   write_binary;
  logic [SLOT_WIDTH-1:0]      write_slot;
  logic [POINTER_WIDTH-1:0]   next_binary;
  logic [SLOT_WIDTH-1:0]      next_slot;
  logic [POINTER_WIDTH-1:0]   read_gray_sync;
  logic [POINTER_WIDTH-1:0]   read_binary;
  logic [POINTER_WIDTH-1:0]   count;
  logic                       full;
  logic                       write;

  // input register
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= lane_data;
    in_marker <= lane_marker;
  end

  // read pointer crossing
  sync_cell #(
    .WIDTH (POINTER_WIDTH)
  ) read_sync (
    .clk (clk),
    .rst (rst),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  always_comb begin
    read_binary[POINTER_WIDTH-1] = read_gray_sync[POINTER_WIDTH-1] ^ MASK[POINTER_WIDTH-1];
    for (int bit_index = POINTER_WIDTH - 2; bit_index >= 0; bit_index--) begin
      read_binary[bit_index] = read_binary[bit_index+1] ^ read_gray_sync[bit_index] ^ MASK[bit_index];
    end
  end

  // fill and full
  always_comb begin
    count = write_binary - read_binary;
    if (write_binary < read_binary) begin
      count = count + MODULUS;
    end
  end

  assign full = count >= DEPTH;
  assign write = in_valid & ~full & ~rst;

  // write pointer
  always_comb begin
    if (write_binary == POINTER_WIDTH'(LAST)) begin
      next_binary = BASE;
    end else begin
      next_binary = write_binary + 1'b1;
    end
    if (write_slot == SLOT_WIDTH'(BUFFER_DEPTH - 1)) begin
      next_slot = '0;
    end else begin
      next_slot = write_slot + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      // planted fault: the binary pointer and the slot keep their values through reset
      write_gray <= '0;
    end else if (write) begin
      write_binary <= next_binary;
      write_slot <= next_slot;
      write_gray <= next_binary ^ (next_binary >> 1) ^ MASK;
    end
  end

  // overflow flag
  always_ff @(posedge clk) begin
    if (rst) begin
      overflow <= 1'b0;
    end else if (in_valid & full) begin
      overflow <= 1'b1;
    end
  end

  // storage
  for (genvar slot = 0; slot < BUFFER_DEPTH; slot++) begin : storage
    logic        word_clock;
    logic [64:0] word;

    clock_gate gate (
      .clk         (clk),
      .enable      (write && write_slot == SLOT_WIDTH'(slot)),
      .test_enable (scan_en),
      .gated_clk   (word_clock)
    );

    always_ff @(posedge word_clock) begin
      word <= {in_marker, in_data};
    end

    assign words[65*slot +: 65] = word;
  end

  // release check
  release_empty: assert property (@(posedge clk) $fell(rst) |->
    write_binary == BASE && write_slot == '0 && write_gray == '0 && read_gray_sync == '0 && read_gray == '0);

endmodule
