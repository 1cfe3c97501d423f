VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_eco ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 2700 ) ;
ROW ROW_0 coresite 0 0 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_1 coresite 0 270 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_2 coresite 0 540 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_3 coresite 0 810 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_4 coresite 0 1080 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_5 coresite 0 1350 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_6 coresite 0 1620 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_7 coresite 0 1890 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_8 coresite 0 2160 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_9 coresite 0 2430 FS DO 60 BY 1 STEP 54 0 ;
COMPONENTS 39 ;
    - u_core\[0\].stage\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 1620 ) N ;
    - FILLER_0_12 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 648 0 ) N ;
    - spare_g01_dff_1 DFFHQNx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 1080 0 ) N ;
    - spare_g01_dff_2 DFFHQNx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 2160 0 ) N ;
    - spare_g01_inv_1 INVx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 3240 0 ) N ;
    - spare_g01_buf_1 BUFx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 3402 0 ) N ;
    - spare_g01_nand2_1 NAND2xp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 1080 270 ) FS ;
    - spare_g01_nor2_1 NOR2xp33_ASAP7_75t_R + SOURCE DIST + PLACED ( 1296 270 ) FS ;
    - spare_g01_aoi22_1 AOI22xp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 1512 270 ) FS ;
    - spare_g01_oai22_1 OAI22xp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 1836 270 ) FS ;
    - spare_g01_xor2_1 XOR2xp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 2160 270 ) FS ;
    - spare_g01_xnor2_1 XNOR2xp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 2646 270 ) FS ;
    - spare_g01_tiehi_1 TIEHIx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 3132 270 ) FS ;
    - spare_g01_tielo_1 TIELOx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 3294 270 ) FS ;
    - spare_g03_dff_1 DFFHQNx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 9720 540 ) N ;
    - spare_g03_dff_2 DFFHQNx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 10800 540 ) N ;
    - spare_g03_inv_1 INVx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 11880 540 ) N ;
    - spare_g03_buf_1 BUFx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 12042 540 ) N ;
    - spare_g03_nand2_1 NAND2xp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 9720 810 ) FS ;
    - spare_g03_nor2_1 NOR2xp33_ASAP7_75t_R + SOURCE DIST + PLACED ( 9936 810 ) FS ;
    - spare_g03_aoi22_1 AOI22xp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 10152 810 ) FS ;
    - spare_g03_oai22_1 OAI22xp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 10476 810 ) FS ;
    - spare_g03_xor2_1 XOR2xp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 10800 810 ) FS ;
    - spare_g03_xnor2_1 XNOR2xp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 11286 810 ) FS ;
    - spare_g03_tiehi_1 TIEHIx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 11772 810 ) FS ;
    - spare_g03_tielo_1 TIELOx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 11934 810 ) FS ;
    - spare_g02_dff_1 DFFHQNx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 17280 0 ) N ;
    - spare_g02_dff_2 DFFHQNx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 18360 0 ) N ;
    - spare_g02_inv_1 INVx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 19440 0 ) N ;
    - spare_g02_buf_1 BUFx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 19602 0 ) N ;
    - spare_g02_nand2_1 NAND2xp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 17280 270 ) FS ;
    - spare_g02_nor2_1 NOR2xp33_ASAP7_75t_R + SOURCE DIST + PLACED ( 17496 270 ) FS ;
    - spare_g02_aoi22_1 AOI22xp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 17712 270 ) FS ;
    - spare_g02_oai22_1 OAI22xp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 18036 270 ) FS ;
    - spare_g02_xor2_1 XOR2xp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 18360 270 ) FS ;
    - spare_g02_xnor2_1 XNOR2xp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 18846 270 ) FS ;
    - spare_g02_tiehi_1 TIEHIx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 19332 270 ) FS ;
    - spare_g02_tielo_1 TIELOx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 19494 270 ) FS ;
    - spare_g02_inv_2 INVx1_ASAP7_75t_R
      + SOURCE DIST + PLACED ( 20412 0 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 0 1700 ) N ;
    - core_in + NET core_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 0 1900 ) N ;
    - core_out + NET core_q + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 0 2100 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 21600 * ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 21600 * ) ;
END SPECIALNETS
NETS 9 ;
    - clk ( PIN clk ) ( u_core\[0\].stage\[1\]$_DFF_P_ CLK ) + USE CLOCK
      + ROUTED M2 ( 0 1700 ) ( 5400 * ) ;
    - core_in ( PIN core_in ) ( u_core\[0\].stage\[1\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M3 ( 0 1900 ) ( 5500 * ) ;
    - core_q ( u_core\[0\].stage\[1\]$_DFF_P_ QN ) ( PIN core_out ) + USE SIGNAL
      + ROUTED M3 ( 0 2100 ) ( 6400 * ) ;
    - spare_g01_tielo ( spare_g01_tielo_1 L ) ( spare_g01_dff_1 CLK ) ( spare_g01_dff_1 D ) ( spare_g01_dff_2 CLK )
      ( spare_g01_dff_2 D ) ( spare_g01_inv_1 A ) ( spare_g01_buf_1 A ) ( spare_g01_nand2_1 A )
      ( spare_g01_nand2_1 B ) ( spare_g01_aoi22_1 A1 ) ( spare_g01_aoi22_1 A2 ) ( spare_g01_aoi22_1 B1 )
      ( spare_g01_aoi22_1 B2 ) ( spare_g01_xor2_1 A ) ( spare_g01_xor2_1 B ) + USE SIGNAL
      + ROUTED M1 ( 1080 135 ) ( * 400 ) ;
    - spare_g01_tiehi ( spare_g01_tiehi_1 H ) ( spare_g01_nor2_1 A ) ( spare_g01_nor2_1 B ) ( spare_g01_oai22_1 A1 )
      ( spare_g01_oai22_1 A2 ) ( spare_g01_oai22_1 B1 ) ( spare_g01_oai22_1 B2 ) ( spare_g01_xnor2_1 A )
      ( spare_g01_xnor2_1 B ) + USE SIGNAL
      + ROUTED M1 ( 1080 135 ) ( * 400 ) ;
    - spare_g03_tielo ( spare_g03_tielo_1 L ) ( spare_g03_dff_1 CLK ) ( spare_g03_dff_1 D ) ( spare_g03_dff_2 CLK )
      ( spare_g03_dff_2 D ) ( spare_g03_inv_1 A ) ( spare_g03_buf_1 A ) ( spare_g03_nand2_1 A )
      ( spare_g03_nand2_1 B ) ( spare_g03_aoi22_1 A1 ) ( spare_g03_aoi22_1 A2 ) ( spare_g03_aoi22_1 B1 )
      ( spare_g03_aoi22_1 B2 ) ( spare_g03_xor2_1 A ) ( spare_g03_xor2_1 B ) + USE SIGNAL
      + ROUTED M1 ( 9720 135 ) ( * 400 ) ;
    - spare_g03_tiehi ( spare_g03_tiehi_1 H ) ( spare_g03_nor2_1 A ) ( spare_g03_nor2_1 B ) ( spare_g03_oai22_1 A1 )
      ( spare_g03_oai22_1 A2 ) ( spare_g03_oai22_1 B1 ) ( spare_g03_oai22_1 B2 ) ( spare_g03_xnor2_1 A )
      ( spare_g03_xnor2_1 B ) + USE SIGNAL
      + ROUTED M1 ( 9720 135 ) ( * 400 ) ;
    - spare_g02_tielo ( spare_g02_tielo_1 L ) ( spare_g02_dff_1 CLK ) ( spare_g02_dff_1 D ) ( spare_g02_dff_2 CLK )
      ( spare_g02_dff_2 D ) ( spare_g02_inv_1 A ) ( spare_g02_buf_1 A ) ( spare_g02_nand2_1 A )
      ( spare_g02_nand2_1 B ) ( spare_g02_aoi22_1 A1 ) ( spare_g02_aoi22_1 A2 ) ( spare_g02_aoi22_1 B1 )
      ( spare_g02_aoi22_1 B2 ) ( spare_g02_xor2_1 A ) ( spare_g02_xor2_1 B ) ( spare_g02_inv_2 A ) + USE SIGNAL
      + ROUTED M1 ( 17280 135 ) ( * 400 ) ;
    - spare_g02_tiehi ( spare_g02_tiehi_1 H ) ( spare_g02_nor2_1 A ) ( spare_g02_nor2_1 B ) ( spare_g02_oai22_1 A1 )
      ( spare_g02_oai22_1 A2 ) ( spare_g02_oai22_1 B1 ) ( spare_g02_oai22_1 B2 ) ( spare_g02_xnor2_1 A )
      ( spare_g02_xnor2_1 B ) + USE SIGNAL
      + ROUTED M1 ( 17280 135 ) ( * 400 ) ;
END NETS
END DESIGN
