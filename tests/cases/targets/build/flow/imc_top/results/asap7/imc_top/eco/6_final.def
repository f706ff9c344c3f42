VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN imc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
VIAS 1 ;
    - via6_7_544_288_3_7_80_80 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + ROWCOL 3 7  ;
END VIAS
COMPONENTS 19 ;
    - u_lane0 imc_lane + FIXED ( 1000 1000 ) N ;
    - u_lane1 imc_lane + FIXED ( 13000 1000 ) N ;
    - g_phase\[0\].u_slice.u_sram.u_ram fakeram_256x128 + FIXED ( 5000 14000 ) N ;
    - spare_deskew_invx1_0 INVx1_ASAP7_75t_R + PLACED ( 25000 15000 ) N ;
    - spare_deskew_tie TIELOx1_ASAP7_75t_R + PLACED ( 25100 15000 ) N ;
    - spare_deskew_flop_core_clk SDFHx1_ASAP7_75t_L + PLACED ( 25200 15000 ) N ;
    - spare_handshake_flop_hclk SDFHx1_ASAP7_75t_L + PLACED ( 1000 18000 ) N ;
    - u_acq.acq_data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 6000 19000 ) N ;
    - u_acq.acq_valid$_DFF_P_ SDFHx1_ASAP7_75t_SL + PLACED ( 6500 19000 ) N ;
    - _00001_ NAND2x1_ASAP7_75t_R + PLACED ( 7000 19000 ) N ;
    - _00002_ INVx1_ASAP7_75t_SL + PLACED ( 7100 19000 ) N ;
    - _00003_ AND2x2_ASAP7_75t_L + PLACED ( 7200 19000 ) N ;
    - _00004_ OR2x2_ASAP7_75t_R + PLACED ( 7300 19000 ) N ;
    - clkbuf_0_core_clk BUFx4_ASAP7_75t_SL + PLACED ( 7400 19000 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 7500 19000 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 7600 19000 ) N ;
    - FILLER_0_2 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 7700 19000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + PLACED ( 500 19000 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + PLACED ( 500 18000 ) N ;
END COMPONENTS
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -80 -9000 ) ( 80 9000 )
        + FIXED ( 20000 10000 ) N ;
    - acq_data[0] + NET acq_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 0 )
        + PLACED ( 6000 20000 ) N ;
    - haddr[0] + NET haddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 48 12 )
        + PLACED ( 0 15000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 500 19000 ) ( 39500 19000 )
      NEW M7 320 + SHAPE STRIPE ( 20000 500 ) ( 20000 19500 )
      NEW M6 288 + SHAPE STRIPE ( 500 17000 ) ( 39500 17000 )
      NEW M6 0 + SHAPE STRIPE ( 20000 17000 ) via6_7_544_288_3_7_80_80 ;
END SPECIALNETS
NETS 2 ;
    - acq_data[0] ( PIN acq_data[0] ) ( u_acq.acq_data\[0\]$_DFF_P_ QN ) + USE SIGNAL
      + ROUTED M2 ( 6000 19000 ) ( 6100 * )
      NEW M3 ( 6100 19000 ) ( * 19500 )
      NEW M1 ( 6000 19000 ) VIA12
      NEW M2 ( 6100 19000 ) VIA23 ;
    - bcast_data[0] ( _00001_ Y ) ( u_lane0 bcast_data[0] ) + USE SIGNAL
      + ROUTED M7 ( 7000 19000 ) ( * 12000 )
      NEW M6 ( 7000 12000 ) ( 7500 * )
      NEW M6 ( 7000 12000 ) via6_7_544_288_3_7_80_80 ;
END NETS
END DESIGN
