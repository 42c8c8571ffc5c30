# ============================================================================
# bwca_synth.def : synthesized top holding only its macros and lanes
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bwca ;
UNITS DISTANCE MICRONS 1000 ;

COMPONENTS 8 ;
- u_lane0 bwca_lane ;
- u_lane1 bwca_lane ;
- u_lane2 bwca_lane ;
- u_lane3 bwca_lane ;
- u_layer_capture0 fakeram_256x128 ;
- u_layer_capture1 fakeram_256x128 ;
- u_configured_weight fakeram_256x64 ;
- u_inverter INVx1_ASAP7_75t_R ;
END COMPONENTS

END DESIGN
