# ============================================================================
# settings.tcl
# Top partition layout settings by stage
# ============================================================================

set flow_root [file dirname [file dirname [file dirname [file normalize [info script]]]]]

# ----------------------------------------------------------------------------
# Inputs and results
# ----------------------------------------------------------------------------

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# WLX_GRADE names the speed grade, whose settings under grades/ give the
# period, the repair targets and the suffix of the level's name. Without it
# the top builds at the grade of release 1.0 and 1.1.
set grade       [setting WLX_GRADE 1125]
source $flow_root/grades/$grade.tcl

# Each outline has a settings file of its own, which names the tile's views
# of the grade, and each level, an outline at a grade, builds in a folder of
# its own name.
set outline     [setting TOP_OUTLINE  wlx_top]
source $flow_root/flow/top/outlines/$outline.tcl
set level       $outline$grade_suffix

set platform    $::env(FLOW_HOME)/platforms/asap7
set results_dir [setting TOP_RESULTS  $flow_root/build/$level]
set netlist     [setting TOP_NETLIST  $results_dir/synth/wlx_top.v]
set sdc_file    [setting TOP_SDC      $flow_root/constraints/wlx_top${grade_suffix}_func.sdc]
set tile_lef    [setting TILE_LEF     $tile_view_prefix.lef]
# The placed tile's netlist gives the count of its scan flops, which no
# later stage changes, so a top can be placed before its tile is routed.
set tile_netlist [setting TILE_NETLIST $flow_root/build/wlx_tile$grade_suffix/place.v]
set tile_libs   [dict create \
  slow [setting TILE_LIB_SLOW ${tile_view_prefix}_slow.lib] \
  fast [setting TILE_LIB_FAST ${tile_view_prefix}_fast.lib]]

set tile_master       wlx_tile
set cache_master      fakeram_256x128
set bank_master       fakeregfile_128x64
set macro_lefs [list $tile_lef \
  $platform/lef/$cache_master.lef \
  $platform/lef/$bank_master.lef]
set macro_libs [dict create slow {} fast {}]
foreach {corner tag} {slow SS fast FF} {
  dict lappend macro_libs $corner $platform/lib/NLDM/$cache_master.lib
  dict lappend macro_libs $corner $platform/lib/NLDM/$bank_master.lib
  if {![file exists [dict get $tile_libs $corner]]} {
    error "the tile's $tag view [dict get $tile_libs $corner] is missing: write the tile's views first"
  }
  dict lappend macro_libs $corner [dict get $tile_libs $corner]
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Every size and every tile origin is a whole number of grid units: 32 rows
# of 0.27 um, 160 sites of 0.054 um, and a whole number of tracks on M1 to
# M9. An SRAM moves off its grid origin by less than one M4 track, to put
# its pins on the tracks.
set site            asap7sc7p5t
set grid_unit       8.64
set channel_units   1
set channel_limit   12.0

# Keep-outs in microns, whole rows and sites
set tile_halo       1.08
set sram_halo       2.16
# The reorder banks stand 8.92 um apart, each with about 145 pins on its
# facing edge. Their sides keep cells out of the whole gap, which the router
# needs for pin access. The halo is the same on both sides, because the row
# cutter applies one halo to both.
set bank_side_halo  6.48
set tap_distance    25

# SRAM origins in grid units from the inside corner, so that the hub stays
# at the corner whatever the tile's width
set cache_columns      {-7 -3}
set cache_row          -11
set north_bank_columns {-7 -5 -3}
set north_bank_row     2
set east_bank_columns  {2 4 6}
set east_bank_row      -5

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pins go in pairs, one on each layer, on a step of 0.192 um, which is 4 M4
# or M5 tracks and 3 M6 or M7 tracks.
set pin_step        0.192
set pin_depth       0.2
# On the notch edges a pair takes three steps. At one step the 386 quad
# pins filled 20 um of each edge beside the notch corner, where the
# detailed router left 389 violations among their buffers and flops.
set notch_pin_steps 3
# The router keeps the notch as an obstruction, so pins on its edges stand
# back from it by more than the end-of-line and corner spacing of M4 to M7
# (0.04 and 0.048 um in the technology LEF).
set notch_clearance 0.096
set west_pin_layers        {M4 M6}
set notch_south_pin_layers {M5 M7}
set corner_clearance       4.32
# Pins in a channel keep this far from the tiles' obstructions on each side
set channel_pin_clearance  0.144
set pin_strap_clearance    0.1

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# M5 and M6 over the top's own logic follow the tile's pattern, so a tile
# strap in any orientation lies on a top strap. M7 reaches the tile's M6
# pins, and M8 and M9 span the outline. M8 and M9 carry no signals, and at
# 17.28 um the hub at the inside corner dropped 3.0% of VDD, so they repeat
# every 8.64 um, which puts two straps of each net under most bumps. Offsets
# are to the VDD centre line, and VSS lies half a pitch further.
source $flow_root/flow/common/straps.tcl
foreach {layer width pitch offset} {
  M7 0.544  8.64  2.16
  M8 1.600  8.64  2.16
  M9 1.600  8.64  2.16
} {
  set strap_width($layer)   $width
  set strap_pitch($layer)   $pitch
  set strap_offset($layer)  $offset
  set strap_spacing($layer) [expr {$pitch / 2 - $width}]
}
set rail_width      0.018
# M5 straps over the SRAMs, for each net (pdn.tcl)
set sram_strap_pitch 2.16

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------

set signal_layers   M2-M7
set place_density   0.6

# Repair targets in ps, the grade's: hold above the uncertainty, and setup
# at global route, which keeps in hand what extraction takes
set hold_margin        $top_hold_margin
set route_setup_margin $top_route_setup_margin

# The vertex ready flop and the reset synchronisers stand in the vertex
# slot's northwest corner, of this width and height in um.
set vertex_patterns {u_feeder.u_input.ready_q* u_reset.u_sync.* u_reset.u_port_sync.*}
set vertex_corner   {34.56 43.2}

# Decoupling cells fill this share of the fabric box
set decap_master    DECAPx10_ASAP7_75t_R
set decap_share     0.1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Trunk buffers stand at most this far apart along the trunk, in um, on
# M6 and M7. A trunk stage is mostly the buffer's own delay (about 48 ps
# for an RVT BUFx16f at the slow corner, against 12 ps for 100 um of wire),
# so the buffers are SLVT and far apart. The chains are balanced by delay
# buffers to within the tolerance in ps.
set trunk_buffer      BUFx16f_ASAP7_75t_SL
set trunk_pad_buffer  BUFx4_ASAP7_75t_SL
set trunk_step        150.0
set trunk_tolerance   5.0
set trunk_layers      M6-M7
# The constraints' late derate, taken off arrivals for the balance
set clock_late_derate 1.05

# Buffers of the trees below the trunk
set tree_root_buffer  BUFx16f_ASAP7_75t_SL
set tree_buffers      {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Flops of the reset synchronisers, which stay out of the chains
set reset_sync_patterns {u_reset.u_sync.*}
set chain_limit     1000
set scan_chains     8
