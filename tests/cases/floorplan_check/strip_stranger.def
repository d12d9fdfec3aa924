# strip_stranger: written by make_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bayberry_bwp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 298080 100710 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 5480 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 99360 N DO 5480 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
- inner_nand NAND2x1_ASAP7_75t_R + PLACED ( 20000 2160 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
