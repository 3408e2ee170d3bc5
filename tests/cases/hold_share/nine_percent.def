VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 17 ;
    - ram RAM + FIXED ( 0 0 ) N ;
    - logic_0 CELL_ASAP7_75t_L + PLACED ( 10000 0 ) N ;
    - logic_1 CELL_ASAP7_75t_L + PLACED ( 10000 1000 ) N ;
    - logic_2 CELL_ASAP7_75t_L + PLACED ( 10000 2000 ) N ;
    - logic_3 CELL_ASAP7_75t_L + PLACED ( 10000 3000 ) N ;
    - logic_4 CELL_ASAP7_75t_L + PLACED ( 10000 4000 ) N ;
    - logic_5 CELL_ASAP7_75t_L + PLACED ( 10000 5000 ) N ;
    - logic_6 CELL_ASAP7_75t_L + PLACED ( 10000 6000 ) N ;
    - logic_7 CELL_ASAP7_75t_L + PLACED ( 10000 7000 ) N ;
    - logic_8 CELL_ASAP7_75t_L + PLACED ( 10000 8000 ) N ;
    - logic_9 CELL_ASAP7_75t_L + PLACED ( 10000 9000 ) N ;
    - hold1 HB1xp67_ASAP7_75t_L + SOURCE TIMING + PLACED ( 13000 0 ) N ;
    - hold2 HB1xp67_ASAP7_75t_L + SOURCE TIMING + PLACED ( 13000 1000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 17000 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + FIXED ( 17000 1000 ) N ;
    - tap_2 TAPCELL_ASAP7_75t_L + FIXED ( 17000 2000 ) N ;
    - tap_3 TAPCELL_ASAP7_75t_L + FIXED ( 17000 3000 ) N ;
END COMPONENTS
END DESIGN
