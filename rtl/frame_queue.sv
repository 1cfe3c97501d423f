module frame_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        fq_push,
  input  logic [13:0] fq_offset,
  input  logic        fq_int_start,
  input  logic        pop,
  output logic        empty,
  output logic [13:0] head_offset,
  output logic        head_int_start,
  output logic        queue_err_toggle
);

  logic [3:0][13:0] record_offset;
  logic [3:0]       record_int_start;
  logic [1:0]       read_pointer;
  logic [1:0]       write_pointer;
  logic [2:0]       count;
  logic             full;
  logic             pop_taken;
  logic             push_taken;
  logic             error;

  assign empty = count == 3'd0;
  assign full = count == 3'd4;
  assign head_offset = record_offset[read_pointer];
  assign head_int_start = record_int_start[read_pointer];

  // a pop frees its slot for a push in the same cycle
  assign pop_taken = pop & ~empty;
  assign push_taken = fq_push & (~full | pop_taken);
  assign error = (pop & empty) | (fq_push & ~push_taken);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      count <= 3'd0;
      queue_err_toggle <= 1'b0;
    end else begin
      if (pop_taken) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (push_taken) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (push_taken & ~pop_taken) begin
        count <= count + 3'd1;
      end else if (pop_taken & ~push_taken) begin
        count <= count - 3'd1;
      end
      if (error) begin
        queue_err_toggle <= ~queue_err_toggle;
      end
    end
  end

  // records
  always_ff @(posedge clk) begin
    if (push_taken) begin
      record_offset[write_pointer] <= fq_offset;
      record_int_start[write_pointer] <= fq_int_start;
    end
  end

endmodule
