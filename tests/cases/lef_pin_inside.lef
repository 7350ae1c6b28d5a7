# Bad case of the abstract's pin access: the pin inner stands inside the outline
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO asb_top
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN edge
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.044 9.916 4.068 10 ;
    END
  END edge
  PIN inner
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.044 5 6.068 5.084 ;
    END
  END inner
  OBS
    LAYER M5 ;
     RECT  4.044 9 4.068 10 ;
     RECT  0 0 20 9 ;
  END
END asb_top

END LIBRARY
