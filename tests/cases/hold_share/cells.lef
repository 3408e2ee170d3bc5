VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO CELL_ASAP7_75t_L
  CLASS CORE ;
  SIZE 2.0 BY 1.0 ;
END CELL_ASAP7_75t_L

MACRO HB1xp67_ASAP7_75t_L
  CLASS CORE ;
  SIZE 1.0 BY 1.0 ;
END HB1xp67_ASAP7_75t_L

MACRO TAPCELL_ASAP7_75t_L
  CLASS CORE WELLTAP ;
  SIZE 1.0 BY 1.0 ;
END TAPCELL_ASAP7_75t_L

MACRO RAM
  CLASS BLOCK ;
  SIZE 10.0 BY 10.0 ;
END RAM

END LIBRARY
