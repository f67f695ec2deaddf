# ============================================================================
# equiv.tcl
# Equivalence of a placed netlist with the RTL
# ============================================================================

# Words: -top NAME -netlist FILE -stages DIR -work DIR -threads N, then the
# RTL files. Run by tclsh from the project root.
while {[string match -* [lindex $argv 0]]} {
  set argv [lassign $argv option value]
  switch -- $option {
    -top      { set top $value }
    -netlist  { set netlist $value }
    -stages   { set stages $value }
    -work     { set work $value }
    -threads  { set threads $value }
    default   { error "equiv.tcl: unknown option $option" }
  }
}
set rtl_files $argv

# eqcheck refuses paths through a link and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
file mkdir $work
set work [exec realpath $work]
file delete -force $work/in
file mkdir $work/in

set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend libs [lindex [lsort [glob $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] 0]
  }
}

# ----------------------------------------------------------------------------
# Reference and candidate
# ----------------------------------------------------------------------------

# Scan is compared in functional mode: scan_en is held low, and the scan
# outputs, which the RTL ties low, leave both designs.
set lib_words {}
foreach lib $libs {
  lappend lib_words --lib $lib
}
exec gatesyn ref --top $top {*}$lib_words --remove-port scan_out \
  --findings $work/in/ref.found -o $work/in/ref.v {*}$rtl_files >@ stdout 2>@ stderr

set source [open $netlist]
set text [read $source]
close $source
set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
if {![regsub {,\s*scan_out\M} $header {} header]} {
  regsub {\mscan_out\s*,\s*} $header {} header
}
set text $header[string range $text [expr {$header_end + 1}] end]
regsub -line {^(\s*)output (\[\d+:0\] )?scan_out;} $text {\1wire \2scan_out;} text
set copy [open $work/in/net.v w]
puts -nonewline $copy $text
close $copy

file copy -force $stages $work/in/stages

# An x, an undriven net or a case marked full or parallel in the RTL lets the
# netlist take any value there, so such findings make x a don't-care.
set golden_x free
set findings [open $work/in/ref.found]
foreach line [split [read $findings] \n] {
  if {[lindex $line 0] in {x undriven full_case parallel_case}} {
    puts "equiv: $line"
    set golden_x dont_care
  }
}
close $findings

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap lib $libs {string cat ' $lib '}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \['clk'\]"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['in/stages'\]"
puts $job "ignored_cells: \['TAPCELL_ASAP7_75t_R'\]"
puts $job "threads: $threads"
puts $job "budget_wall_s: 1800"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job

cd $work
exec eqcheck --config job.yaml >@ stdout 2>@ stderr
