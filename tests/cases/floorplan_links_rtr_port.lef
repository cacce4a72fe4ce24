VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rtr_port
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 171.072 BY 48 ;
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 9.600 0.084 9.624 ;
    END
  END in_valid
  PIN in_flit[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 9.728 0.069 9.760 ;
    END
  END in_flit[0]
  PIN in_flit[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 9.792 0.084 9.816 ;
    END
  END in_flit[1]
  PIN out_flit[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 28.800 0.084 28.824 ;
    END
  END out_flit[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0 0.5 171.072 0.788 ;
        RECT 0 4.82 171.072 5.108 ;
    END
  END VDD
END rtr_port

END LIBRARY
