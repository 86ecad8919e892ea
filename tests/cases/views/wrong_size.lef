# Bad input of the view check: the macro is 0.4 um taller than the die of 10 x 5 um
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO kedge_part
  FOREIGN kedge_part 0 0 ;
  CLASS BLOCK ;
  SIZE 10 BY 5.4 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1 0 1.024 0.096 ;
    END
  END core_clk
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.864 0 1.888 0.096 ;
    END
  END in_valid
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.728 0 2.752 0.096 ;
    END
  END out_valid
  PIN in_dest[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.592 0 3.616 0.096 ;
    END
  END in_dest[0]
  PIN in_dest[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.456 0 4.48 0.096 ;
    END
  END in_dest[1]
  PIN in_dest[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.32 0 5.344 0.096 ;
    END
  END in_dest[2]
  PIN in_dest[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.184 0 6.208 0.096 ;
    END
  END in_dest[3]
  PIN head_valid[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.048 0 7.072 0.096 ;
    END
  END head_valid[0]
  PIN head_valid[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.912 0 7.936 0.096 ;
    END
  END head_valid[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0 1 10 1.288 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  0 3 10 3.288 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 10 5.4 ;
  END
END kedge_part

END LIBRARY
