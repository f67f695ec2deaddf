# ============================================================================
# settings.tcl
# Lane tile build folder, constraints and repair targets of a speed grade
# ============================================================================

# WLX_GRADE names the speed grade, whose settings under grades/ give the
# period, the repair targets and the suffix of the build folder. Without it
# the tile builds at the grade of release 1.0 and 1.1.
set grade [expr {[info exists ::env(WLX_GRADE)] && $::env(WLX_GRADE) ne "" ? $::env(WLX_GRADE) : 1125}]
source grades/$grade.tcl

set tile_dir build/wlx_tile$grade_suffix
set tile_sdc constraints/wlx_tile${grade_suffix}_func.sdc
