VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN imc_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 12000 ) ;
ROW ROW_0 asap7sc7p5t 500 500 N DO 100 BY 1 STEP 54 0 ;
VIAS 1 ;
    - via5_6_120_288_1_2_58_322 + VIARULE M6_M5widePWR1p152 + CUTSIZE 24 288  + LAYERS M5 V5 M6  + ROWCOL 1 2  ;
END VIAS
COMPONENTS 13 ;
    - spare_eb_invx1_0 INVx1_ASAP7_75t_R + PLACED ( 600 500 ) N ;
    - spare_eb_tie TIELOx1_ASAP7_75t_R + PLACED ( 700 500 ) N ;
    - spare_coef_swap_nand2x1_0 NAND2x1_ASAP7_75t_R + PLACED ( 800 500 ) N ;
    - spare_coef_swap_tie TIELOx1_ASAP7_75t_R + PLACED ( 900 500 ) N ;
    - u_rx.word_data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1000 500 ) N ;
    - u_rx.word_valid$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1500 500 ) N ;
    - _00001_ NAND2x1_ASAP7_75t_R + PLACED ( 2000 500 ) N ;
    - _00002_ INVx1_ASAP7_75t_SL + PLACED ( 2100 500 ) N ;
    - _00003_ AND2x2_ASAP7_75t_L + PLACED ( 2200 500 ) N ;
    - clkbuf_0_core_clk BUFx4_ASAP7_75t_R + PLACED ( 2300 500 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2400 500 ) N ;
    - FILLER_0_2 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 2500 500 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + PLACED ( 500 500 ) N ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -4000 -144 ) ( 4000 144 )
        + FIXED ( 5000 1500 ) N ;
    - rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 3000 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 500 500 ) ( 9500 500 )
      NEW M6 288 + SHAPE STRIPE ( 500 1500 ) ( 9500 1500 )
      NEW M5 120 + SHAPE STRIPE ( 4000 500 ) ( 4000 11500 )
      NEW M5 0 + SHAPE STRIPE ( 4000 1500 ) via5_6_120_288_1_2_58_322 ;
END SPECIALNETS
NETS 2 ;
    - rx_data[0] ( PIN rx_data[0] ) ( u_rx.word_data\[0\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M2 ( 1000 500 ) ( 3000 * )
      NEW M3 ( 3000 500 ) ( * 2000 )
      NEW M4 ( 3000 2000 ) ( 3100 * )
      NEW M1 ( 1000 500 ) VIA12
      NEW M2 ( 3000 500 ) VIA23
      NEW M3 ( 3000 2000 ) VIA34
      NEW M4 ( 3100 2000 ) VIA45
      NEW M2 ( 3000 500 ) RECT ( -23 -9 0 9 ) ;
    - _00004_ ( _00001_ Y ) ( _00002_ A ) + USE SIGNAL
      + ROUTED M6 ( 2000 3000 ) ( 2100 * )
      NEW M5 ( 2000 3000 ) ( * 3500 )
      NEW M5 ( 2000 3000 ) VIA56 ;
END NETS
END DESIGN
