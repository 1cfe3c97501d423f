module split_adder #(
  parameter int WIDTH = 48,
  parameter int CHUNK = 24
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int COUNT = (WIDTH + CHUNK - 1) / CHUNK;

  logic [WIDTH-1:0] partial;
  logic [WIDTH-1:0] carries;
  logic [COUNT:0]   carry;

  // carry save
  assign partial = a ^ b ^ c;
  assign carries = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
  assign carry[0] = carry_in;

  // The carry moves on one registered chunk a cycle, so the sum is exact only
  // one cycle per chunk after the operands last changed. Use it on operands
  // that hold still that long.
  for (genvar i = 0; i < COUNT; i++) begin : chunk
    localparam int LOW = i * CHUNK;
    localparam int SIZE = (WIDTH - LOW < CHUNK) ? WIDTH - LOW : CHUNK;

    logic [SIZE:0]   total;
    logic [SIZE-1:0] part;
    logic            carry_out;

    assign total = {1'b0, partial[LOW +: SIZE]} + {1'b0, carries[LOW +: SIZE]} + {{SIZE{1'b0}}, carry[i]};

    always_ff @(posedge clk) begin
      if (rst) begin
        part <= '0;
        carry_out <= 1'b0;
      end else begin
        part <= total[SIZE-1:0];
        carry_out <= total[SIZE];
      end
    end

    assign sum[LOW +: SIZE] = part;
    assign carry[i+1] = carry_out;
  end

endmodule
