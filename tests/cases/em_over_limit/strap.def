VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_over_limit ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
VIAS 1 ;
    - via4_5_2200_2000_2_5_410_410 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 2 5  ;
END VIAS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 40000 3780 )
      NEW Metal4 2200 + SHAPE STRIPE ( 20000 0 ) ( 20000 20000 )
      NEW Metal5 2000 + SHAPE STRIPE ( 0 10000 ) ( 40000 10000 )
      NEW Metal4 0 + SHAPE STRIPE ( 20000 10000 ) via4_5_2200_2000_2_5_410_410 ;
END SPECIALNETS
END DESIGN
