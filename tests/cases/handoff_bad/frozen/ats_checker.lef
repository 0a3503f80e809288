# Hand-off check case: the frozen level's abstract, taller, with reg_ack further east, and with reg_addr[1] in place of reg_ready
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ats_checker
  CLASS BLOCK ;
  SIZE 10 BY 12 ;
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
        RECT  6.5 0 6.524 0.084 ;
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
  PIN reg_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.5 0 7.524 0.084 ;
    END
  END reg_addr[1]
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9 0 9.024 0.084 ;
    END
  END scan_en
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  0 4 10 5 ;
    END
  END VDD
END ats_checker

END LIBRARY
