# ============================================================================
# bwca.def : top with a 1.2:1 core and otherwise the planned contents
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bwca ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 248940 207900 ) ;

# Core of 246.78 by 205.74 um, bounded by its first and last row
ROW ROW_0   asap7sc7p5t 1080 1080   FS DO 4570 BY 1 STEP 54 0 ;
ROW ROW_761 asap7sc7p5t 1080 206550 N  DO 4570 BY 1 STEP 54 0 ;

COMPONENTS 9 ;
- u_lane0 bwca_lane ;
- u_lane1 bwca_lane ;
- u_lane2 bwca_lane ;
- u_lane3 bwca_lane ;
- u_layer_capture0 fakeram_256x128 ;
- u_layer_capture1 fakeram_256x128 ;
- u_configured_weight fakeram_256x64 ;
- u_buffer BUFx2_ASAP7_75t_R ;
- u_inverter INVx1_ASAP7_75t_R ;
END COMPONENTS

END DESIGN
