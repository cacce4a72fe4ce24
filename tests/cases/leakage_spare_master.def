VERSION 5.8 ;
DESIGN spare_master ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 1000 ) ;
COMPONENTS 4 ;
    - u_logic INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - spare_g00_tielo TIELOx1_ASAP7_75t_L + FIXED ( 1000 0 ) N ;
    - spare_g00_buf BUFx4_ASAP7_75t_L + FIXED ( 1500 0 ) N ;
    - spare_g00_dff DFFHQNx1_ASAP7_75t_L + FIXED ( 2500 0 ) N ;
END COMPONENTS
END DESIGN
