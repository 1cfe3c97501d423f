`timescale 1ns / 1fs

module axi_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic [11:0] awaddr,
  output logic [2:0]  awprot,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic [2:0]  arprot,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  bit write_busy = 0;
  bit aw_done = 0;
  bit w_done = 0;
  bit write_abort = 0;
  bit read_busy = 0;
  bit ar_done = 0;
  bit read_abort = 0;
  logic [2:0] prot_seed = 3'd5;

  // outputs change a little after the edge, so that no process on that edge sees them
  localparam real HOLD_NS = 0.1;

  initial begin
    awaddr = '0;
    awprot = '0;
    awvalid = 0;
    wdata = '0;
    wstrb = '0;
    wvalid = 0;
    bready = 1;
    araddr = '0;
    arprot = '0;
    arvalid = 0;
    rready = 1;
  end

  // a transfer that the slave had partly taken is lost with the slave's reset; one that it
  // had not touched stays valid through the reset
  always @(negedge rst_n) begin
    if (write_busy && (aw_done || w_done)) begin
      write_abort = 1;
      awvalid = 0;
      wvalid = 0;
      bready = 1;
    end
    if (read_busy && ar_done) begin
      read_abort = 1;
      arvalid = 0;
      rready = 1;
    end
  end

  // a negative wait drives valid at once, also while the clock is stopped
  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                       input int aw_wait, input int w_wait, input int b_wait,
                       output logic [1:0] resp, output bit ok);
    write_busy = 1;
    aw_done = 0;
    w_done = 0;
    write_abort = 0;
    resp = 2'b11;
    if (b_wait > 0) bready = 0;
    if (aw_wait >= 0 || w_wait >= 0) @(posedge clk);
    fork
      begin
        repeat (aw_wait > 0 ? aw_wait : 0) @(posedge clk);
        if (!write_abort) begin
          prot_seed = prot_seed * 3'd5 + 3'd3;
          if (aw_wait >= 0) #(HOLD_NS);
          awaddr = addr;
          awprot = prot_seed;
          awvalid = 1;
          do @(posedge clk); while (!write_abort && !awready);
          if (!write_abort) begin
            aw_done = 1;
            #(HOLD_NS);
            awvalid = 0;
            awaddr = 12'hFFF;
          end
        end
      end
      begin
        repeat (w_wait > 0 ? w_wait : 0) @(posedge clk);
        if (!write_abort) begin
          if (w_wait >= 0) #(HOLD_NS);
          wdata = data;
          wstrb = strb;
          wvalid = 1;
          do @(posedge clk); while (!write_abort && !wready);
          if (!write_abort) begin
            w_done = 1;
            #(HOLD_NS);
            wvalid = 0;
            wdata = ~data;
          end
        end
      end
    join
    if (!write_abort) begin
      if (b_wait > 0) begin
        repeat (b_wait) @(posedge clk);
        #(HOLD_NS);
        bready = 1;
      end
      do @(posedge clk); while (!write_abort && !(bvalid && bready));
      resp = bresp;
    end
    ok = !write_abort;
    write_busy = 0;
    #(HOLD_NS);
    bready = 1;
  endtask

  task automatic read(input logic [11:0] addr, input int ar_wait, input int r_wait,
                      output logic [31:0] data, output logic [1:0] resp, output bit ok);
    read_busy = 1;
    ar_done = 0;
    read_abort = 0;
    data = '0;
    resp = 2'b11;
    if (r_wait > 0) rready = 0;
    if (ar_wait >= 0) begin
      @(posedge clk);
      repeat (ar_wait) @(posedge clk);
    end
    prot_seed = prot_seed * 3'd5 + 3'd1;
    if (ar_wait >= 0) #(HOLD_NS);
    araddr = addr;
    arprot = prot_seed;
    arvalid = 1;
    do @(posedge clk); while (!read_abort && !arready);
    if (!read_abort) begin
      ar_done = 1;
      #(HOLD_NS);
      arvalid = 0;
      araddr = 12'hFFF;
      if (r_wait > 0) begin
        repeat (r_wait) @(posedge clk);
        #(HOLD_NS);
        rready = 1;
      end
      do @(posedge clk); while (!read_abort && !(rvalid && rready));
      data = rdata;
      resp = rresp;
    end
    ok = !read_abort;
    read_busy = 0;
    #(HOLD_NS);
    rready = 1;
  endtask

endmodule
