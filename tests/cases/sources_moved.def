# The top's M9 straps moved by 1 um: the feed point check must reject them.
VERSION 5.8 ;
DESIGN vgb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 599184 296460 ) ;
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 8832 0 ) ( 8832 296460 )
      NEW M9 1600 + SHAPE STRIPE ( 19632 0 ) ( 19632 296460 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 3432 0 ) ( 3432 296460 )
      NEW M9 1600 + SHAPE STRIPE ( 14232 0 ) ( 14232 296460 ) ;
END SPECIALNETS
END DESIGN
