# ============================================================================
# bwca.def : top floorplan with the planned 1.6:1 core and contents
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bwca ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 349488 219240 ) ;

# Core of 347.328 by 217.08 um, bounded by its first and last row
ROW ROW_0   asap7sc7p5t 1080 1080   FS DO 6432 BY 1 STEP 54 0 ;
ROW ROW_803 asap7sc7p5t 1080 217890 N  DO 6432 BY 1 STEP 54 0 ;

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
