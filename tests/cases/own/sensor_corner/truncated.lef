VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tiny_top
  FOREIGN tiny_top 0 0 ;
  CLASS BLOCK ;
  SIZE 400 BY 300 ;
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1260 ;
    PORT
      LAYER met3 ;
        RECT  399.2 149.7 400 150 ;
    END
  END y
  PIN VPWR
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  0 290 220 291.6 ;
    END
  END VPWR
  OBS
    LAYER met1 ;
     RECT  0 0 400 150 ;
     RECT  0 150 220 300 ;
    LAYER met2 ;
     POLYGON  0 0 400 0 400 150 220 150 220 300 0 3