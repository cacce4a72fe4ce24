VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rtr_port
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.0 BY 10.0 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE CLOCK ;
  END clk_core
  PIN xb_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
  END xb_valid
  PIN xb_vc[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END xb_vc[0]
  PIN xb_flit[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END xb_flit[0]
  PIN xb_side[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END xb_side[0]
  PIN st_flit[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END st_flit[0]
END rtr_port

END LIBRARY
