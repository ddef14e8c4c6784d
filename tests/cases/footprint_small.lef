VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO footprint_small
  FOREIGN footprint_small 0 0 ;
  CLASS BLOCK ;
  SIZE 120.06 BY 48.96 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 24.33 0.8 24.63 ;
    END
  END clk
  PIN data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  59.73 48.48 59.87 48.96 ;
    END
    PORT
      LAYER met3 ;
        RECT  119.26 10.05 120.06 10.35 ;
    END
  END data[0]
  PIN VPWR
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met4 ;
        RECT  10.2 2 11.8 46.96 ;
        RECT  70.2 2 71.8 46.96 ;
    END
  END VPWR
  OBS
    LAYER li1 ;
      RECT  0 0 120.06 48.96 ;
    LAYER met1 ;
      RECT  0 0 120.06 48.96 ;
  END
END footprint_small

END LIBRARY
