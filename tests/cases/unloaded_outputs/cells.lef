VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO INVx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END INVx1_ASAP7_75t_L

MACRO FAx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.756 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN CI
    DIRECTION INPUT ;
  END CI
  PIN CON
    DIRECTION OUTPUT ;
  END CON
  PIN SN
    DIRECTION OUTPUT ;
  END SN
END FAx1_ASAP7_75t_L

MACRO TAPCELL_ASAP7_75t_L
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.27 ;
END TAPCELL_ASAP7_75t_L

MACRO RAM
  CLASS BLOCK ;
  SIZE 10.0 BY 10.0 ;
  PIN addr[0]
    DIRECTION INPUT ;
  END addr[0]
  PIN rd_out[1]
    DIRECTION OUTPUT ;
  END rd_out[1]
  PIN rd_out[0]
    DIRECTION OUTPUT ;
  END rd_out[0]
END RAM

END LIBRARY
