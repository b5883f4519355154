VERSION 5.8 ;
MACRO strap_block
  CLASS BLOCK ;
  SIZE 100.0 BY 20.0 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.0 4.856 100.0 5.144 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0.0 14.856 100.0 15.144 ;
    END
  END VSS
END strap_block
END LIBRARY
