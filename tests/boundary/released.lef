VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO block
  FOREIGN block 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 20 ;
  PIN ahb_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.976 0 10.024 0.5 ;
    END
  END ahb_addr[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 2 0 4 20 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT 0 0 20 20 ;
  END
END block

END LIBRARY
