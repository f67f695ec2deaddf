# ============================================================================
# wlx_top_1200_func.sdc
# Top partition timing in functional mode, speed grade 1200 (1.2 GHz)
# ============================================================================

# The top's constraints at the grade's settings
set ::wlx_grade 1200
source [file join [file dirname [info script]] wlx_top_func.sdc]
unset ::wlx_grade
