VERSION 5.8 ;
DESIGN sparse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW row_0 core_site 0 0 N DO 200 BY 1 STEP 54 0 ;
ROW row_1 core_site 0 270 FS DO 200 BY 1 STEP 54 0 ;
ROW row_19 core_site 0 5130 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - memory memory_block + FIXED ( 5400 2700 ) N ;
    - gate_0 logic_cell + PLACED ( 0 0 ) N ;
    - gate_1 logic_cell + PLACED ( 1080 0 ) N ;
    - tap_0 tap_cell + PLACED ( 0 270 ) FS ;
    - fill_0 FILLER_cell + PLACED ( 2160 0 ) N ;
END COMPONENTS
END DESIGN
