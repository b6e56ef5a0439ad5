# Core PLL abstract
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO core_pll
  CLASS BLOCK ;
  FOREIGN core_pll 0 0 ;
  ORIGIN 0 0 ;
  SIZE 40.000 BY 48.000 ;
  SYMMETRY X Y ;
  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 38.880 47.400 38.904 48.000 ;
    END
  END clk_out
  PIN lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 38.160 47.400 38.184 48.000 ;
    END
  END lock
  PIN reset
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 37.440 47.400 37.464 48.000 ;
    END
  END reset
  PIN div_ref[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.400 46.320 40.000 46.344 ;
    END
  END div_ref[3]
  PIN div_ref[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.400 45.840 40.000 45.864 ;
    END
  END div_ref[2]
  PIN div_ref[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.400 45.360 40.000 45.384 ;
    END
  END div_ref[1]
  PIN div_ref[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.400 44.880 40.000 44.904 ;
    END
  END div_ref[0]
  PIN div_fb[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.400 44.400 40.000 44.424 ;
    END
  END div_fb[6]
  PIN div_fb[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.400 43.920 40.000 43.944 ;
    END
  END div_fb[5]
  PIN div_fb[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.400 43.440 40.000 43.464 ;
    END
  END div_fb[4]
  PIN div_fb[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.400 42.960 40.000 42.984 ;
    END
  END div_fb[3]
  PIN div_fb[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.400 42.480 40.000 42.504 ;
    END
  END div_fb[2]
  PIN div_fb[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.400 42.000 40.000 42.024 ;
    END
  END div_fb[1]
  PIN div_fb[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.400 41.520 40.000 41.544 ;
    END
  END div_fb[0]
  PIN ref_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 39.400 41.040 40.000 41.064 ;
    END
  END ref_clk
  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M8 ;
        RECT 0.200 7.236 39.800 8.836 ;
        RECT 0.200 15.236 39.800 16.836 ;
        RECT 0.200 31.236 39.800 32.836 ;
        RECT 0.200 39.236 39.800 40.836 ;
    END
  END VDDA
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M8 ;
        RECT 0.200 11.236 39.800 12.836 ;
        RECT 0.200 23.236 39.800 24.836 ;
        RECT 0.200 35.236 39.800 36.836 ;
    END
  END VSS

  # M1 to M7 are blocked over the whole body, pins included. Each pin
  # touches the body edge and is reached along its own layer from outside.
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 40.000 48.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 40.000 48.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 40.000 48.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 40.000 48.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 40.000 48.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 40.000 48.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 40.000 48.000 ;
  END
END core_pll

END LIBRARY
