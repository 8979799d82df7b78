VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO viana_tsc
  FOREIGN viana_tsc 0 0 ;
  CLASS BLOCK ;
  SIZE 10.8 BY 12.96 ;
  PIN adc_valid_i
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3 0.042 3.024 ;
    END
  END adc_valid_i
  PIN adc_sample_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.2 0.042 4.224 ;
    END
  END adc_sample_i[0]
  PIN adc_sample_i[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.4 0.042 5.424 ;
    END
  END adc_sample_i[1]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.4 0.042 8.424 ;
    END
  END clk
  PIN dsp_valid_o
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  10.758 3 10.8 3.024 ;
    END
  END dsp_valid_o
  PIN dsp_sample_o[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  10.758 4.2 10.8 4.224 ;
    END
  END dsp_sample_o[0]
  PIN dsp_sample_o[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  10.758 5.4 10.8 5.424 ;
    END
  END dsp_sample_o[1]
  PIN cfg_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  10.758 9 10.8 9.024 ;
    END
  END cfg_clk
  PIN dac_in_data_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.8 12.918 4.824 12.96 ;
    END
  END dac_in_data_i[0]
  PIN dac_in_data_i[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6 12.918 6.024 12.96 ;
    END
  END dac_in_data_i[1]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.4 0 2.424 0.042 ;
    END
  END test_mode
  PIN dac_out_data_o[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.8 0 4.824 0.042 ;
    END
  END dac_out_data_o[0]
  PIN dac_out_data_o[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6 0 6.024 0.042 ;
    END
  END dac_out_data_o[1]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.4 0 8.424 0.042 ;
    END
  END scan_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  2 1 2.6 11.96 ;
        RECT  8 1 8.6 11.96 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  5 1 5.6 11.96 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 10.8 12.96 ;
    LAYER M2 ;
     RECT  0 0 10.8 12.96 ;
    LAYER M3 ;
     RECT  0 0 10.8 12.96 ;
    LAYER M4 ;
     RECT  0 0 10.8 12.96 ;
    LAYER M5 ;
     RECT  0 0 10.8 12.96 ;
    LAYER M6 ;
     RECT  0 0 10.8 12.96 ;
    LAYER M7 ;
     RECT  0 0 10.8 12.96 ;
    LAYER M8 ;
     RECT  0 0 10.8 12.96 ;
    LAYER M9 ;
     RECT  0 0 10.8 12.96 ;
  END
END viana_tsc
END LIBRARY
