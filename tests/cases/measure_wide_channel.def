VERSION 5.8 ;
DESIGN wide_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 60000 ) ;
COMPONENTS 3 ;
    - u_west partition_block + FIXED ( 2000 2000 ) N ;
    - u_east partition_block + FIXED ( 52000 2000 ) N ;
    - u_north partition_block + FIXED ( 2000 34000 ) N ;
END COMPONENTS
END DESIGN
