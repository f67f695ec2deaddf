# ============================================================================
# wlx_tile_1200_shift.sdc
# Lane tile timing in scan shift mode, speed grade 1200 (1.2 GHz)
# ============================================================================

# The tile's shift constraints, which read no setting of the grade, so that
# each grade names its constraints of both modes alike
set ::wlx_grade 1200
source [file join [file dirname [info script]] wlx_tile_shift.sdc]
unset ::wlx_grade
