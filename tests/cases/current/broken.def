# ==============================================================================
# broken.def
# Small supply grid for the broken current case
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kilsyth_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 1 ;
    - via5_6_2200_2000_1_2_840_840 + VIARULE viagen56 + CUTSIZE 420 420 + LAYERS Metal5 TopVia1 TopMetal1 + CUTSPACING 420 420 + ENCLOSURE 100 790 470 420 + ROWCOL 1 2 ;
END VIAS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 10080 ) ( 100000 10080 )
      NEW Metal5 2000 + SHAPE STRIPE ( 0 50000 ) ( 100000 50000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 50000 0 ) ( 50000 100000 )
      NEW Metal5 0 + SHAPE STRIPE ( 50000 50000 ) via5_6_2200_2000_1_2_840_840 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 13860 ) ( 100000 13860 ) ;
END SPECIALNETS
END DESIGN
