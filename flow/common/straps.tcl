# ============================================================================
# straps.tcl
# Strap pattern shared by the tile and the top
# ============================================================================

# VDD straps are centred on odd half pitches and VSS straps on whole pitches,
# counted from any line of the 8.64 um grid. Each pitch divides 8.64 um and
# twice the offset to the strap's edge plus its width is one pitch, so the
# pattern maps onto itself under MX, MY and R180, and every tile strap lies
# on a top strap for any tile origin on the grid. The grid generator takes
# the offset to the first strap's centre line.
set strap_width(M5) 0.120
set strap_pitch(M5) 4.320
set strap_width(M6) 0.288
set strap_pitch(M6) 4.320

foreach layer {M5 M6} {
  set strap_offset($layer)  [expr {$strap_pitch($layer) / 2}]
  set strap_spacing($layer) [expr {$strap_pitch($layer) / 2 - $strap_width($layer)}]
}
