# Abstract with M7 shapes on reserved tracks 0 to 4 (x = 0.032 + k * 0.256 um),
# VDD on M8 instead of M9 and no VSS pin
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO croaker_wge
  FOREIGN croaker_wge 0 0 ;
  CLASS BLOCK ;
  SIZE 2 BY 1 ;
  PIN fill_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 0.5 0.2 0.524 ;
    END
  END fill_valid
  PIN drain_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  1.04 0.96 1.072 1 ;
    END
  END drain_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT  0 0.7 2 0.8 ;
    END
  END VDD
  OBS
    LAYER M4 ;
       RECT  0 0.1 2 0.124 ;
    LAYER M7 ;
       RECT  0.016 0 0.048 1 ;
       RECT  0.096 0.2 0.128 0.8 ;
       RECT  0.24 0.4 0.4 0.44 ;
       RECT  0.56 0.1 0.592 0.3 ;
       RECT  0.592 0.5 0.624 0.9 ;
       RECT  0.836 0.5 0.868 0.9 ;
  END
END croaker_wge
