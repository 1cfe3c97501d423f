module detector (
  input  logic             clk,
  input  logic             rst,
  input  logic [63:0]      bin_data,
  input  logic             bin_valid,
  input  logic             bin_first,
  input  logic             queue_empty,
  input  logic [13:0]      queue_offset,
  input  logic             queue_int_start,
  output logic             queue_pop,
  output logic             power_valid,
  output logic [3:0][15:0] power,
  output logic [13:0]      channel,
  output logic             fresh,
  output logic             readout,
  output logic             first,
  output logic [31:0]      spectrum_count
);

  logic [63:0]        port_data;
  logic               port_valid;
  logic               port_first;

  logic               start;
  logic               take;
  logic               active;
  logic [11:0]        position;
  logic               loaded;

  logic               square_valid;
  logic               square_first;
  logic [13:0]        square_channel;
  logic               square_fresh;
  logic               square_readout;
  logic [3:0][14:0]   square_in_phase;
  logic [3:0][14:0]   square_quadrature;

  logic signed [7:0]  in_phase [4];
  logic signed [7:0]  quadrature [4];
  logic signed [15:0] product_in_phase [4];
  logic signed [15:0] product_quadrature [4];

  // port register
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_first <= 1'b0;
    end else begin
      port_valid <= bin_valid;
      port_first <= bin_first;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= bin_data;
  end

  // spectrum sequencing
  assign start = port_valid & port_first;
  assign take = start ? ~queue_empty : port_valid & active;
  assign queue_pop = start;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      position <= 12'd0;
      loaded <= 1'b0;
      spectrum_count <= 32'd0;
      square_valid <= 1'b0;
      square_first <= 1'b0;
      square_channel <= 14'd0;
      square_fresh <= 1'b0;
      square_readout <= 1'b0;
    end else begin
      square_valid <= take;
      square_first <= start & take;
      if (start) begin
        active <= take;
        position <= 12'd1;
      end else if (take) begin
        position <= position + 12'd1;
        // a whole start spectrum has written every channel
        if (position == 12'd4095) begin
          active <= 1'b0;
          loaded <= loaded | square_fresh;
        end
      end
      if (start & take) begin
        spectrum_count <= spectrum_count + 32'd1;
        square_channel <= queue_offset;
        square_fresh <= queue_int_start;
        square_readout <= queue_int_start & loaded;
      end else if (take) begin
        square_channel <= square_channel + 14'd4;
      end
    end
  end

  // squares
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      in_phase[j] = port_data[16*j +: 8];
      quadrature[j] = port_data[16*j+8 +: 8];
      product_in_phase[j] = in_phase[j] * in_phase[j];
      product_quadrature[j] = quadrature[j] * quadrature[j];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      square_in_phase[j] <= product_in_phase[j][14:0];
      square_quadrature[j] <= product_quadrature[j][14:0];
    end
  end

  // power
  always_ff @(posedge clk) begin
    if (rst) begin
      power_valid <= 1'b0;
      first <= 1'b0;
      channel <= 14'd0;
      fresh <= 1'b0;
      readout <= 1'b0;
    end else begin
      power_valid <= square_valid;
      first <= square_first;
      channel <= square_channel;
      fresh <= square_fresh;
      readout <= square_readout;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      power[j] <= {1'b0, square_in_phase[j]} + {1'b0, square_quadrature[j]};
    end
  end

endmodule
