# ============================================================================
# bwca_lane.lef : bare outline of the lane for the outline check
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO bwca_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 60.048 BY 170.37 ;
END bwca_lane

END LIBRARY
