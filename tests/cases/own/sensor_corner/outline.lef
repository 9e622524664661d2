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
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1260 ;
    PORT
      LAYER met3 ;
        RECT  0 148.43 0.8 148.73 ;
    END
  END a
  PIN VPWR
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  0 290 218.4 291.6 ;
    END
  END VPWR
  OBS
    LAYER nwell ;
     RECT  0 0 400 300 ;
    LAYER li1 ;
     RECT  0 0 400 300 ;
    LAYER met4 ;
     RECT  0 0 400 300 ;
     RECT  250 200 260 210 ;
    LAYER met5 ;
     RECT  0 0 200 280 ;
     RECT  300 100 400 200 ;
  END
END tiny_top
END LIBRARY
