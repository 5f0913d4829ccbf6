VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN feed_points_no_m7 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 24000 30000 ) ;
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 6600 1071 ) ( 6600 28929 )
      NEW M5 0 + SHAPE STRIPE ( 6600 4213 ) via5_6_120_288_1_2_58_322
      NEW M6 288 + SHAPE STRIPE ( 1080 4213 ) ( 22920 4213 )
      NEW M6 0 + SHAPE STRIPE ( 3752 4213 ) via6_7_544_288_3_7_80_80 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M5 120 + SHAPE STRIPE ( 6408 1071 ) ( 6408 28929 ) ;
END SPECIALNETS
END DESIGN
