VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
SITE core
  CLASS CORE ;
  SIZE 0.054 BY 0.27 ;
END core
MACRO SDFH_TEST
  CLASS CORE ;
  SIZE 1.08 BY 0.27 ;
END SDFH_TEST
MACRO DFFHQN_TEST
  CLASS CORE ;
  SIZE 0.864 BY 0.27 ;
END DFFHQN_TEST
MACRO BUF_TEST
  CLASS CORE ;
  SIZE 0.216 BY 0.27 ;
END BUF_TEST
MACRO LOGIC_TEST
  CLASS CORE ;
  SIZE 10.8 BY 2.7 ;
END LOGIC_TEST
MACRO TAP_TEST
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.27 ;
END TAP_TEST
MACRO decode_part
  CLASS BLOCK ;
  SIZE 122.256 BY 179.28 ;
END decode_part
MACRO RAM_TEST
  CLASS BLOCK ;
  SIZE 100.0 BY 95.0 ;
END RAM_TEST
END LIBRARY
