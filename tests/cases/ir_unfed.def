VERSION 5.8 ;
DESIGN ir_unfed ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 40000 ) ;
VIAS 1 ;
    - via6_7_544_288_4_7_78_78 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 46 46  + ENCLOSURE 11 11 22 11  + ROWCOL 4 7  ;
END VIAS
COMPONENTS 1 ;
    - u_block strap_block + FIXED ( 10000 10000 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 0 + SHAPE STRIPE ( 10500 15000 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 21500 15000 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 32500 15000 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 43500 15000 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 54500 15000 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 65500 15000 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 76500 15000 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 87500 15000 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 98500 15000 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 109500 15000 ) via6_7_544_288_4_7_78_78
      NEW M7 544 + SHAPE STRIPE ( 10000 15000 ) ( 110000 15000 ) ;
    - VSS ( * VSS ) + USE GROUND
      NEW M7 544 + SHAPE STRIPE ( 10000 25000 ) ( 110000 25000 ) ;
END SPECIALNETS
END DESIGN
