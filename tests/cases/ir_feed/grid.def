VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ir_feed ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 7680 1000 ) ( 7680 99000 )
      NEW M9 1600 + SHAPE STRIPE ( 20480 1000 ) ( 20480 99000 )
      NEW M9 1600 + SHAPE STRIPE ( 33280 1000 ) ( 33280 99000 )
      NEW M9 1600 + SHAPE STRIPE ( 46080 1000 ) ( 46080 99000 )
      NEW M9 1600 + SHAPE STRIPE ( 58880 1000 ) ( 58880 99000 )
      NEW M9 1600 + SHAPE STRIPE ( 71680 1000 ) ( 71680 99000 )
      NEW M9 1600 + SHAPE STRIPE ( 84480 1000 ) ( 84480 99000 )
      NEW M9 1600 + SHAPE STRIPE ( 97280 1000 ) ( 97280 99000 )
      ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 5080 1000 ) ( 5080 99000 )
      NEW M9 1600 + SHAPE STRIPE ( 17880 1000 ) ( 17880 99000 )
      NEW M9 1600 + SHAPE STRIPE ( 30680 1000 ) ( 30680 99000 )
      NEW M9 1600 + SHAPE STRIPE ( 43480 1000 ) ( 43480 99000 )
      NEW M9 1600 + SHAPE STRIPE ( 56280 1000 ) ( 56280 99000 )
      NEW M9 1600 + SHAPE STRIPE ( 69080 1000 ) ( 69080 99000 )
      NEW M9 1600 + SHAPE STRIPE ( 81880 1000 ) ( 81880 99000 )
      NEW M9 1600 + SHAPE STRIPE ( 94680 1000 ) ( 94680 99000 )
      ;
END SPECIALNETS
END DESIGN
