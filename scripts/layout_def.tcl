# ============================================================================
# layout_def.tcl : DEF of a level's database for its picture
# ============================================================================

read_db $::env(PICTURE_DB)
write_def $::env(PICTURE_DEF)
