VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN felis_rtr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 432000 100170 ) ;
COMPONENTS 4 ;
    - u_port_xm rtr_port + FIXED ( 6912 52032 ) N ;
    - u_port_ym rtr_port + FIXED ( 6912 0 ) N ;
    - u_port_xp rtr_port + FIXED ( 254016 52032 ) FN ;
    - u_port_yp rtr_port + FIXED ( 254016 0 ) FN ;
END COMPONENTS
PINS 9 ;
    - xm_in_valid + NET xm_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 61644 ) N ;
    - xp_in_valid + NET xp_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 431958 61644 ) N ;
    - xm_in_flit[0] + NET xm_in_flit[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -34 -16 ) ( 35 16 )
        + PLACED ( 34 61776 ) N ;
    - xp_in_flit[0] + NET xp_in_flit[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -34 -16 ) ( 35 16 )
        + PLACED ( 431965 61776 ) N ;
    - xm_in_flit[1] + NET xm_in_flit[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 61836 ) N ;
    - xp_in_flit[1] + NET xp_in_flit[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 431958 61836 ) N ;
    - xm_out_flit[0] + NET xm_out_flit[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 80844 ) N ;
    - xp_out_flit[0] + NET xp_out_flit[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 431958 80844 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 61548 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
