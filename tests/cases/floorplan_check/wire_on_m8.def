# wire_on_m8: written by make_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bayberry_bwp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 298080 100710 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 5480 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 99360 N DO 5480 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
- driver BUFx2_ASAP7_75t_R + PLACED ( 20000 40000 ) N ;
- load BUFx2_ASAP7_75t_R + PLACED ( 60000 40000 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 1 ;
- long_net ( driver Y ) ( load A )
  + ROUTED M8 ( 20000 40000 ) ( 60000 * ) ;
END NETS
END DESIGN
