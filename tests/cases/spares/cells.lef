# the SITE, SIZE and pin directions of the ASAP7 cells used by the spare cases, as
# in the kit's asap7sc7p5t_28_R_1x_220121a.lef (only what scripts/spare_report.py reads)
VERSION 5.8 ;
SITE coresite
  CLASS CORE ;
  SIZE 0.054 BY 0.270 ;
END coresite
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
MACRO NAND2xp5_ASAP7_75t_R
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
END NAND2xp5_ASAP7_75t_R
MACRO NOR2xp33_ASAP7_75t_R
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
END NOR2xp33_ASAP7_75t_R
MACRO AOI22xp5_ASAP7_75t_R
  SIZE 0.324 BY 0.27 ;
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
END AOI22xp5_ASAP7_75t_R
MACRO OAI22xp5_ASAP7_75t_R
  SIZE 0.324 BY 0.27 ;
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
END OAI22xp5_ASAP7_75t_R
MACRO XOR2xp5_ASAP7_75t_R
  SIZE 0.486 BY 0.27 ;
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
END XOR2xp5_ASAP7_75t_R
MACRO XNOR2xp5_ASAP7_75t_R
  SIZE 0.486 BY 0.27 ;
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
END XNOR2xp5_ASAP7_75t_R
MACRO TIEHIx1_ASAP7_75t_R
  SIZE 0.162 BY 0.27 ;
  PIN H
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END H
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
  END VSS
END TIEHIx1_ASAP7_75t_R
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
