VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 33 ;
    - ram RAM + FIXED ( 0 0 ) N ;
    - lvt_0 INVx1_ASAP7_75t_L + PLACED ( 10000 0 ) N ;
    - lvt_1 INVx1_ASAP7_75t_L + PLACED ( 10000 270 ) N ;
    - lvt_2 INVx1_ASAP7_75t_L + PLACED ( 10000 540 ) N ;
    - lvt_3 INVx1_ASAP7_75t_L + PLACED ( 10000 810 ) N ;
    - lvt_4 INVx1_ASAP7_75t_L + PLACED ( 10000 1080 ) N ;
    - lvt_5 INVx1_ASAP7_75t_L + PLACED ( 10000 1350 ) N ;
    - lvt_6 INVx1_ASAP7_75t_L + PLACED ( 10000 1620 ) N ;
    - lvt_7 INVx1_ASAP7_75t_L + PLACED ( 10000 1890 ) N ;
    - lvt_8 INVx1_ASAP7_75t_L + PLACED ( 10000 2160 ) N ;
    - lvt_9 INVx1_ASAP7_75t_L + PLACED ( 10000 2430 ) N ;
    - lvt_10 INVx1_ASAP7_75t_L + PLACED ( 10000 2700 ) N ;
    - lvt_11 INVx1_ASAP7_75t_L + PLACED ( 10000 2970 ) N ;
    - lvt_12 INVx1_ASAP7_75t_L + PLACED ( 10000 3240 ) N ;
    - lvt_13 INVx1_ASAP7_75t_L + PLACED ( 10000 3510 ) N ;
    - lvt_14 INVx1_ASAP7_75t_L + PLACED ( 10000 3780 ) N ;
    - lvt_15 INVx1_ASAP7_75t_L + PLACED ( 10000 4050 ) N ;
    - lvt_16 INVx1_ASAP7_75t_L + PLACED ( 10000 4320 ) N ;
    - slvt_0 INVx1_ASAP7_75t_SL + PLACED ( 12000 0 ) N ;
    - slvt_1 INVx1_ASAP7_75t_SL + PLACED ( 12000 270 ) N ;
    - slvt_2 INVx1_ASAP7_75t_SL + PLACED ( 12000 540 ) N ;
    - slvt_3 INVx1_ASAP7_75t_SL + PLACED ( 12000 810 ) N ;
    - slvt_4 INVx1_ASAP7_75t_SL + PLACED ( 12000 1080 ) N ;
    - slvt_5 INVx1_ASAP7_75t_SL + PLACED ( 12000 1350 ) N ;
    - slvt_6 INVx1_ASAP7_75t_SL + PLACED ( 12000 1620 ) N ;
    - slvt_7 INVx1_ASAP7_75t_SL + PLACED ( 12000 1890 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 14000 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + FIXED ( 14000 270 ) N ;
    - tap_2 TAPCELL_ASAP7_75t_L + FIXED ( 14000 540 ) N ;
    - tap_3 TAPCELL_ASAP7_75t_L + FIXED ( 14000 810 ) N ;
    - tap_4 TAPCELL_ASAP7_75t_L + FIXED ( 14000 1080 ) N ;
    - tap_5 TAPCELL_ASAP7_75t_L + FIXED ( 14000 1350 ) N ;
    - tap_6 TAPCELL_ASAP7_75t_L + FIXED ( 14000 1620 ) N ;
END COMPONENTS
END DESIGN
