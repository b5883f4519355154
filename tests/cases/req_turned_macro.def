VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN txg_req ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 56160 56160 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_table fakeram_256x64 + FIXED ( 13080 31080 ) W ;
    - chain_first SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - chain_last SDFHx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
END COMPONENTS
PINS 5 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 20028 70 ) N ;
    - d2h_valid + NET d2h_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -70 -12 ) ( 70 12 )
        + PLACED ( 56090 20028 ) N ;
    - desc_valid + NET desc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 24012 70 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 28012 70 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 32012 70 ) N ;
END PINS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 5 ;
    - core_clk ( PIN core_clk ) ( chain_first CLK ) ( chain_last CLK ) ( u_table clk ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_first SI ) + USE SIGNAL ;
    - first_out ( chain_first QN ) ( chain_last SI ) ( chain_last D ) + USE SIGNAL ;
    - d2h_valid ( PIN d2h_valid ) ( chain_last QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - desc_valid ( PIN desc_valid ) ( chain_first D ) + USE SIGNAL ;
END NETS
END DESIGN
