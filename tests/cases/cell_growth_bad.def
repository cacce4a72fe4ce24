VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_growth_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 8 ;
    - _001_ INVx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - state$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - _002_ INVx2_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_L + PLACED ( 2160 1350 ) FS ;
    - eco_fix1 BUFx2_ASAP7_75t_L + PLACED ( 3240 1350 ) FS ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_L + FIXED ( 0 1080 ) N ;
    - FILLER_0_7 FILLER_ASAP7_75t_L + PLACED ( 6480 1080 ) N ;
END COMPONENTS
END DESIGN
