# keepout_channel: written by make_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bayberry_bwp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 298080 100710 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 5480 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 99360 N DO 5480 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- u_tx_fifo.g_slice\[0\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 5080 71630 ) N ;
- u_tx_fifo.g_slice\[1\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 16440 71630 ) N ;
- stray_buffer BUFx2_ASAP7_75t_R + PLACED ( 13980 76630 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
