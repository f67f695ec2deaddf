# ============================================================================
# picture.tcl
# Top partition placement picture
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $results_dir/place.def

# The supply straps would hide the cells, and display controls need the
# graphical interface, so the picture takes its options directly.
file mkdir $results_dir/reports
save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $results_dir/reports/place.png
