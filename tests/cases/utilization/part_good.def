VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN part_good ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 core 0 0 N DO 40 BY 20 STEP 500 1000 ;
COMPONENTS 28 ;
    - ram RAM + FIXED ( 0 10000 ) N ;
    - logic_0 BIG_ASAP7_75t_L + PLACED ( 10000 0 ) N ;
    - logic_1 BIG_ASAP7_75t_L + PLACED ( 10000 1000 ) N ;
    - logic_2 BIG_ASAP7_75t_L + PLACED ( 10000 2000 ) N ;
    - logic_3 BIG_ASAP7_75t_L + PLACED ( 10000 3000 ) N ;
    - logic_4 BIG_ASAP7_75t_L + PLACED ( 10000 4000 ) N ;
    - logic_5 BIG_ASAP7_75t_L + PLACED ( 10000 5000 ) N ;
    - logic_6 BIG_ASAP7_75t_L + PLACED ( 10000 6000 ) N ;
    - logic_7 BIG_ASAP7_75t_L + PLACED ( 10000 7000 ) N ;
    - logic_8 BIG_ASAP7_75t_L + PLACED ( 10000 8000 ) N ;
    - logic_9 BIG_ASAP7_75t_L + PLACED ( 10000 9000 ) N ;
    - logic_10 BIG_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - tap_0 TAP_ASAP7_75t_L + FIXED ( 0 0 ) N ;
    - tap_1 TAP_ASAP7_75t_L + FIXED ( 0 1000 ) N ;
    - tap_2 TAP_ASAP7_75t_L + FIXED ( 0 2000 ) N ;
    - tap_3 TAP_ASAP7_75t_L + FIXED ( 0 3000 ) N ;
    - tap_4 TAP_ASAP7_75t_L + FIXED ( 0 4000 ) N ;
    - tap_5 TAP_ASAP7_75t_L + FIXED ( 0 5000 ) N ;
    - tap_6 TAP_ASAP7_75t_L + FIXED ( 0 6000 ) N ;
    - tap_7 TAP_ASAP7_75t_L + FIXED ( 0 7000 ) N ;
    - tap_8 TAP_ASAP7_75t_L + FIXED ( 0 8000 ) N ;
    - tap_9 TAP_ASAP7_75t_L + FIXED ( 0 9000 ) N ;
    - tap_10 TAP_ASAP7_75t_L + FIXED ( 0 10000 ) N ;
    - tap_11 TAP_ASAP7_75t_L + FIXED ( 0 11000 ) N ;
    - fill_0 FILL_ASAP7_75t_L + PLACED ( 5000 0 ) N ;
    - fill_1 FILL_ASAP7_75t_L + PLACED ( 5000 1000 ) N ;
    - fill_2 FILL_ASAP7_75t_L + PLACED ( 5000 2000 ) N ;
    - fill_3 FILL_ASAP7_75t_L + PLACED ( 5000 3000 ) N ;
END COMPONENTS
END DESIGN
