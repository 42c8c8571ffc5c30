# ============================================================================
# bwca_lane.def : lane with its five macros and a few cells
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bwca_lane ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 60048 170370 ) ;

ROW ROW_0   asap7sc7p5t 1080 1080   FS DO 1072 BY 1 STEP 54 0 ;
ROW ROW_622 asap7sc7p5t 1080 169020 N  DO 1072 BY 1 STEP 54 0 ;

COMPONENTS 8 ;
- u_capture0 fakeram_256x128 ;
- u_capture1 fakeram_256x128 ;
- u_capture2 fakeram_256x128 ;
- u_capture3 fakeram_256x128 ;
- u_weights fakeregfile_32x46 ;
- u_buffer BUFx2_ASAP7_75t_R ;
- u_flop DFFHQNx1_ASAP7_75t_R ;
- tap_0 TAPCELL_ASAP7_75t_R ;
END COMPONENTS

END DESIGN
