VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN felis_rtr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 432000 100170 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 8080 0 ) ( 8080 100170 )
      NEW M9 1600 + SHAPE STRIPE ( 51280 0 ) ( 51280 100170 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 3080 0 ) ( 3080 100170 )
      NEW M9 1600 + SHAPE STRIPE ( 24680 0 ) ( 24680 100170 ) ;
END SPECIALNETS
END DESIGN
