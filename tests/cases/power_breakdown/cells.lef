# sizes and pins of the cells in tiny.def as in the kit's asap7sc7p5t_28_R_1x_220121a.lef
# (no geometry), and a small SRAM with the pin names of fakeram7_2048x39
VERSION 5.8 ;
MACRO BUFx2_ASAP7_75t_R
  SIZE 0.27 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
  END VSS
END BUFx2_ASAP7_75t_R
MACRO INVx1_ASAP7_75t_R
  SIZE 0.162 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
  END VSS
END INVx1_ASAP7_75t_R
MACRO NAND2xp33_ASAP7_75t_R
  SIZE 0.216 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN B
    DIRECTION INPUT ;
    USE SIGNAL ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
  END VSS
END NAND2xp33_ASAP7_75t_R
MACRO AO22x1_ASAP7_75t_R
  SIZE 0.486 BY 0.27 ;
  PIN A1
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A1
  PIN A2
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A2
  PIN B1
    DIRECTION INPUT ;
    USE SIGNAL ;
  END B1
  PIN B2
    DIRECTION INPUT ;
    USE SIGNAL ;
  END B2
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
  END VSS
END AO22x1_ASAP7_75t_R
MACRO ICGx1_ASAP7_75t_R
  SIZE 0.972 BY 0.27 ;
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
  END CLK
  PIN ENA
    DIRECTION INPUT ;
    USE SIGNAL ;
  END ENA
  PIN SE
    DIRECTION INPUT ;
    USE SIGNAL ;
  END SE
  PIN GCLK
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END GCLK
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
  END VSS
END ICGx1_ASAP7_75t_R
MACRO DFFHQNx1_ASAP7_75t_R
  SIZE 1.08 BY 0.27 ;
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
  END CLK
  PIN D
    DIRECTION INPUT ;
    USE SIGNAL ;
  END D
  PIN QN
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END QN
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
  END VSS
END DFFHQNx1_ASAP7_75t_R
MACRO TIELOx1_ASAP7_75t_R
  SIZE 0.162 BY 0.27 ;
  PIN L
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END L
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
  END VSS
END TIELOx1_ASAP7_75t_R
MACRO FILLER_ASAP7_75t_R
  SIZE 0.108 BY 0.27 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
  END VSS
END FILLER_ASAP7_75t_R
MACRO fakeram7_tiny
  SIZE 10 BY 5 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
  END clk
  PIN ce_in
    DIRECTION INPUT ;
    USE SIGNAL ;
  END ce_in
  PIN rd_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END rd_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
  END VSS
END fakeram7_tiny
END LIBRARY
