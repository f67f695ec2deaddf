# ============================================================================
# tracks.tcl
# Routing tracks shared by the tile and the top
# ============================================================================

# A mirrored tile maps a track at offset o to -o, so M4 to M9 start at zero
# in both levels and every copy of the tile lands on the top's tracks. M1 to
# M3 follow the cell pins, and M2 repeats within each 0.27 um row.
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0     -x_pitch 0.036 -y_offset 0     -y_pitch 0.048
make_tracks M5 -x_offset 0     -x_pitch 0.048 -y_offset 0     -y_pitch 0.048
make_tracks M6 -x_offset 0     -x_pitch 0.048 -y_offset 0     -y_pitch 0.064
make_tracks M7 -x_offset 0     -x_pitch 0.064 -y_offset 0     -y_pitch 0.064
make_tracks M8 -x_offset 0     -x_pitch 0.080 -y_offset 0     -y_pitch 0.080
make_tracks M9 -x_offset 0     -x_pitch 0.080 -y_offset 0     -y_pitch 0.080
