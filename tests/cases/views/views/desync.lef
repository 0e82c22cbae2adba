VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO desync
  FOREIGN desync 0 0 ;
  CLASS BLOCK ;
  SIZE 60 BY 80 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 10.000 0.084 10.024 ;
    END
  END clk
  PIN odu4_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 20.000 0.084 20.024 ;
    END
  END odu4_valid
  PIN lane_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.916 20.000 60.000 20.024 ;
    END
  END lane_valid
  PIN pclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 30.000 79.976 30.024 80.000 ;
    END
  END pclk
  PIN psel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 40.000 79.976 40.024 80.000 ;
    END
  END psel
  PIN pready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.000 79.976 20.024 80.000 ;
    END
  END pready
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 10.000 2.000 11.600 78.000 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 30.000 2.000 31.600 78.000 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 60 80 ;
    LAYER M2 ;
     RECT  0 0 60 80 ;
    LAYER M3 ;
     RECT  0 0 60 80 ;
    LAYER M4 ;
     RECT  0 0 60 80 ;
    LAYER M5 ;
     RECT  0 0 60 80 ;
    LAYER M6 ;
     RECT  0 0 60 80 ;
    LAYER M7 ;
     RECT  0 0 60 80 ;
    LAYER M8 ;
     RECT  2 5 58 6.6 ;
  END
END desync
END LIBRARY
