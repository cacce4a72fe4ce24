VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_shares_spare_master ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 7 ;
    - u_logic0 INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_logic1 INVx1_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - u_logic2 NAND2xp5_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
    - u_logic3 NOR2xp33_ASAP7_75t_L + PLACED ( 4000 0 ) N ;
    - spare_g00_tielo TIELOx1_ASAP7_75t_L + FIXED ( 5000 0 ) N ;
    - spare_g00_buf BUFx2_ASAP7_75t_L + FIXED ( 5500 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + PLACED ( 8000 0 ) N ;
END COMPONENTS
END DESIGN
