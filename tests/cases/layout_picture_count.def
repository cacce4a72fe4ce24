VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rtr_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 171072 48000 ) ;
COMPONENTS 4 ;
    - u_reg SDFHx1_ASAP7_75t_L + PLACED ( 10152 2160 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 12150 2160 ) N ;
    - clkbuf_leaf_0_clk BUFx4_ASAP7_75t_L
      + PLACED ( 14040 2430 ) FS ;
END COMPONENTS
END DESIGN
