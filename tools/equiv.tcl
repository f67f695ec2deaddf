# ============================================================================
# equiv.tcl
# Equivalence of a layout netlist with the RTL
# ============================================================================

# Words: -top NAME -netlist FILE -stages DIR -work DIR -threads N
# [-synthesis FILE] [-pair REGEXP] [-unit REGEXP].. [-reset PORT=LEVEL]
# [-budget SECONDS], then the RTL files. Run by tclsh from the project root.
# The exit code is 0 only if every job proves, else that of the first job
# that does not.
set synthesis {}
set pair_pattern {}
set unit_patterns {}
set reset_port {}
set budget 1080
while {[string match -* [lindex $argv 0]]} {
  set argv [lassign $argv option value]
  switch -- $option {
    -top       { set top $value }
    -netlist   { set netlist $value }
    -synthesis { set synthesis $value }
    -stages    { set stages $value }
    -work      { set work $value }
    -threads   { set threads $value }
    -pair      { set pair_pattern $value }
    -unit      { lappend unit_patterns $value }
    -reset     { set reset_port $value }
    -budget    { set budget $value }
    default    { error "equiv.tcl: unknown option $option" }
  }
}
set rtl_files $argv
if {$unit_patterns ne "" && $pair_pattern eq ""} {
  error "equiv.tcl: -unit needs -pair"
}

# eqcheck refuses paths through a link and inputs in its own folder, so each
# job runs in a real folder with its inputs one level below.
file mkdir $work
set work [exec realpath $work]
file delete -force {*}[glob -nocomplain $work/in $work/cells $work/layout $work/unit*]
foreach folder {in cells/in layout/in} {
  file mkdir $work/$folder
}

set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend libs [lindex [lsort [glob $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] 0]
  }
}
set library_line "liberty_files: \[[join [lmap lib $libs {string cat ' $lib '}] {, }]\]"

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# The scan outputs, which the RTL ties low, leave the netlist.
proc functional_copy {source target} {
  set text [read_text $source]
  set header_end [string first ";" $text]
  set header [string range $text 0 $header_end]
  if {![regsub {,\s*scan_out\M} $header {} header]} {
    regsub {\mscan_out\s*,\s*} $header {} header
  }
  set text $header[string range $text [expr {$header_end + 1}] end]
  regsub -line {^(\s*)output (\[\d+:0\] )?scan_out;} $text {\1wire \2scan_out;} text
  write_text $target $text
}

# Runs one job and ends the script with its exit code unless it proves.
proc prove {folder lines} {
  write_text $folder/job.yaml "[join $lines \n]\n"
  cd $folder
  set start [clock seconds]
  set exit_code 0
  if {[catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]} {
    set exit_code 5
    set status [dict get $options -errorcode]
    if {[lindex $status 0] eq "CHILDSTATUS"} {
      set exit_code [lindex $status 2]
    }
  }
  set verdict none
  if {[file exists $folder/report.json]} {
    regexp {"verdict":\s*"([A-Z-]+)"} [read_text $folder/report.json] -> verdict
  }
  if {$exit_code == 0 && $verdict ne "EQUIVALENT"} {
    set exit_code 5
  }
  puts "equiv: job [file tail $folder], exit $exit_code, $verdict,\
    [expr {[clock seconds] - $start}] s"
  if {$exit_code != 0} {
    exit $exit_code
  }
}

# ----------------------------------------------------------------------------
# Paired registers
# ----------------------------------------------------------------------------

# Each register bit named by -pair becomes an instance of the black box
# wlx_pair, in the reference, its stages and the netlist alike. eqcheck
# compares the pins of a box in every cycle and shares its output, so these
# registers are paired by name and their data is proved cycle by cycle, with
# an x of the RTL still a don't-care. Only the clock gates' latches are left
# for the search.
set pair_box "(* blackbox *)
module wlx_pair(CLK, D, Q);
  input CLK;
  input D;
  output Q;
endmodule
"

proc pins_of {text} {
  set pins [dict create]
  foreach {all pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $text] {
    dict set pins $pin "[string trim $net] "
  }
  return $pins
}

# The stages declare some nets after their first use, so new wires go after
# the port list and new assignments before endmodule.
proc splice {text wires assigns} {
  set head [expr {[string first ");" $text [string first "module " $text]] + 2}]
  set tail [string last "endmodule" $text]
  return "[string range $text 0 [expr {$head - 1}]]\n[join $wires \n]\n[string range $text $head [expr {$tail - 1}]][join $assigns \n]\n[string range $text $tail end]"
}

# Flip-flop cells of a netlist. A scan cell keeps its mux in front of the box
# as gates, and an inverter gives QN.
proc pair_cells {text pattern} {
  set statements [split $text ";"]
  set wires {}
  set count 0
  set index -1
  foreach statement $statements {
    incr index
    if {![regexp {^\s*(\w+)\s+\\?(\S+)\s+\((.*)\)\s*$} $statement -> cell instance pin_text]} {
      continue
    }
    set register [regsub {\$.*$} $instance {}]
    if {![regexp {DFF|^SDF} $cell] || ![regexp $pattern [regsub {\[\d+\]$} $register {}]]} {
      continue
    }
    if {![regexp {^(SDFH|DFFHQN)x\d_ASAP7_75t_[RLS]+$} $cell]} {
      error "equiv.tcl: paired register $register is a $cell"
    }
    set pins [pins_of $pin_text]
    incr count
    lappend wires "  wire pair_data$count, pair_q$count, pair_shift$count;"
    if {[dict exists $pins SE]} {
      set gates [list \
        "  INVx1_ASAP7_75t_R pair_shift_inv$count (.A([dict get $pins SE]), .Y(pair_shift$count))" \
        "  AO22x1_ASAP7_75t_R pair_mux$count (.A1([dict get $pins SE]), .A2([dict get $pins SI]),\
          .B1(pair_shift$count), .B2([dict get $pins D]), .Y(pair_data$count))"]
    } else {
      set gates [list "  BUFx2_ASAP7_75t_R pair_mux$count (.A([dict get $pins D]), .Y(pair_data$count))"]
    }
    lappend gates "  wlx_pair \\$register (.CLK([dict get $pins CLK]), .D(pair_data$count), .Q(pair_q$count))"
    if {[dict exists $pins QN]} {
      lappend gates "  INVx1_ASAP7_75t_R pair_out$count (.A(pair_q$count), .Y([dict get $pins QN]))"
    } else {
      lappend gates "  BUFx2_ASAP7_75t_R pair_out$count (.A(pair_q$count), .Y([dict get $pins Q]))"
    }
    lset statements $index "\n[join $gates ";\n"]"
    lappend ::paired_cells($cell) $register
    set ::paired_registers($register) $cell
  }
  return [splice [join $statements ";"] $wires {}]
}

# Word registers of the reference or a stage ($dff, $dffe, $sdff, $sdffe,
# where a reset goes before an enable). The stages name most registers by a
# hash, which aliases maps to the name in the RTL. A bit that the netlist
# lacks stays a register.
proc pair_words {text pattern aliases widths_name} {
  upvar $widths_name widths
  set statements [split $text ";"]
  set wires {}
  set assigns {}
  set count 0
  set index -1
  foreach statement $statements {
    incr index
    if {![regexp {^\s*\\\$(s?dffe?)\s+#\((.*)\)\s+(\S+)\s+\((.*)\)\s*$} $statement -> kind parameter_text cell pin_text]} {
      continue
    }
    set pins [pins_of $pin_text]
    set q [string trim [dict get $pins Q]]
    if {![regexp {^(q\$[0-9a-f]+|\\\S+|[A-Za-z_][\w$]*)\s*(?:\[(\d+)(?::(\d+))?\])?$} $q -> base high low]} {
      continue
    }
    if {[dict exists $aliases $base]} {
      set name [dict get $aliases $base]
    } elseif {![string match q\$* $base] && [regexp $pattern [string trimleft $base \\]]} {
      set name [string trimleft $base \\]
    } else {
      continue
    }
    set parameters [pins_of $parameter_text]
    if {[string trim [dict get $parameters CLK_POLARITY]] ne "1'h1"} {
      error "equiv.tcl: paired register $name takes the falling edge"
    }
    set width [lindex [split [dict get $parameters WIDTH] d] end]
    if {![info exists widths($name)]} {
      set widths($name) $width
    }
    if {$high eq ""} {
      set low 0
    } elseif {$low eq ""} {
      set low $high
    }

    set data [dict get $pins D]
    if {[string match *e $kind]} {
      set enable [dict get $pins EN]
      if {[string trim [dict get $parameters EN_POLARITY]] ne "1'h1"} {
        set enable "~$enable"
      }
      set data "$enable ? $data : [dict get $pins Q]"
    }
    if {[string match sdff* $kind]} {
      set clear [dict get $pins SRST]
      if {[string trim [dict get $parameters SRST_POLARITY]] ne "1'h1"} {
        set clear "~$clear"
      }
      set data "$clear ? [string trim [dict get $parameters SRST_VALUE]] : $data"
    }
    incr count
    lappend wires "  wire \[[expr {$width - 1}]:0\] pair_data$count;"
    lappend assigns "  assign pair_data$count = $data;"

    set q_base [expr {[string index $base 0] eq "\\" ? "$base " : $base}]
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
      set position [expr {$low + $bit}]
      if {$widths($name) > 1} {
        set register "$name\[$position\]"
        set q_bit "$q_base\[$position\]"
      } else {
        set register $name
        set q_bit $q_base
      }
      set ports "(.CLK([dict get $pins CLK]), .D(pair_data$count\[$bit\]), .Q($q_bit))"
      if {[info exists ::paired_registers($register)]} {
        lappend bits "  wlx_pair \\$register $ports"
        lappend ::paired_bits($register) $name
      } else {
        lappend bits "  \\\$dff #(.CLK_POLARITY(1'h1), .WIDTH(32'd1)) pair_kept${count}_$bit $ports"
      }
    }
    lset statements $index "\n[join $bits ";\n"]"
  }
  return [splice [join $statements ";"] $wires $assigns]
}

# ----------------------------------------------------------------------------
# Reference and candidates
# ----------------------------------------------------------------------------

# Scan is compared in functional mode: scan_en is held low, and the scan
# outputs leave both designs.
set lib_words {}
foreach lib $libs {
  lappend lib_words --lib $lib
}
exec gatesyn ref --top $top {*}$lib_words --remove-port scan_out \
  --findings $work/in/ref.found -o $work/in/ref.v {*}$rtl_files >@ stdout 2>@ stderr

# With a synthesis netlist the RTL is proved against it, and the layout
# netlist against the synthesis netlist.
if {$synthesis ne ""} {
  functional_copy $synthesis $work/layout/in/synthesis.v
  functional_copy $netlist $work/layout/in/layout.v
  functional_copy $synthesis $work/in/net.v
} else {
  functional_copy $netlist $work/in/net.v
}
file copy -force $stages $work/in/stages

if {$pair_pattern ne ""} {
  write_text $work/in/net.v [pair_cells [read_text $work/in/net.v] $pair_pattern]

  array set widths {}
  write_text $work/in/ref.v [pair_words [read_text $work/in/ref.v] $pair_pattern {} widths]
  set paired_list [array names paired_registers]
  set candidate_bits [llength $paired_list]
  set golden_bits [array size paired_bits]
  puts "equiv: $golden_bits paired register bits in the reference, $candidate_bits in the netlist"
  if {$golden_bits == 0 || $golden_bits != $candidate_bits} {
    error "equiv.tcl: the paired registers of reference and netlist differ"
  }

  # Hints are not believed, so a stage that fails to pair only slows the search.
  set aliases [dict create]
  foreach path [glob $work/in/stages/*.v] {
    foreach {all name hash} [regexp -all -inline {assign \\?(\S+)\s+=\s+(q\$[0-9a-f]+)\s*;} [read_text $path]] {
      if {[info exists widths($name)]} {
        dict set aliases $hash $name
      }
    }
  }
  foreach path [glob $work/in/stages/*.v] {
    write_text $path "[pair_words [read_text $path] $pair_pattern $aliases widths]\n$pair_box"
  }

  set boxes [open $work/in/ref.v.boxes a]
  puts -nonewline $boxes $pair_box
  close $boxes
}

# An x, an undriven net or a case marked full or parallel in the RTL lets the
# netlist take any value there, so such findings make x a don't-care.
set golden_x free
foreach line [split [read_text $work/in/ref.found] \n] {
  if {[lindex $line 0] in {x undriven full_case parallel_case}} {
    puts "equiv: $line"
    set golden_x dont_care
  }
}

# ----------------------------------------------------------------------------
# Layout job
# ----------------------------------------------------------------------------

# Scan, placement, clock tree and repair keep every register under its name,
# so the two netlists pair one to one. The clock tree breaks the control rule
# of a free job, so the timer answers for the ports here instead.
if {$synthesis ne ""} {
  prove $work/layout [list \
    "input_paths:" \
    "  - \['in/synthesis.v'\]" \
    "  - \['in/layout.v'\]" \
    "verilog_design1_top: '$top'" \
    "verilog_design2_top: '$top'" \
    $library_line \
    "registers: paired" \
    "controls: plain" \
    "ports: timed" \
    "clock: \['clk'\]" \
    "constants: {scan_en: 0}" \
    "ignored_cells: \['TAPCELL_ASAP7_75t_R'\]" \
    "threads: $threads" \
    "budget_wall_s: 300" \
    "report_json: 'report.json'" \
    "log_file: 'eqcheck.log'"]
}

# ----------------------------------------------------------------------------
# Cell job
# ----------------------------------------------------------------------------

# Each flip-flop cell that was paired is proved against its replacement, with
# a plain flip-flop in the box as $dff is in the reference.
if {$pair_pattern ne ""} {
  set ports {CLK D SE SI}
  set cells {}
  set index 0
  foreach cell [lsort [array names paired_cells]] {
    lappend ports Q$index
    if {[string match SDFH* $cell]} {
      lappend cells "  $cell \\cell$index\$ (.CLK(CLK), .D(D), .SE(SE), .SI(SI), .QN(Q$index))"
    } else {
      lappend cells "  $cell \\cell$index\$ (.CLK(CLK), .D(D), .QN(Q$index))"
    }
    incr index
  }
  set module "module pair_cells([join $ports {, }]);
  input CLK, D, SE, SI;
  output [join [lrange $ports 4 end] {, }];
[join $cells ";\n"];
endmodule
"
  write_text $work/cells/in/cells.v $module
  write_text $work/cells/in/paired.v "[pair_cells $module {^cell\d+$}]
module wlx_pair(CLK, D, Q);
  input CLK, D;
  output Q;
  wire QN;
  DFFHQNx1_ASAP7_75t_R flop (.CLK(CLK), .D(D), .QN(QN));
  INVx1_ASAP7_75t_R out (.A(QN), .Y(Q));
endmodule
"
  prove $work/cells [list \
    "input_paths:" \
    "  - \['in/cells.v'\]" \
    "  - \['in/paired.v'\]" \
    "verilog_design1_top: 'pair_cells'" \
    "verilog_design2_top: 'pair_cells'" \
    $library_line \
    "mode: replace" \
    "clock: \['CLK'\]" \
    "threads: $threads" \
    "budget_wall_s: 120" \
    "report_json: 'report.json'" \
    "log_file: 'eqcheck.log'"]
}

# ----------------------------------------------------------------------------
# RTL job
# ----------------------------------------------------------------------------

set lines [list \
  "input_paths:" \
  "  - \['in/ref.v', 'in/ref.v.boxes'\]" \
  "  - \['in/net.v', 'in/ref.v.boxes'\]" \
  "verilog_design1_top: '$top'" \
  "verilog_design2_top: '$top'" \
  $library_line]
if {$reset_port ne ""} {
  lassign [split $reset_port =] port level
  lappend lines "mode: reset" "reset: {$port: $level}" "reset_cycles: 3"
} else {
  lappend lines "mode: replace"
}
lappend lines \
  "golden_x: $golden_x" \
  "coarse_cells: true" \
  "clock: \['clk'\]" \
  "constants: {scan_en: 0}" \
  "hints: \['in/stages'\]" \
  "ignored_cells: \['TAPCELL_ASAP7_75t_R'\]" \
  "threads: $threads" \
  "budget_wall_s: $budget" \
  "report_json: 'report.json'" \
  "log_file: 'eqcheck.log'"
if {$unit_patterns eq ""} {
  prove $work $lines
  exit 0
}

# ----------------------------------------------------------------------------
# Unit jobs
# ----------------------------------------------------------------------------

# A unit job compares the data of the paired registers that its -unit names
# and ties the data of the others low in both designs. Every paired register
# must lie in exactly one unit. An x of the RTL has one value for all that
# read it, so a unit must also hold every register that reads one.
foreach register $paired_list {
  set units 0
  foreach pattern $unit_patterns {
    incr units [regexp $pattern $register]
  }
  if {$units != 1} {
    error "equiv.tcl: paired register $register lies in $units units"
  }
}

set unit 0
foreach pattern $unit_patterns {
  set folder $work/unit$unit
  file mkdir $folder/in/stages
  file copy $work/in/ref.v.boxes $folder/in
  foreach path [concat $work/in/ref.v $work/in/net.v [glob $work/in/stages/*]] {
    set target $folder/in/[expr {[file tail [file dirname $path]] eq "stages" ? "stages/" : ""}][file tail $path]
    if {[file extension $path] ne ".v"} {
      file copy $path $target
      continue
    }
    set statements [split [read_text $path] ";"]
    set index -1
    foreach statement $statements {
      incr index
      if {[regexp {^\s*wlx_pair \\(\S+) } $statement -> register] && ![regexp $pattern $register]} {
        lset statements $index [regsub {\.D\([^()]*\)} $statement {.D(1'b0)}]
      }
    }
    write_text $target [join $statements ";"]
  }
  puts "equiv: unit$unit holds the registers that match $pattern"
  prove $folder $lines
  incr unit
}
