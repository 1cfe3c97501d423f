module acc_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic        request_valid,
  input  logic [10:0] request_address,
  input  logic [15:0] request_power,
  input  logic        request_fresh,
  output logic [38:0] old_sum
);

  logic        command_ce;
  logic        command_we;
  logic [10:0] command_address;
  logic        command_read;
  logic        command_write;
  logic [15:0] read_power;
  logic        read_fresh;

  logic        add_valid;
  logic [10:0] add_address;
  logic [15:0] operand_power;
  logic        select_ram;
  logic        select_buffer;
  logic        select_bypass;

  logic        buffer_valid;
  logic [10:0] buffer_address;
  logic [38:0] buffer_data;
  logic        deferred;
  logic        buffer_written;
  logic        buffer_valid_next;
  logic [10:0] buffer_address_next;
  logic        bypass_next;
  logic        drain_next;

  logic [38:0] ram_data;
  logic [38:0] old_value;
  logic [38:0] sum;

  acc_ram ram (
    .clk   (clk),
    .ce    (command_ce),
    .we    (command_we),
    .addr  (command_address),
    .wdata (sum),
    .rdata (ram_data)
  );

  // add and write
  // read, add and write share one cycle, so nothing but the and-or select may
  // sit between the macro output and the adder. a drain passes through the
  // adder with zero power, so the write data needs no multiplexer.
  assign old_value = ({39{select_ram}} & ram_data) | ({39{select_buffer}} & buffer_data);
  assign sum = old_value + {23'd0, operand_power};

  // write buffer
  // a read in the write-back cycle (offset change at a spectrum boundary)
  // defers that write into the buffer. the entry drains in the first idle
  // cycle, or is dropped when a newer sum of its address is written.
  assign command_read = command_ce & ~command_we;
  assign command_write = command_ce & command_we;
  assign deferred = add_valid & command_read;
  assign buffer_written = buffer_valid & command_write & (command_address == buffer_address);
  assign buffer_valid_next = deferred | (buffer_valid & ~buffer_written);
  assign buffer_address_next = deferred ? add_address : buffer_address;
  assign bypass_next = command_read & buffer_valid_next & (buffer_address_next == command_address);
  assign drain_next = ~request_valid & ~command_read & buffer_valid_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_valid <= 1'b0;
    end else begin
      buffer_valid <= buffer_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (deferred) begin
      buffer_address <= add_address;
      buffer_data <= sum;
    end
  end

  // next macro command: read, else write back, else drain
  always_ff @(posedge clk) begin
    if (rst) begin
      command_ce <= 1'b0;
      command_we <= 1'b0;
      command_address <= 11'd0;
    end else if (request_valid) begin
      command_ce <= 1'b1;
      command_we <= 1'b0;
      command_address <= request_address;
    end else if (command_read) begin
      command_ce <= 1'b1;
      command_we <= 1'b1;
    end else if (buffer_valid_next) begin
      command_ce <= 1'b1;
      command_we <= 1'b1;
      command_address <= buffer_address;
    end else begin
      command_ce <= 1'b0;
      command_we <= 1'b0;
    end
  end

  // add stage
  always_ff @(posedge clk) begin
    if (rst) begin
      read_fresh <= 1'b0;
      add_valid <= 1'b0;
      select_ram <= 1'b0;
      select_buffer <= 1'b0;
      select_bypass <= 1'b0;
    end else begin
      read_fresh <= request_fresh;
      add_valid <= command_read;
      select_ram <= command_read & ~bypass_next & ~read_fresh;
      select_buffer <= (command_read & bypass_next & ~read_fresh) | drain_next;
      select_bypass <= bypass_next;
    end
  end

  always_ff @(posedge clk) begin
    read_power <= request_power;
    add_address <= command_address;
    operand_power <= command_read ? read_power : 16'd0;
  end

  // old sum for read-out
  always_ff @(posedge clk) begin
    old_sum <= select_bypass ? buffer_data : ram_data;
  end

endmodule
