VERSION 5.8 ;
SITE core_site
  CLASS CORE ;
  SIZE 0.054 BY 0.27 ;
END core_site
MACRO logic_cell
  CLASS CORE ;
  SIZE 1.08 BY 0.27 ;
END logic_cell
MACRO tap_cell
  CLASS CORE WELLTAP ;
  SIZE 0.216 BY 0.27 ;
END tap_cell
MACRO FILLER_cell
  CLASS CORE SPACER ;
  SIZE 0.108 BY 0.27 ;
END FILLER_cell
MACRO memory_block
  CLASS BLOCK ;
  SIZE 5.4 BY 2.7 ;
END memory_block
MACRO partition_block
  CLASS BLOCK ;
  SIZE 30.0 BY 20.0 ;
END partition_block
END LIBRARY
