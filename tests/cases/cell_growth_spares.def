VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_growth_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 10 ;
    - _001_ INVx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - state$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - _002_ INVx1_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - _003_ TIELOx1_ASAP7_75t_L + PLACED ( 6480 1080 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_L + PLACED ( 2160 1350 ) FS ;
    - spare_g00_tielo TIELOx1_ASAP7_75t_L + FIXED ( 3240 2430 ) N ;
    - spare_g00_buf BUFx4f_ASAP7_75t_L + FIXED ( 3672 2430 ) N ;
    - spare_g00_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 4536 2430 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_L + FIXED ( 0 1080 ) N ;
    - FILLER_0_7 FILLER_ASAP7_75t_L + PLACED ( 7560 1080 ) N ;
END COMPONENTS
END DESIGN
