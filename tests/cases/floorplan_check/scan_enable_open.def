# scan_enable_open: written by make_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bayberry_bwp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 298080 100710 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 5480 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 99360 N DO 5480 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- u_occ_core.u_mux.u_ao AO22x2_ASAP7_75t_L + PLACED ( 160000 30000 ) N ;
- u_occ_link.u_mux.u_ao AO22x2_ASAP7_75t_L + PLACED ( 60000 30000 ) N ;
- core_flop SDFHx1_ASAP7_75t_R + PLACED ( 150000 40000 ) N ;
END COMPONENTS
PINS 3 ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 139000 100614 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 140000 100614 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 140200 100614 ) N ;
END PINS
NETS 6 ;
- core_gclk ( u_occ_core.u_mux.u_ao Y ) ( core_flop CLK ) ;
- link_gclk ( u_occ_link.u_mux.u_ao Y ) ;
- scan_en ( PIN scan_en ) ;
- scan_in[0] ( PIN scan_in[0] ) ( core_flop SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ;
- core_flop_q ( core_flop QN ) ( PIN scan_out[0] ) ;
END NETS
END DESIGN
