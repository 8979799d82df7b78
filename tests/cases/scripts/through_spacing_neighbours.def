VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN through_spacing_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
VIAS 1 ;
    - VIA34_PAD + RECT M3 ( -9 -17 ) ( 9 17 ) + RECT M4 ( -20 -12 ) ( 20 12 ) + RECT V3 ( -9 -12 ) ( 9 12 ) ;
END VIAS
NONDEFAULTRULES 1 ;
    - through_spacing
      + LAYER M1 WIDTH 18
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64
    ;
END NONDEFAULTRULES
PINS 1 ;
    - sig_d + NET sig_d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M2 ( -50 -9 ) ( 50 9 )
        + PLACED ( 9200 1081 ) S ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M4 24 + SHAPE STRIPE ( 2000 5048 ) ( 3000 5048 )
      NEW M4 24 + SHAPE STRIPE ( 6000 5096 ) ( 7000 5096 ) ;
END SPECIALNETS
NETS 8 ;
    - bus_a ( first A ) ( out Y ) + USE SIGNAL + NONDEFAULTRULE through_spacing
      + ROUTED M2 ( 1000 1045 ) ( 5000 * ) VIA23 ( * 3000 ) VIA34_PAD
      NEW M2 ( 1000 1045 ) RECT ( -20 -9 0 9 )
      NEW M2 ( 6000 1045 ) MASK 2 ( 7000 * ) VIRTUAL ( 7500 * ) ( 8000 * ) ;
    - bus_b ( first B ) ( out A ) + USE SIGNAL + NONDEFAULTRULE through_spacing
      + ROUTED M2 ( 1500 1009 ) ( 2500 * )
      NEW M4 ( 1000 5000 0 ) ( 4000 * 0 )
      NEW M2 TAPER ( 9000 1045 ) ( 9500 * ) ;
    - sig_b ( drive Y ) + USE SIGNAL
      + ROUTED M2 ( 2000 1081 ) ( 3000 * ) ;
    - clk_c ( clock Y ) + USE CLOCK
      + ROUTED M3 ( 5036 1500 ) ( * 2500 ) ;
    - sig_far ( far Y )
      + ROUTED M2 ( 1000 1099 ) ( 4000 * ) ;
    - sig_virtual ( gap Y ) + USE SIGNAL
      + ROUTED M2 ( 7100 1081 ) ( 7400 * ) ;
    - sig_d ( PIN sig_d ) ( load A ) + USE SIGNAL
      + ROUTED M2 ( 9000 1081 ) ( 9500 * ) ;
    - sig_e ( edge Y ) + USE SIGNAL
      + ROUTED M3 ( 5036 3040 ) ( * 3400 ) ;
END NETS
END DESIGN
