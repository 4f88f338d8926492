VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN narrow_neck ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
VIAS 1 ;
    - via6_7_8000_10000_5_4_1960_1960 + VIARULE viagen67 + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ENCLOSURE 610 500 500 630  + ROWCOL 5 4  ;
END VIAS
PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -5000 -5000 ) ( 5000 5000 )
        + FIXED ( 20000 6000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal2 25000 + SHAPE STRIPE ( 0 13500 ) ( 90000 13500 )
      NEW TopMetal2 2000 + SHAPE STRIPE ( 90000 2000 ) ( 110000 2000 )
      NEW TopMetal2 25000 + SHAPE STRIPE ( 110000 13500 ) ( 200000 13500 )
      NEW TopMetal1 8000 + SHAPE STRIPE ( 150000 1000 ) ( 150000 99000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 150000 13500 ) via6_7_8000_10000_5_4_1960_1960 ;
END SPECIALNETS
END DESIGN
