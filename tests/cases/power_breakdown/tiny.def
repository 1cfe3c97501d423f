VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN power_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 17 ;
    - clkbuf_0_core_clk BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - mixer.phase_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - _100_ NAND2xp33_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - cfg_divider.divided_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
    - _200_ INVx1_ASAP7_75t_R + PLACED ( 6000 0 ) N ;
    - cfg_clock.invert INVx1_ASAP7_75t_R + PLACED ( 7000 0 ) N ;
    - cfg_clock.select AO22x1_ASAP7_75t_R + PLACED ( 8000 0 ) N ;
    - registers.ctrl_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 9000 0 ) N ;
    - lanes\[0\].writer.gate ICGx1_ASAP7_75t_R + PLACED ( 11000 0 ) N ;
    - lanes\[0\].writer.data_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 13000 0 ) N ;
    - _300_ INVx1_ASAP7_75t_R + PLACED ( 15000 0 ) N ;
    - accumulate.ram fakeram7_tiny + FIXED ( 0 5000 ) N ;
    - _400_ INVx1_ASAP7_75t_R + PLACED ( 16000 0 ) N ;
    - _500_ BUFx2_ASAP7_75t_R + PLACED ( 17000 0 ) N ;
    - _600_ TIELOx1_ASAP7_75t_R + PLACED ( 18000 0 ) N ;
    - spare_g00_inv_1 INVx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 19000 0 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 19500 0 ) N ;
END COMPONENTS
PINS 5 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 2000 ) N ;
    - lane_clk0 + NET lane_clk0 + DIRECTION INPUT + USE CLOCK
      + PLACED ( 0 3000 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 4000 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 4500 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PLACED ( 20000 4500 ) N ;
END PINS
NETS 19 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) + USE CLOCK ;
    - clknet_core ( clkbuf_0_core_clk Y ) ( mixer.phase_reg CLK ) ( cfg_divider.divided_reg CLK )
      ( cfg_clock.select B1 ) ( accumulate.ram clk ) + USE CLOCK
      + ROUTED M2 ( 100 200 ) ( 1100 * )
      NEW M3 ( 1100 200 ) ( * 5100 ) ;
    - n_sum ( _100_ Y ) ( mixer.phase_reg D ) + USE SIGNAL ;
    - n_phase ( mixer.phase_reg QN ) ( _100_ A ) ( _400_ A ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( _100_ B ) ( lanes\[0\].writer.data_reg D ) + USE SIGNAL ;
    - n_div_qn ( cfg_divider.divided_reg QN ) ( cfg_divider.divided_reg D ) ( _200_ A ) + USE SIGNAL ;
    - n_div ( _200_ Y ) ( cfg_clock.select A1 ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( cfg_clock.invert A ) ( cfg_clock.select B2 ) ( lanes\[0\].writer.gate SE ) + USE SIGNAL ;
    - n_func ( cfg_clock.invert Y ) ( cfg_clock.select A2 ) + USE SIGNAL ;
    - cfg_clk ( cfg_clock.select Y ) ( registers.ctrl_reg CLK ) + USE CLOCK ;
    - n_tie ( _600_ L ) ( registers.ctrl_reg D ) + USE SIGNAL ;
    - n_ctrl ( registers.ctrl_reg QN ) + USE SIGNAL ;
    - lane_clk0 ( PIN lane_clk0 ) ( lanes\[0\].writer.gate CLK ) + USE CLOCK ;
    - n_gclk ( lanes\[0\].writer.gate GCLK ) ( lanes\[0\].writer.data_reg CLK ) + USE CLOCK ;
    - n_lane_q ( lanes\[0\].writer.data_reg QN ) ( _300_ A ) + USE SIGNAL ;
    - n_en ( _300_ Y ) ( lanes\[0\].writer.gate ENA ) + USE SIGNAL ;
    - n_ce ( _400_ Y ) ( accumulate.ram ce_in ) + USE SIGNAL ;
    - n_rd ( accumulate.ram rd_out ) ( _500_ A ) + USE SIGNAL ;
    - data_out ( _500_ Y ) ( PIN data_out ) + USE SIGNAL ;
END NETS
END DESIGN
