# TopMetal2 lines too close beside a wide strap
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN check_tm2_close ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
SPECIALNETS 3 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 10000 20000 ) ( 190000 20000 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 10000 80000 ) ( 190000 80000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal2 3000 + SHAPE STRIPE ( 10000 28500 ) ( 190000 28500 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 10000 90000 ) ( 50000 90000 ) ;
    - SPARE ( * SPARE ) + USE SIGNAL
      + ROUTED TopMetal2 3000 + SHAPE STRIPE ( 10000 60000 ) ( 190000 60000 ) ;
END SPECIALNETS
END DESIGN
