# Hand-off check case: reg_addr[1] has no pin, reg_ready is no port, there is no ground pin,
# M1 and M4 obstruct the keep-out of layout.def, and M8 has no obstruction
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ats_checker
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5 0 5.024 0.084 ;
    END
  END clk
  PIN reg_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6 0 6.024 0.084 ;
    END
  END reg_ack
  PIN reg_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7 0 7.024 0.084 ;
    END
  END reg_addr[0]
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9 0 9.024 0.084 ;
    END
  END scan_en
  PIN reg_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8 0 8.024 0.084 ;
    END
  END reg_ready
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  0 4 10 5 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT  0 0 10 10 ;
    LAYER M2 ;
      RECT  0 0 10 7.5 ;
      RECT  0 7.5 7 10 ;
    LAYER M3 ;
      RECT  0 0 10 7.5 ;
      RECT  0 7.5 7 10 ;
    LAYER M4 ;
      RECT  0 0 10 7.5 ;
      RECT  0 7.5 7.2 10 ;
    LAYER M5 ;
      RECT  0 0 10 7.5 ;
      RECT  0 7.5 7 10 ;
      RECT  9.5 7.5 10 10 ;
      RECT  7 9.5 9.5 10 ;
    LAYER M6 ;
      RECT  0 0 10 10 ;
    LAYER M7 ;
      RECT  0 0 10 10 ;
    LAYER M9 ;
      RECT  0 0 10 10 ;
  END
END ats_checker

END LIBRARY
