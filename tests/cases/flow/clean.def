VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN opuwo_pfe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 1771 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 1771 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - bank_a fakeram7_256x32 + FIXED ( 10000 9984 ) N ;
    - bank_b fakeram7_256x32 + FIXED ( 30000 9984 ) N ;
    - driver BUFx2_ASAP7_75t_L + PLACED ( 60000 2160 ) FS ;
    - load BUFx2_ASAP7_75t_L + PLACED ( 61080 2160 ) FS ;
END COMPONENTS
PINS 1 ;
    - in0 + NET in0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 0 2295 ) N ;
END PINS
NETS 2 ;
    - in0 ( PIN in0 ) ( driver A ) + USE SIGNAL
      + ROUTED M4 ( 0 2295 ) ( 60300 * ) ;
    - link ( driver Y ) ( load A ) + USE SIGNAL
      + ROUTED M2 ( 60300 2295 ) ( 61200 * ) ;
END NETS
END DESIGN
