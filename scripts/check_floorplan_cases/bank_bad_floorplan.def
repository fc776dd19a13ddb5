VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vmu_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 140000 140000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2500 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 137970 FS DO 2500 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - u_data_0.u_macro fakeram_256x128 ;
    - u_data_1.u_macro fakeram_256x128 ;
    - u_data_2.u_macro fakeram_256x128 ;
    - u_data_3.u_macro fakeram_256x128 ;
    - u_tag_0.u_macro fakeram7_64x28 ;
    - u_tag_1.u_macro fakeram7_64x28 ;
    - u_tag_2.u_macro fakeram7_64x28 ;
    - u_tag_3.u_macro fakeram7_64x28 ;
    - u_replay.u_macro fakeregfile_32x46 ;
    - state_reg_0 SDFHx1_ASAP7_75t_R ;
    - state_reg_1 DFFHQNx1_ASAP7_75t_R ;
END COMPONENTS
END DESIGN
