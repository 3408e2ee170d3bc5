VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN feeder_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 666576 379080 ) ;
ROW ROW_0 core 4320 184680 N DO 7325 BY 1 STEP 54 0 ;
ROW ROW_1 core 399924 184680 N DO 4858 BY 1 STEP 54 0 ;
ROW ROW_2 core 4320 184950 N DO 7325 BY 1 STEP 54 0 ;
ROW ROW_3 core 399924 184950 N DO 4858 BY 1 STEP 54 0 ;
ROW ROW_4 core 4320 185220 N DO 7325 BY 1 STEP 54 0 ;
ROW ROW_5 core 399924 185220 N DO 4858 BY 1 STEP 54 0 ;
ROW ROW_6 core 4320 185490 N DO 7325 BY 1 STEP 54 0 ;
ROW ROW_7 core 399924 185490 N DO 4858 BY 1 STEP 54 0 ;
ROW ROW_8 core 127656 4320 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_9 core 127656 374490 N DO 180 BY 1 STEP 54 0 ;
TRACKS X 12 DO 100 STEP 48 LAYER M1 ;
TRACKS X 12 DO 100 STEP 48 LAYER M2 ;
TRACKS X 12 DO 100 STEP 48 LAYER M3 ;
TRACKS X 12 DO 100 STEP 48 LAYER M4 ;
TRACKS X 12 DO 100 STEP 48 LAYER M5 ;
TRACKS X 12 DO 100 STEP 48 LAYER M6 ;
TRACKS X 12 DO 100 STEP 48 LAYER M7 ;
TRACKS X 12 DO 100 STEP 48 LAYER M8 ;
TRACKS X 12 DO 100 STEP 48 LAYER M9 ;
TRACKS X 12 DO 100 STEP 48 LAYER Pad ;
REGIONZ 1 ;
COMPONENTS 18 ;
    - u_dec0 decode_part + FIXED ( 4320 4320 ) N ;
    - u_dec1 decode_part + FIXED ( 138240 4320 ) N ;
    - u_dec2 decode_part + FIXED ( 272160 4320 ) N ;
    - u_dec3 decode_part + FIXED ( 406080 4320 ) N ;
    - u_dec4 decode_part + FIXED ( 540000 4320 ) N ;
    - u_dec5 decode_part + FIXED ( 4320 195480 ) FS ;
    - u_dec6 decode_part + FIXED ( 138240 195480 ) FS ;
    - u_dec7 decode_part + FIXED ( 272160 195480 ) FS ;
    - tap_0 TAP_TEST + PLACED ( 4320 184680 ) N ;
    - scan_en_buffer BUF_TEST + PLACED ( 20000 185490 ) N ;
    - chain0_flop SDFH_TEST + PLACED ( 30000 184950 ) N ;
    - chain1_flop SDFH_TEST + PLACED ( 40000 184950 ) N ;
    - chain2_flop SDFH_TEST + PLACED ( 50000 184950 ) N ;
    - chain3_flop SDFH_TEST + PLACED ( 60000 184950 ) N ;
    - chain4_flop SDFH_TEST + PLACED ( 70000 184950 ) N ;
    - chain5_flop SDFH_TEST + PLACED ( 80000 184950 ) N ;
    - chain6_flop SDFH_TEST + PLACED ( 90000 184950 ) N ;
    - chain7_flop SDFH_TEST + PLACED ( 100000 184950 ) N ;
END COMPONENTS
PINS 22 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -300 ) ( 16 300 )
        + FIXED ( 333264 300 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 189540 ) N ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 191540 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 179540 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 193540 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 180540 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 194540 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 181540 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 195540 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 182540 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 196540 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 183540 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 197540 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 184540 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 198540 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 185540 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 199540 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 186540 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 200540 ) N ;
    - tbuf_valid + NET tbuf_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -300 ) ( 12 300 )
        + FIXED ( 401100 189140 ) N ;
    - cpl_ready + NET cpl_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -300 ) ( 12 300 )
        + FIXED ( 450300 189140 ) N ;
    - VDD + NET VDD + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -800 ) ( 800 800 )
        + FIXED ( 100000 300000 ) N ;
END PINS
BLOCKAGES 11 ;
    - PLACEMENT RECT ( 399924 189540 ) ( 666576 379080 ) ;
    - LAYER M1 RECT ( 399924 189540 ) ( 666576 379080 ) ;
    - LAYER M2 RECT ( 399924 189540 ) ( 666576 379080 ) ;
    - LAYER M3 RECT ( 399924 189540 ) ( 666576 379080 ) ;
    - LAYER M4 RECT ( 399924 189540 ) ( 666576 379080 ) ;
    - LAYER M5 RECT ( 399924 189540 ) ( 666576 379080 ) ;
    - LAYER M6 RECT ( 399924 189540 ) ( 666576 379080 ) ;
    - LAYER M7 RECT ( 399924 189540 ) ( 666576 379080 ) ;
    - LAYER M8 RECT ( 399924 189540 ) ( 666576 379080 ) ;
    - LAYER M9 RECT ( 399924 189540 ) ( 666576 379080 ) ;
    - LAYER Pad RECT ( 399924 189540 ) ( 666576 379080 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 100000 4320 ) ( 100000 374760 ) ;
END SPECIALNETS
NETS 19 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_flop SI ) + USE SIGNAL ;
    - chain0_q ( chain0_flop QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_flop SI ) + USE SIGNAL ;
    - chain1_q ( chain1_flop QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_flop SI ) + USE SIGNAL ;
    - chain2_q ( chain2_flop QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_flop SI ) + USE SIGNAL ;
    - chain3_q ( chain3_flop QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( chain4_flop SI ) + USE SIGNAL ;
    - chain4_q ( chain4_flop QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( chain5_flop SI ) + USE SIGNAL ;
    - chain5_q ( chain5_flop QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( chain6_flop SI ) + USE SIGNAL ;
    - chain6_q ( chain6_flop QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( chain7_flop SI ) + USE SIGNAL ;
    - chain7_q ( chain7_flop QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( scan_en_buffer A ) + USE SIGNAL ;
    - scan_en_buffered ( scan_en_buffer Y ) ( chain0_flop SE ) ( chain1_flop SE ) ( chain2_flop SE ) ( chain3_flop SE ) ( chain4_flop SE ) ( chain5_flop SE ) ( chain6_flop SE ) ( chain7_flop SE ) + USE SIGNAL ;
    - clk ( PIN clk ) ( chain0_flop CLK ) ( chain1_flop CLK ) ( chain2_flop CLK ) ( chain3_flop CLK ) ( chain4_flop CLK ) ( chain5_flop CLK ) ( chain6_flop CLK ) ( chain7_flop CLK ) + USE SIGNAL ;
END NETS
END DESIGN
