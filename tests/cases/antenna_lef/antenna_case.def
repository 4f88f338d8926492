VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN antenna_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 1 ;
    - u_fake antenna_fake + PLACED ( 20000 20000 ) N ;
END COMPONENTS
PINS 2 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 800 ) + PLACED ( 24900 0 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 800 ) + PLACED ( 34900 0 ) N ;
END PINS
NETS 2 ;
    - data_in ( PIN data_in ) ( u_fake A ) + USE SIGNAL ;
    - data_out ( PIN data_out ) ( u_fake Y ) + USE SIGNAL ;
END NETS
END DESIGN
