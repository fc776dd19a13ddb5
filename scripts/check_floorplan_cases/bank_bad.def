VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vmu_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 140000 140000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2500 BY 1 STEP 54 0 ;
ROW ROW_190 asap7sc7p5t 1080 52380 N DO 2500 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - u_data_0.u_macro fakeram_256x128 + FIXED ( 1080 52000 ) N ;
    - u_data_1.u_macro fakeram_256x128 + FIXED ( 40000 52000 ) N ;
    - u_data_2.u_macro fakeram_256x128 + FIXED ( 60000 52000 ) FN ;
    - u_data_3.u_macro fakeram_256x128 + FIXED ( 120000 52000 ) N ;
    - u_tag_0.u_macro fakeram7_64x28 + FIXED ( 120000 10000 ) N ;
    - u_tag_1.u_macro fakeram7_64x28 + FIXED ( 120000 16000 ) N ;
    - u_tag_2.u_macro fakeram7_64x28 + FIXED ( 120000 22000 ) N ;
    - u_tag_3.u_macro fakeram7_64x28 + FIXED ( 120000 28000 ) N ;
    - u_replay.u_macro fakeregfile_32x46 + FIXED ( 130000 34000 ) N ;
    - state_reg_0 SDFHx1_ASAP7_75t_R + PLACED ( 50000 20000 ) N ;
    - state_reg_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 52000 20000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 100000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 110000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 20000 139958 ) N ;
    - ret_valid + NET ret_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M7 ( -16 -42 ) ( 16 42 ) + PLACED ( 130000 42 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M5 ( -60 -60 ) ( 60 60 ) + FIXED ( 70000 70000 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( state_reg_0 CLK ) ( state_reg_1 CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( state_reg_0 SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
