VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

# A partition abstract as write_abstract_lef leaves it: pins without
# antenna figures
MACRO antenna_fake
  CLASS BLOCK ;
  FOREIGN antenna_fake 0 0 ;
  ORIGIN 0 0 ;
  SIZE 20 BY 20 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 4.8 0 5.0 0.8 ;
    END
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 14.8 0 15.0 0.8 ;
    END
  END Y
END antenna_fake

END LIBRARY
