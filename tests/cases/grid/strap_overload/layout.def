# The VDD pad strap is 2 um of TopMetal2 and carries 25 mA at 1.25 times the load, over its 22.4 mA limit.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
ROW ROW_0 CoreSite 40000 40000 N DO 250 BY 1 STEP 480 0 ;
VIAS 1 ;
    - via6_7_8000_8000_4_4 + VIARULE viagen67 + CUTSIZE 900 900 + LAYERS TopMetal1 TopVia2 TopMetal2 + CUTSPACING 1060 1060 + ENCLOSURE 1060 1060 1060 1060 + ROWCOL 4 4 ;
END VIAS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 10000 + SHAPE RING ( 20000 20000 ) ( 20000 180000 )
      NEW TopMetal2 10000 + SHAPE RING ( 20000 20000 ) ( 180000 20000 )
      NEW TopMetal1 0 + SHAPE RING ( 20000 20000 ) via6_7_8000_8000_4_4
      NEW TopMetal2 2000 + SHAPE STRIPE ( 0 100000 ) ( 20000 100000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 20000 100000 ) via6_7_8000_8000_4_4 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal1 10000 + SHAPE RING ( 180000 20000 ) ( 180000 180000 )
      NEW TopMetal2 10000 + SHAPE RING ( 20000 180000 ) ( 180000 180000 )
      NEW TopMetal1 0 + SHAPE RING ( 180000 180000 ) via6_7_8000_8000_4_4
      NEW TopMetal2 10000 + SHAPE STRIPE ( 180000 100000 ) ( 200000 100000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 180000 100000 ) via6_7_8000_8000_4_4 ;
END SPECIALNETS
END DESIGN
