VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top_good ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
ROW ROW_0 core 0 0 N DO 80 BY 10 STEP 500 1000 ;
ROW ROW_10 core 0 10000 N DO 48 BY 10 STEP 500 1000 ;
COMPONENTS 13 ;
    - u_dec0 PART + FIXED ( 0 0 ) N ;
    - u_dec1 PART + FIXED ( 12000 0 ) N ;
    - u_dec2 PART + FIXED ( 0 10000 ) FS ;
    - logic_0 BIG_ASAP7_75t_L + PLACED ( 24000 0 ) N ;
    - logic_1 BIG_ASAP7_75t_L + PLACED ( 24000 1000 ) N ;
    - logic_2 BIG_ASAP7_75t_L + PLACED ( 24000 2000 ) N ;
    - logic_3 BIG_ASAP7_75t_L + PLACED ( 24000 3000 ) N ;
    - logic_4 BIG_ASAP7_75t_L + PLACED ( 24000 4000 ) N ;
    - logic_5 BIG_ASAP7_75t_L + PLACED ( 24000 5000 ) N ;
    - tap_0 TAP_ASAP7_75t_L + FIXED ( 39500 0 ) N ;
    - tap_1 TAP_ASAP7_75t_L + FIXED ( 39500 1000 ) N ;
    - tap_2 TAP_ASAP7_75t_L + FIXED ( 39500 2000 ) N ;
    - tap_3 TAP_ASAP7_75t_L + FIXED ( 39500 3000 ) N ;
END COMPONENTS
BLOCKAGES 4 ;
    - LAYER M1 RECT ( 24000 10000 ) ( 40000 20000 ) ;
    - LAYER M2 RECT ( 24000 10000 ) ( 40000 20000 ) ;
    - LAYER M3 RECT ( 24000 10000 ) ( 40000 20000 ) ;
    - PLACEMENT RECT ( 24000 10000 ) ( 40000 20000 ) ;
END BLOCKAGES
END DESIGN
