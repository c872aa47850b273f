VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO lympstone_wmr
  FOREIGN lympstone_wmr 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 16 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8 0.2 8.024 ;
    END
  END a
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10 15.8 10.024 16 ;
    END
  END y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  4 1 4.544 15 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  14 1 14.544 15 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 20 16 ;
    LAYER M2 ;
     RECT  0 0 20 16 ;
    LAYER M3 ;
     RECT  0 0 20 16 ;
    LAYER M4 ;
     RECT  0 8.096 20 16 ;
     RECT  0.272 7.928 20 8.096 ;
     RECT  0 0 20 7.928 ;
    LAYER M5 ;
     RECT  0 15.728 9.928 16 ;
     RECT  10.096 0 20 16 ;
     RECT  0 0 10.096 15.728 ;
    LAYER M6 ;
     RECT  0 0 20 16 ;
    LAYER M7 ;
     RECT  0 0.5 3.5 15.5 ;
     RECT  5.044 0.5 13.5 15.5 ;
     RECT  0 15.5 20 16 ;
     RECT  15.044 0.5 20 15.5 ;
     RECT  0 0 20 0.5 ;
  END
END lympstone_wmr
END LIBRARY
