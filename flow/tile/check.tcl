# ============================================================================
# check.tcl
# Lane tile placement checks for one mode
# ============================================================================

read_db build/wlx_tile/place.odb
source flow/common/libraries.tcl
source flow/common/checks.tcl

read_sdc_strictly $::env(SDC_FILE)
check_placed_design
