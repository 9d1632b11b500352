# corr_tile abstract from the hand-off, cut off inside its pin cmd_offset[10]
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO corr_tile
  FOREIGN corr_tile 0 0 ;
  CLASS BLOCK ;
  SIZE 128.736 BY 166.86 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.912 0 60.936 0.192 ;
    END
  END clk
  PIN cmd_done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.616 0 59.64 0.192 ;
    END
  END cmd_done
  PIN cmd_first
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.04 0 59.064 0.192 ;
    END
  END cmd_first
  PIN cmd_last
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.328 0 59.352 0.192 ;
    END
  END cmd_last
  PIN cmd_offset[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.872 0 55.896 0.192 ;
    END
  END cmd_offset[0]
  PIN cmd_offset[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
