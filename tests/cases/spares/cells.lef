# the SITE and SIZE lines of the ASAP7 cells used by good.def, as in the kit's
# asap7sc7p5t_28_R_1x_220121a.lef (only what scripts/spare_report.py reads)
VERSION 5.8 ;
SITE coresite
  CLASS CORE ;
  SIZE 0.054 BY 0.270 ;
END coresite
MACRO DFFHQNx1_ASAP7_75t_R
  SIZE 1.08 BY 0.27 ;
END DFFHQNx1_ASAP7_75t_R
MACRO INVx1_ASAP7_75t_R
  SIZE 0.162 BY 0.27 ;
END INVx1_ASAP7_75t_R
MACRO BUFx2_ASAP7_75t_R
  SIZE 0.27 BY 0.27 ;
END BUFx2_ASAP7_75t_R
MACRO NAND2xp5_ASAP7_75t_R
  SIZE 0.216 BY 0.27 ;
END NAND2xp5_ASAP7_75t_R
MACRO NOR2xp33_ASAP7_75t_R
  SIZE 0.216 BY 0.27 ;
END NOR2xp33_ASAP7_75t_R
MACRO AOI22xp5_ASAP7_75t_R
  SIZE 0.324 BY 0.27 ;
END AOI22xp5_ASAP7_75t_R
MACRO OAI22xp5_ASAP7_75t_R
  SIZE 0.324 BY 0.27 ;
END OAI22xp5_ASAP7_75t_R
MACRO XOR2xp5_ASAP7_75t_R
  SIZE 0.486 BY 0.27 ;
END XOR2xp5_ASAP7_75t_R
MACRO XNOR2xp5_ASAP7_75t_R
  SIZE 0.486 BY 0.27 ;
END XNOR2xp5_ASAP7_75t_R
MACRO TIEHIx1_ASAP7_75t_R
  SIZE 0.162 BY 0.27 ;
END TIEHIx1_ASAP7_75t_R
MACRO TIELOx1_ASAP7_75t_R
  SIZE 0.162 BY 0.27 ;
END TIELOx1_ASAP7_75t_R
