# Small routed layout for the feed point and layout figure tests
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW ROW_1 asap7sc7p5t 1080 1080 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 38610 N DO 700 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - u_inv_0 INVx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) FS ;
    - u_inv_1 INVx1_ASAP7_75t_SL + PLACED ( 2268 1080 ) FS ;
    - u_inv_2 INVx1_ASAP7_75t_R + PLACED ( 2376 1080 ) FS ;
    - u_inv_3 INVx1_ASAP7_75t_R + PLACED ( 2484 1080 ) FS ;
    - u_nand_0 NAND2xp5_ASAP7_75t_R + PLACED ( 2592 1080 ) FS ;
    - u_nand_1 NAND2xp5_ASAP7_75t_R
      + PLACED ( 2754 1080 ) FS ;
    - u_nand_2 NAND2xp5_ASAP7_75t_L + PLACED ( 2916 1080 ) FS ;
    - u_flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 3078 1080 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 38610 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 1134 1080 ) FS ;
    - FILLER_1 FILLERxp5_ASAP7_75t_R + PLACED ( 1134 38610 ) N ;
    - DECAP_0 DECAPx1_ASAP7_75t_R + PLACED ( 1188 38610 ) N ;
    - u_macro fakeram7_64x28 + FIXED ( 10000 10000 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M4 0 + SHAPE STRIPE ( 12000 12000 ) VIA45_1_2_58_58
      NEW M7 544 + SHAPE STRIPE ( 8488 1071 ) ( 8488 38000 )
      NEW M7 544 + SHAPE STRIPE ( 19304 1071 ) ( 19304 38000 )
      NEW M6 0 + SHAPE STRIPE ( 8488 5400 ) VIA67_1_2_58_58
      NEW M5 120 + SHAPE STRIPE ( 1000 5400 ) ( 39000 5400 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M7 544 + SHAPE STRIPE ( 3080 1071 ) ( 3080 38000 )
      NEW M7 544 + SHAPE STRIPE ( 13896 1071 ) ( 13896 38000 )
      NEW M7 544 + SHAPE STRIPE ( 30000 20000 ) ( 30000 20000 ) ;
END SPECIALNETS
END DESIGN
