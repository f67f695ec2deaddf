# ============================================================================
# scan.tcl
# Scan flop swap and chain stitching on the database
# ============================================================================

# Every DFFHQNx<n> becomes SDFHx<n> of the same Vt, under the same name and
# on the same nets, with SE on the scan enable net. Both cells give QN only,
# so the function is kept and the chains invert at every stage. The kit has
# no scan cell with an asynchronous reset, so flops with one are left alone.
proc swap_scan_flops {scan_enable {skip {}}} {
  set block  [ord::get_db_block]
  set enable [[$block findBTerm $scan_enable] getNet]
  set count  0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} {
      continue
    }
    if {[lsearch -glob $skip $name] >= 0} {
      continue
    }
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$twin findITerm $pin] connect $net
      }
    }
    [$twin findITerm SE] connect $enable
    incr count
  }
  set plain 0
  foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
      incr plain
    }
  }
  puts "scan: $count flops swapped for scan flops, $plain flops left without scan"
  return $count
}

# The scan flops in serpentine order over bands of eight rows, from the
# north edge down, cut into equal consecutive runs, one a chain.
proc order_by_location {flops chains} {
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set band [expr {8 * [$site getHeight]}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {-($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
  set total [llength $ordered]
  set runs {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last  [expr {($chain + 1) * $total / $chains - 1}]
    lappend runs [lrange $ordered $first $last]
  }
  return $runs
}

# Joins one ordered list of scan stages from a scan input port to a scan
# output port. A stage is a scan flop, or a block and one of its chains as
# {instance index}, which is taken off the ports it was wired to. The output
# port loses its tie cell or block pin and gets a buffer.
proc stitch_scan_chain {flops scan_in scan_out} {
  set block [ord::get_db_block]
  set previous [[$block findBTerm $scan_in] getNet]
  foreach stage $flops {
    if {[llength $stage] == 2} {
      lassign $stage inst index
      set input [$inst findITerm "scan_in\[$index\]"]
      $input disconnect
      $input connect $previous
      set output [$inst findITerm "scan_out\[$index\]"]
      $output disconnect
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_out_$index"]
      set previous [$output getNet]
      continue
    }
    set inst $stage
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
  }

  set port_net [[$block findBTerm $scan_out] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set name "[string map {\[ {} \] {}} $scan_out]_buffer"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  puts "scan: $scan_in to $scan_out through [llength $flops] flops"
}
