module tiny(clk, load, scan_en, q);
  input clk;
  input load;
  input scan_en;
  output [1:0] q;
  wire _en_;
  wire _gclk_;
  wire _sclk_;
  wire _nclk_;
  wire _a0_;
  wire _a1_;
  wire _b0_;
  wire _b1_;
  wire _c_;
  wire _d_;
  wire _r_;
  wire _w0_;
  wire _w1_;
  wire _n0_;
  wire _n1_;
  DFFHQNx1_ASAP7_75t_R \enable$_DFF_P_  (
    .QN(_en_),
    .CLK(clk),
    .D(_n0_)
  );
  ICGx1_ASAP7_75t_R clockgate$_1 (
    .GCLK(_gclk_),
    .CLK(clk),
    .ENA(_en_),
    .SE(1'b0)
  );
  DFFHQNx1_ASAP7_75t_R \b[0]$_DFFE_PP_  (
    .QN(_b0_),
    .CLK(_gclk_),
    .D(_n1_)
  );
  DFFHQNx1_ASAP7_75t_R \b[1]$_DFFE_PP_  (
    .QN(_b1_),
    .CLK(_gclk_),
    .D(_n1_)
  );
  DFFHQNx1_ASAP7_75t_R \a[0]$_DFF_P_  (
    .QN(_a0_),
    .CLK(clk),
    .D(_n1_)
  );
  DFFHQNx1_ASAP7_75t_R \a[1]$_DFF_P_  (
    .QN(_a1_),
    .CLK(clk),
    .D(_n1_)
  );
  DFFHQNx1_ASAP7_75t_R \c$_DFFE_PP_  (
    .QN(_c_),
    .CLK(clk),
    .D(_n1_)
  );
  INVx1_ASAP7_75t_R \divide.invert  (
    .Y(_nclk_),
    .A(clk)
  );
  DFFHQNx1_ASAP7_75t_R \d$_DFF_P_  (
    .QN(_d_),
    .CLK(_nclk_),
    .D(_n1_)
  );
  DFFASRHQNx1_ASAP7_75t_R \r$_DFF_PN0_  (
    .QN(_r_),
    .CLK(clk),
    .D(_n1_),
    .RESETN(load),
    .SETN(1'b1)
  );
  DFFHQNx1_ASAP7_75t_R \lane[0].q$_DFF_P_  (
    .QN(q[0]),
    .CLK(clk),
    .D(_n1_)
  );
  DFFHQNx1_ASAP7_75t_R \lane[1].q$_DFF_P_  (
    .QN(q[1]),
    .CLK(clk),
    .D(_n1_)
  );
  ICGx1_ASAP7_75t_R \slot.gate  (
    .GCLK(_sclk_),
    .CLK(clk),
    .ENA(load),
    .SE(scan_en)
  );
  DFFHQNx1_ASAP7_75t_R \slot.word[0]  (
    .QN(_w0_),
    .CLK(_sclk_),
    .D(_n1_)
  );
  DFFHQNx1_ASAP7_75t_R \slot.word[1]  (
    .QN(_w1_),
    .CLK(_sclk_),
    .D(_n1_)
  );
  AND2x2_ASAP7_75t_R _1_ (
    .Y(_n1_),
    .A(_a0_),
    .B(_c_)
  );
  INVx1_ASAP7_75t_R _2_ (
    .Y(_n0_),
    .A(_en_)
  );
endmodule
