VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rtr_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 84672 48000 ) ;
ROW ROW_0 asap7sc7p5t 1080 540 N DO 1528 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 810 FS DO 1528 BY 1 STEP 54 0 ;
ROW ROW_172 asap7sc7p5t 1080 46980 N DO 1528 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - g_sram\[0\].u_sram.u_mem fakeregfile_64x64 + FIXED ( 29959 576 ) N ;
    - g_sram\[1\].u_sram.u_mem fakeregfile_64x64 + FIXED ( 38319 576 ) FN ;
    - g_sram\[2\].u_sram.u_mem fakeregfile_64x64 + FIXED ( 66679 576 ) S ;
    - g_sram\[3\].u_sram.u_mem fakeregfile_64x64 + FIXED ( 75039 576 ) FN ;
    - _00001_ INVx1_ASAP7_75t_L + PLACED ( 28998 1080 ) N ;
    - ir_valid$_SDFF_PP0_ DFFHQNx1_ASAP7_75t_L + PLACED ( 5022 10800 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 540 ) N ;
END COMPONENTS
PINS 3 ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 84630 24012 ) N ;
    - req_valid[0] + NET req_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 84630 30012 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 42 30012 ) N ;
END PINS
NETS 3 ;
    - in_valid ( PIN in_valid ) ( _00001_ A ) + USE SIGNAL ;
    - req_valid[0] ( PIN req_valid[0] ) ( ir_valid$_SDFF_PP0_ QN ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
END NETS
END DESIGN
