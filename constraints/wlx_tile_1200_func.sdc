# ============================================================================
# wlx_tile_1200_func.sdc
# Lane tile timing in functional mode, speed grade 1200 (1.2 GHz)
# ============================================================================

# The tile's constraints at the grade's settings
set ::wlx_grade 1200
source [file join [file dirname [info script]] wlx_tile_func.sdc]
unset ::wlx_grade
