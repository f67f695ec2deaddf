# ============================================================================
# check.tcl
# Lane tile placement checks for one mode
# ============================================================================

source flow/tile/settings.tcl
read_db $tile_dir/place.odb
source flow/common/libraries.tcl
source flow/common/checks.tcl

read_sdc_strictly $::env(SDC_FILE)
check_placed_design
