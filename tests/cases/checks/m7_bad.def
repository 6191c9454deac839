VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN m7_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
TRACKS X 80 DO 52 STEP 192 LAYER M7 ;
TRACKS X 144 DO 52 STEP 192 LAYER M7 ;
SPECIALNETS 3 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 32 + SHAPE STRIPE ( 464 200 ) ( 464 4800 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M7 32 + SHAPE STRIPE ( 1216 200 ) ( 1216 4800 ) ;
END SPECIALNETS
NETS 3 ;
    - own_track
      + ROUTED M7 ( 80 500 ) ( 80 4000 ) ;
    - crossing
      + ROUTED M6 ( 100 2016 ) ( 2128 2016 ) VIA67 ;
    - on_reserved
      + ROUTED M7 ( 208 500 ) ( 208 4000 ) ;
END NETS
END DESIGN
