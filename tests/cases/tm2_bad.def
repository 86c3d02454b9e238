# Deliberate bad input for the TopMetal2 spacing check: two 10 um power straps
# run 160 um side by side with a gap of 4 um, where the kit asks for 5 um
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm2_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 50000 20000 ) ( 50000 180000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 64000 20000 ) ( 64000 180000 ) ;
END SPECIALNETS
END DESIGN
