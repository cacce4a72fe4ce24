VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_shares_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 5 ;
    - hold1 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - hold2 BUFx2_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - u_logic1 INVx1_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
    - u_logic2 NAND2xp5_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + PLACED ( 4000 0 ) N ;
END COMPONENTS
END DESIGN
