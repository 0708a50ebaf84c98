# Hand-written supply grid for the test of the current density check, with VDD.current.csv beside it
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_density ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 40000 ) ;

VIAS 1 ;
- via4_four_cuts
  + RECT Metal4 ( -400 -400 ) ( 400 400 )
  + RECT Via4 ( -300 -300 ) ( -110 -110 )
  + RECT Via4 ( 110 -300 ) ( 300 -110 )
  + RECT Via4 ( -300 110 ) ( -110 300 )
  + RECT Via4 ( 110 110 ) ( 300 300 )
  + RECT Metal5 ( -400 -400 ) ( 400 400 ) ;
END VIAS

PINS 1 ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT
    + LAYER Metal5 ( -1000 -1000 ) ( 1000 1000 )
    + FIXED ( 50000 39000 ) N ;
END PINS

SPECIALNETS 1 ;
- VDD ( PIN VDD ) + USE POWER
  + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 10000 ) ( 100000 10000 )
    NEW Metal4 1000 + SHAPE STRIPE ( 40000 20000 ) ( 60000 20000 )
    NEW Metal5 2000 + SHAPE STRIPE ( 50000 0 ) ( 50000 40000 )
    NEW Metal5 0 + SHAPE STRIPE ( 50000 20000 ) via4_four_cuts ;
END SPECIALNETS

END DESIGN
