VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bumps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 64800 86400 ) ;
COMPONENTS 2 ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 2160 2160 ) N ;
    - spare_0 INVx2_ASAP7_75t_R + PLACED ( 4320 2160 ) FS ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 51960 2151 ) ( 51960 84249 )
      NEW M9 1600 + SHAPE STRIPE ( 30360 2151 ) ( 30360 84249 )
      NEW M9 1600 + SHAPE STRIPE ( 8760 2151 ) ( 8760 84249 )
      NEW M8 0 + SHAPE STRIPE ( 8760 43200 ) via8_9_1600_1600_14_14_114_114
      NEW M1 18 + SHAPE FOLLOWPIN ( 2160 2430 ) ( 62640 2430 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 48360 2151 ) ( 48360 84249 )
      NEW M9 1600 + SHAPE STRIPE ( 26760 2151 ) ( 26760 84249 )
      NEW M9 1600 + SHAPE STRIPE ( 5160 2151 ) ( 5160 84249 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 2160 2160 ) ( 62640 2160 ) ;
END SPECIALNETS
END DESIGN
