VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN area_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 12960 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9720 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 9990 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 10260 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 10530 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 10800 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 11070 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 11340 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 11610 FS DO 160 BY 1 STEP 54 0 ;
TRACKS Y 45 DO 48 STEP 270 LAYER M2 ;
TRACKS X 9 DO 300 STEP 36 LAYER M3 ;
TRACKS Y 12 DO 270 STEP 48 LAYER M4 ;
TRACKS X 12 DO 225 STEP 48 LAYER M5 ;
TRACKS Y 16 DO 202 STEP 64 LAYER M6 ;
TRACKS X 16 DO 168 STEP 64 LAYER M7 ;
REGIONS 1 ;
    - through_stage_one ( 4320 10800 ) ( 6480 11880 ) ;
END REGIONS
COMPONENTS 9 ;
    - clkbuf_leaf_0_clk BUFx2_ASAP7_75t_R + PLACED ( 2160 5940 ) N ;
    - g_lane\[0\].u_lane.active$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - g_lane\[0\].u_lane.gate.u_cell ICGx1_ASAP7_75t_R + PLACED ( 2160 4860 ) N ;
    - _000001_ INVx2_ASAP7_75t_R + PLACED ( 3240 2160 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 4860 2160 ) N ;
    - u_through.first_data\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 4860 11070 ) FS ;
    - spare_g000_inv_0 INVx2_ASAP7_75t_R + PLACED ( 7560 7560 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1188 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -21 -12 ) ( 21 12 )
        + FIXED ( 21 6012 ) N ;
    - dac_in_data_i[0] + NET dac_in_data_i[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -21 ) ( 12 21 )
        + FIXED ( 5004 12939 ) N ;
    - dsp_sample_o[0] + NET dsp_sample_o[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -21 -12 ) ( 21 12 )
        + FIXED ( 10779 2172 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 3000 1080 ) ( 3000 11880 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M5 120 + SHAPE STRIPE ( 3192 1080 ) ( 3192 11880 ) ;
END SPECIALNETS
NETS 6 ;
    - clk ( PIN clk ) ( clkbuf_leaf_0_clk A ) ;
    - clk_leaf ( clkbuf_leaf_0_clk Y ) ( g_lane\[0\].u_lane.gate.u_cell CLK ) ;
    - gated ( g_lane\[0\].u_lane.gate.u_cell GCLK ) ( g_lane\[0\].u_lane.active$_DFF_P_ CLK ) ;
    - active ( g_lane\[0\].u_lane.active$_DFF_P_ QN ) ( _000001_ A ) ;
    - active_n ( _000001_ Y ) ( hold1 A ) ;
    - dsp_sample_o[0] ( hold1 Y ) ( PIN dsp_sample_o[0] ) ;
END NETS
END DESIGN
