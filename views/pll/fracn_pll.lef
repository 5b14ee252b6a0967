# fracn_pll abstract. This is the analog team's PLL, written by the project from the specified figures.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO fracn_pll
  CLASS BLOCK ;
  FOREIGN fracn_pll 0 0 ;
  ORIGIN 0 0 ;
  SIZE 24.000 BY 20.000 ;
  SYMMETRY X Y ;
  PIN ref_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 2.868 0.000 2.892 0.480 ;
    END
  END ref_clk
  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.828 0.000 3.852 0.480 ;
    END
  END enable
  PIN cfg[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.788 0.000 4.812 0.480 ;
    END
  END cfg[0]
  PIN cfg[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.748 0.000 5.772 0.480 ;
    END
  END cfg[1]
  PIN cfg[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.708 0.000 6.732 0.480 ;
    END
  END cfg[2]
  PIN cfg[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.668 0.000 7.692 0.480 ;
    END
  END cfg[3]
  PIN cfg[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.628 0.000 8.652 0.480 ;
    END
  END cfg[4]
  PIN cfg[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.588 0.000 9.612 0.480 ;
    END
  END cfg[5]
  PIN cfg[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.548 0.000 10.572 0.480 ;
    END
  END cfg[6]
  PIN cfg[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.508 0.000 11.532 0.480 ;
    END
  END cfg[7]
  PIN cfg[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.468 0.000 12.492 0.480 ;
    END
  END cfg[8]
  PIN cfg[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 13.428 0.000 13.452 0.480 ;
    END
  END cfg[9]
  PIN cfg[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 14.388 0.000 14.412 0.480 ;
    END
  END cfg[10]
  PIN cfg[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 15.348 0.000 15.372 0.480 ;
    END
  END cfg[11]
  PIN cfg[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 16.308 0.000 16.332 0.480 ;
    END
  END cfg[12]
  PIN cfg[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 17.268 0.000 17.292 0.480 ;
    END
  END cfg[13]
  PIN cfg[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 18.228 0.000 18.252 0.480 ;
    END
  END cfg[14]
  PIN cfg[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.188 0.000 19.212 0.480 ;
    END
  END cfg[15]
  PIN locked
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.148 0.000 20.172 0.480 ;
    END
  END locked
  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 21.108 0.000 21.132 0.480 ;
    END
  END clk_out
  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 2.592 1.000 3.136 19.000 ;
        RECT 3.872 1.000 4.416 19.000 ;
        RECT 5.152 1.000 5.696 19.000 ;
        RECT 6.432 1.000 6.976 19.000 ;
        RECT 7.712 1.000 8.256 19.000 ;
        RECT 8.992 1.000 9.536 19.000 ;
    END
  END VDDA
  PIN VSSA
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 14.112 1.000 14.656 19.000 ;
        RECT 15.392 1.000 15.936 19.000 ;
        RECT 16.672 1.000 17.216 19.000 ;
        RECT 17.952 1.000 18.496 19.000 ;
        RECT 19.232 1.000 19.776 19.000 ;
        RECT 20.512 1.000 21.056 19.000 ;
    END
  END VSSA
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 24.000 20.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 24.000 20.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 24.000 20.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 24.000 20.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 24.000 20.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 24.000 20.000 ;
  END
END fracn_pll

END LIBRARY
