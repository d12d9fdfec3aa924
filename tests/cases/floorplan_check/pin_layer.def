# pin_layer: written by make_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bayberry_bwp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 298080 100710 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 5480 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 99360 N DO 5480 BY 1 STEP 54 0 ;
COMPONENTS 0 ;
END COMPONENTS
PINS 1 ;
- lnk_tx_data[0] + NET lnk_tx_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M8 ( -12 0 ) ( 12 96 ) + PLACED ( 20000 0 ) N ;
END PINS
NETS 1 ;
- lnk_tx_data[0] ( PIN lnk_tx_data[0] ) ;
END NETS
END DESIGN
