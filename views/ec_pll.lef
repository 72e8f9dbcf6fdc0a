# ec_pll abstract, written from the PLL datasheet
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ec_pll
  CLASS BLOCK ;
  FOREIGN ec_pll 0 0 ;
  ORIGIN 0 0 ;
  SIZE 30.000 BY 30.000 ;
  SYMMETRY X Y ;
  PIN ref_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 2.016 29.760 2.040 30.000 ;
    END
  END ref_clk
  PIN reset
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.048 29.760 6.072 30.000 ;
    END
  END reset
  PIN multiplier[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.008 29.760 7.032 30.000 ;
    END
  END multiplier[0]
  PIN multiplier[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.968 29.760 7.992 30.000 ;
    END
  END multiplier[1]
  PIN multiplier[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.928 29.760 8.952 30.000 ;
    END
  END multiplier[2]
  PIN multiplier[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.888 29.760 9.912 30.000 ;
    END
  END multiplier[3]
  PIN multiplier[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.848 29.760 10.872 30.000 ;
    END
  END multiplier[4]
  PIN multiplier[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.808 29.760 11.832 30.000 ;
    END
  END multiplier[5]
  PIN bandwidth[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.768 29.760 12.792 30.000 ;
    END
  END bandwidth[0]
  PIN bandwidth[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 13.728 29.760 13.752 30.000 ;
    END
  END bandwidth[1]
  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 15.024 29.760 15.048 30.000 ;
    END
  END clk_out
  PIN lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.968 29.760 19.992 30.000 ;
    END
  END lock
  PIN VDD_PLL
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.000 2.752 30.000 3.296 ;
        RECT 0.000 8.768 30.000 9.312 ;
        RECT 0.000 14.784 30.000 15.328 ;
        RECT 0.000 20.800 30.000 21.344 ;
    END
  END VDD_PLL
  PIN VSS_PLL
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0.000 5.760 30.000 6.304 ;
        RECT 0.000 11.776 30.000 12.320 ;
        RECT 0.000 17.792 30.000 18.336 ;
        RECT 0.000 23.808 30.000 24.352 ;
    END
  END VSS_PLL
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 30.000 29.664 ;
    LAYER M6 ;
      RECT 0.000 0.000 30.000 2.680 ;
      RECT 0.000 3.368 30.000 5.688 ;
      RECT 0.000 6.376 30.000 8.696 ;
      RECT 0.000 9.384 30.000 11.704 ;
      RECT 0.000 12.392 30.000 14.712 ;
      RECT 0.000 15.400 30.000 17.720 ;
      RECT 0.000 18.408 30.000 20.728 ;
      RECT 0.000 21.416 30.000 23.736 ;
      RECT 0.000 24.424 30.000 30.000 ;
  END
END ec_pll

END LIBRARY
