VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ilf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 163350 326700 ) ;
ROW ROW_1_1 asap7sc7p5t 2160 2160 FS DO 918 BY 1 STEP 54 0 ;
COMPONENTS 0 ;
END COMPONENTS
PINS 0 ;
END PINS
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2160 2430 ) ( 161190 * )
    NEW M5 120 + SHAPE STRIPE ( 3600 2160 ) ( * 102160 )
    NEW M3 36 + SHAPE STRIPE ( 5000 2160 ) ( * 5160 )
    NEW M9 1600 + SHAPE STRIPE ( 8860 2151 ) ( * 324549 ) ;
END SPECIALNETS
END DESIGN
