VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

SITE core
  CLASS CORE ;
  SIZE 0.5 BY 1.0 ;
END core

MACRO BIG_ASAP7_75t_L
  CLASS CORE ;
  SIZE 10.0 BY 1.0 ;
END BIG_ASAP7_75t_L

MACRO TAP_ASAP7_75t_L
  CLASS CORE WELLTAP ;
  SIZE 0.5 BY 1.0 ;
END TAP_ASAP7_75t_L

MACRO FILL_ASAP7_75t_L
  CLASS CORE SPACER ;
  SIZE 1.0 BY 1.0 ;
END FILL_ASAP7_75t_L

MACRO RAM
  CLASS BLOCK ;
  SIZE 10.0 BY 10.0 ;
END RAM

MACRO PART
  CLASS BLOCK ;
  SIZE 10.0 BY 10.0 ;
END PART

END LIBRARY
