module axi_regs (
  input  logic        clk,
  input  logic        rst,

  input  logic [11:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [11:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic        irq,

  output logic [3:0]  lane_reset,
  input  logic [3:0]  lane_up,
  input  logic        locked,
  input  logic        align_err_toggle,
  input  logic [3:0]  overflow_toggle,
  input  logic        ramp_limit_toggle,
  input  logic        queue_err_toggle,
  input  logic [31:0] frame_count,
  input  logic [31:0] spectrum_count,

  output logic        commit_toggle,
  input  logic        apply_toggle,
  output logic [31:0] cm_nco_freq,
  output logic [31:0] cm_nco_ramp,
  output logic [31:0] cm_rs_step,
  output logic [31:0] cm_rs_ramp,
  output logic [13:0] cm_bin_offset,
  output logic [23:0] int_length
);

  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE = 32'h5144_5401;

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h003;
  localparam logic [9:0] ADDR_NCO_FREQ = 10'h004;
  localparam logic [9:0] ADDR_NCO_RAMP = 10'h005;
  localparam logic [9:0] ADDR_RS_STEP = 10'h006;
  localparam logic [9:0] ADDR_RS_RAMP = 10'h007;
  localparam logic [9:0] ADDR_BIN_OFFSET = 10'h008;
  localparam logic [9:0] ADDR_COMMIT = 10'h009;
  localparam logic [9:0] ADDR_INT_LENGTH = 10'h00A;
  localparam logic [9:0] ADDR_FRAME_COUNT = 10'h00B;
  localparam logic [9:0] ADDR_SPECTRUM_COUNT = 10'h00C;

  // write channel state
  logic        awready;
  logic        wready;
  logic        bvalid;
  logic [1:0]  bresp;
  logic        aw_full;
  logic        w_full;
  logic [9:0]  aw_addr;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        aw_take;
  logic        w_take;
  logic        write_now;
  logic        aw_full_next;
  logic        w_full_next;
  logic        bvalid_next;

  // read channel state
  logic        arready;
  logic        rvalid;
  logic [1:0]  rresp;
  logic [31:0] rdata;
  logic        ar_full;
  logic [9:0]  ar_addr;
  logic        ar_take;
  logic        read_now;
  logic        ar_full_next;
  logic        rvalid_next;
  logic [31:0] read_value;
  logic        read_error;

  // registers
  logic [3:0]  ctrl_lane_reset;
  logic [3:0]  irq_enable;
  logic [31:0] nco_freq;
  logic [31:0] nco_ramp;
  logic [31:0] rs_step;
  logic [31:0] rs_ramp;
  logic [13:0] bin_offset;
  logic [23:0] int_length_reg;
  logic [31:0] committed_nco_freq;
  logic [31:0] committed_nco_ramp;
  logic [31:0] committed_rs_step;
  logic [31:0] committed_rs_ramp;
  logic [13:0] committed_bin_offset;
  logic        pending;
  logic        commit_flag;
  logic        apply_seen;
  logic [3:0]  sticky;
  logic        align_err_seen;
  logic [3:0]  overflow_seen;
  logic        ramp_limit_seen;
  logic        queue_err_seen;
  logic        irq_reg;

  // write decode
  logic        write_error;
  logic        commit_now;
  logic [3:0]  sticky_set;
  logic [3:0]  sticky_clear;
  logic [31:0] byte_mask;
  logic        apply_event;

  // write handshake
  assign aw_take = axi_awvalid & awready;
  assign w_take = axi_wvalid & wready;
  assign write_now = aw_full & w_full & ~bvalid;
  assign aw_full_next = write_now ? 1'b0 : (aw_full | aw_take);
  assign w_full_next = write_now ? 1'b0 : (w_full | w_take);
  assign bvalid_next = write_now | (bvalid & ~axi_bready);

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
      bresp <= OKAY;
      aw_addr <= '0;
      w_data <= '0;
      w_strb <= '0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      awready <= ~aw_full_next & ~bvalid_next;
      wready <= ~w_full_next & ~bvalid_next;
      bvalid <= bvalid_next;
      if (aw_take) begin
        aw_addr <= axi_awaddr[11:2];
      end
      if (w_take) begin
        w_data <= axi_wdata;
        w_strb <= axi_wstrb;
      end
      if (write_now) begin
        bresp <= write_error ? SLVERR : OKAY;
      end
    end
  end

  // byte enables
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      byte_mask[8*index +: 8] = {8{w_strb[index]}};
    end
  end

  always_comb begin
    write_error = 1'b0;
    if (aw_addr > ADDR_SPECTRUM_COUNT) begin
      write_error = 1'b1;
    end
    if (aw_addr == ADDR_COMMIT && pending) begin
      write_error = 1'b1;
    end
  end

  assign commit_now = write_now & (aw_addr == ADDR_COMMIT) & ~pending;
  assign sticky_clear = (write_now && aw_addr == ADDR_STATUS && w_strb[1]) ? w_data[11:8] : 4'b0000;

  // sticky events
  assign apply_event = apply_toggle ^ apply_seen;
  assign sticky_set[0] = align_err_toggle ^ align_err_seen;
  assign sticky_set[1] = |(overflow_toggle ^ overflow_seen);
  assign sticky_set[2] = ramp_limit_toggle ^ ramp_limit_seen;
  assign sticky_set[3] = queue_err_toggle ^ queue_err_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      apply_seen <= 1'b0;
      align_err_seen <= 1'b0;
      overflow_seen <= '0;
      ramp_limit_seen <= 1'b0;
      queue_err_seen <= 1'b0;
      sticky <= '0;
      irq_reg <= 1'b0;
    end else begin
      apply_seen <= apply_toggle;
      align_err_seen <= align_err_toggle;
      overflow_seen <= overflow_toggle;
      ramp_limit_seen <= ramp_limit_toggle;
      queue_err_seen <= queue_err_toggle;
      // a new event wins over a clear in the same cycle
      sticky <= (sticky & ~sticky_clear) | sticky_set;
      irq_reg <= |(sticky & irq_enable);
    end
  end

  // planted case: a write of 1 to a LANE_RESET bit sets it for one cfg_clk cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_lane_reset <= '0;
    end else if (write_now && aw_addr == ADDR_CTRL) begin
      ctrl_lane_reset <= w_data[3:0] & byte_mask[3:0];
    end else begin
      ctrl_lane_reset <= '0;
    end
  end

  // control and shadow registers
  always_ff @(posedge clk) begin
    if (rst) begin
      irq_enable <= '0;
      nco_freq <= '0;
      nco_ramp <= '0;
      rs_step <= '0;
      rs_ramp <= '0;
      bin_offset <= '0;
      int_length_reg <= 24'd1;
    end else if (write_now) begin
      case (aw_addr)
        ADDR_IRQ_ENABLE: begin
          irq_enable <= (irq_enable & ~byte_mask[11:8]) | (w_data[11:8] & byte_mask[11:8]);
        end
        ADDR_NCO_FREQ: begin
          nco_freq <= (nco_freq & ~byte_mask) | (w_data & byte_mask);
        end
        ADDR_NCO_RAMP: begin
          nco_ramp <= (nco_ramp & ~byte_mask) | (w_data & byte_mask);
        end
        ADDR_RS_STEP: begin
          rs_step <= (rs_step & ~byte_mask) | (w_data & byte_mask);
        end
        ADDR_RS_RAMP: begin
          rs_ramp <= (rs_ramp & ~byte_mask) | (w_data & byte_mask);
        end
        ADDR_BIN_OFFSET: begin
          bin_offset <= (bin_offset & ~byte_mask[13:0]) | (w_data[13:0] & byte_mask[13:0]);
        end
        ADDR_INT_LENGTH: begin
          int_length_reg <= (int_length_reg & ~byte_mask[23:0]) | (w_data[23:0] & byte_mask[23:0]);
        end
        default: begin
        end
      endcase
    end
  end

  // committed set
  always_ff @(posedge clk) begin
    if (rst) begin
      committed_nco_freq <= '0;
      committed_nco_ramp <= '0;
      committed_rs_step <= '0;
      committed_rs_ramp <= '0;
      committed_bin_offset <= '0;
      commit_flag <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (apply_event) begin
        pending <= 1'b0;
      end
      if (commit_now) begin
        committed_nco_freq <= nco_freq;
        committed_nco_ramp <= nco_ramp;
        committed_rs_step <= rs_step;
        committed_rs_ramp <= rs_ramp;
        committed_bin_offset <= bin_offset;
        commit_flag <= ~commit_flag;
        pending <= 1'b1;
      end
    end
  end

  // read handshake
  assign ar_take = axi_arvalid & arready;
  assign read_now = ar_full & ~rvalid;
  assign ar_full_next = read_now ? 1'b0 : (ar_full | ar_take);
  assign rvalid_next = read_now | (rvalid & ~axi_rready);

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_full <= 1'b0;
      arready <= 1'b0;
      rvalid <= 1'b0;
      rresp <= OKAY;
      rdata <= '0;
      ar_addr <= '0;
    end else begin
      ar_full <= ar_full_next;
      arready <= ~ar_full_next & ~rvalid_next;
      rvalid <= rvalid_next;
      if (ar_take) begin
        ar_addr <= axi_araddr[11:2];
      end
      if (read_now) begin
        rdata <= read_value;
        rresp <= read_error ? SLVERR : OKAY;
      end
    end
  end

  // read mux
  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    case (ar_addr)
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      ADDR_CTRL: begin
        read_value[3:0] = ctrl_lane_reset;
      end
      ADDR_STATUS: begin
        read_value[0] = locked;
        read_value[7:4] = lane_up;
        read_value[11:8] = sticky;
        read_value[16] = pending;
      end
      ADDR_IRQ_ENABLE: begin
        read_value[11:8] = irq_enable;
      end
      ADDR_NCO_FREQ: begin
        read_value = nco_freq;
      end
      ADDR_NCO_RAMP: begin
        read_value = nco_ramp;
      end
      ADDR_RS_STEP: begin
        read_value = rs_step;
      end
      ADDR_RS_RAMP: begin
        read_value = rs_ramp;
      end
      ADDR_BIN_OFFSET: begin
        read_value[13:0] = bin_offset;
      end
      ADDR_COMMIT: begin
        read_value = '0;
      end
      ADDR_INT_LENGTH: begin
        read_value[23:0] = int_length_reg;
      end
      ADDR_FRAME_COUNT: begin
        read_value = frame_count;
      end
      ADDR_SPECTRUM_COUNT: begin
        read_value = spectrum_count;
      end
      default: begin
        read_error = 1'b1;
      end
    endcase
  end

  // outputs
  // Handshake outputs are gated by the reset itself, which asserts at once, so no
  // transfer completes on an edge at which the registers behind it are cleared.
  assign axi_awready = awready & ~rst;
  assign axi_wready = wready & ~rst;
  assign axi_bvalid = bvalid & ~rst;
  assign axi_bresp = bresp;
  assign axi_arready = arready & ~rst;
  assign axi_rvalid = rvalid & ~rst;
  assign axi_rresp = rresp;
  assign axi_rdata = rdata;

  // the cfg clock is stopped during reset, so irq is gated like the handshakes
  // to keep it low and known until the first cfg edges have cleared irq_reg
  assign irq = irq_reg & ~rst;

  assign lane_reset = ctrl_lane_reset;
  assign commit_toggle = commit_flag;
  assign cm_nco_freq = committed_nco_freq;
  assign cm_nco_ramp = committed_nco_ramp;
  assign cm_rs_step = committed_rs_step;
  assign cm_rs_ramp = committed_rs_ramp;
  assign cm_bin_offset = committed_bin_offset;
  assign int_length = int_length_reg;

endmodule
