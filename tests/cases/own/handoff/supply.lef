# Abstract of the small hand-off block, reduced to its supply pin, for the
# timing view check's supply case
VERSION 5.8 ;
MACRO handoff_block
  CLASS BLOCK ;
  SIZE 20 BY 20 ;
  PIN VPWR
    DIRECTION INOUT ;
    USE POWER ;
  END VPWR
  PIN d_in
    DIRECTION INPUT ;
    USE SIGNAL ;
  END d_in
END handoff_block
END LIBRARY
