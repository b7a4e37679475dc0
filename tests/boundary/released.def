VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
PINS 1 ;
    - ahb_addr[0] + NET ahb_addr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -250 ) ( 24 250 )
        + PLACED ( 10000 250 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 2000 + SHAPE STRIPE ( 3000 0 ) ( 3000 20000 )
      NEW M5 120 + SHAPE STRIPE ( 8000 0 ) ( 8000 20000 ) ;
END SPECIALNETS
END DESIGN
