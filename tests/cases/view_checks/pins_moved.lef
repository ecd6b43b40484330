# pins_block's abstract with pin b moved up by one Metal3 pitch
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO pins_block
  FOREIGN pins_block 0 0 ;
  CLASS BLOCK ;
  SIZE 40 BY 20 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    PORT
      LAYER Metal2 ;
        RECT  9.98 19.28 10.18 20 ;
    END
  END a
  PIN b
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal3 ;
        RECT  39.28 10.4 40 10.6 ;
    END
  END b
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  5 1 9 19 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  25 1 29 19 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 40 20 ;
    LAYER Metal2 ;
     RECT  0 0 40 19.07 ;
     RECT  0 19.07 9.77 20 ;
     RECT  10.39 19.07 40 20 ;
    LAYER Metal3 ;
     RECT  0 0 40 10.19 ;
     RECT  0 10.19 39.07 10.81 ;
     RECT  0 10.81 40 20 ;
    LAYER Metal4 ;
     RECT  0 0 40 20 ;
    LAYER Metal5 ;
     RECT  0 0 40 20 ;
    LAYER TopMetal1 ;
     RECT  0 0 3.36 20 ;
     RECT  10.64 0 23.36 20 ;
     RECT  30.64 0 40 20 ;
  END
END pins_block

END LIBRARY
