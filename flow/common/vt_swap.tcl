# ============================================================================
# vt_swap.tcl
# Vt swap toward RVT on a routed, extracted level
# ============================================================================

# Callers load the routed database with the parasitics of both corners and
# set vt_setup_margin and vt_hold_margin in ps before sourcing this.

set vt_db       [ord::get_db]
set vt_block    [ord::get_db_block]
set vt_slower   {SL L L R}
set vt_batches  {200 25 1}

# ----------------------------------------------------------------------------
# Cells and their slack
# ----------------------------------------------------------------------------

proc vt_flavor {master_name} {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    return ""
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavor]} {
    return $flavor
  }
  return ""
}

# Names are escaped, because the synthesis keeps bus indices in brackets.
proc vt_output_pins {inst} {
  set name [string map {\[ \\[ \] \\]} [$inst getName]]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend pins [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

# Worst setup and hold slack in ps over the cell's outputs, at either corner
proc vt_slacks {inst} {
  set setup 1e30
  set hold  1e30
  foreach pin [vt_output_pins $inst] {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold  [expr {min($hold,  [get_property $pin slack_min])}]
  }
  return [list $setup $hold]
}

proc vt_on_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc vt_counts {} {
  set counts {R 0 L 0 SL 0}
  foreach inst [$::vt_block getInsts] {
    set flavor [vt_flavor [[$inst getMaster] getName]]
    if {$flavor ne ""} {
      dict incr counts $flavor
    }
  }
  return $counts
}

proc vt_electrical {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
            [sta::max_fanout_violation_count]]
}

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------

# Clock-tree cells, clock gates and flops sit on a clock net and stay as
# they are. A cell without a timed output is skipped too: under case
# analysis its slew is not checked either, and the scan-enable tree of the
# top is such a case.
proc vt_candidates {frozen} {
  global vt_db vt_block vt_slower vt_setup_margin
  set candidates {}
  foreach inst [$vt_block getInsts] {
    set master [$inst getMaster]
    set flavor [vt_flavor [$master getName]]
    if {$flavor eq "" || $flavor eq "R" || [dict exists $frozen [$inst getName]]} {
      continue
    }
    if {[$inst isDoNotTouch] || [vt_on_clock $inst]} {
      continue
    }
    regsub {_ASAP7_75t_(L|SL)$} [$master getName] _ASAP7_75t_[dict get $vt_slower $flavor] slower_name
    set slower [$vt_db findMaster $slower_name]
    if {$slower eq "NULL" || [$slower getWidth] != [$master getWidth]} {
      continue
    }
    set setup [lindex [vt_slacks $inst] 0]
    if {$setup >= $vt_setup_margin && $setup < 1e29} {
      lappend candidates [list $inst $master $slower $setup]
    }
  }
  return [lsort -real -decreasing -index 3 $candidates]
}

# ----------------------------------------------------------------------------
# Batches
# ----------------------------------------------------------------------------

# Every member moves one Vt up, then a member whose paths fall under the
# setup margin or the hold floor goes back. Should the level's worst slack
# or its electrical misses still be worse than allowed, the whole batch
# goes back. Returns the members kept and the members undone.
proc vt_batch {members} {
  global vt_setup_margin vt_setup_floor vt_hold_floor vt_electrical_start
  foreach member $members {
    lassign $member inst master slower
    $inst swapMaster $slower
  }

  set kept {}
  set undone {}
  foreach member $members {
    lassign $member inst master slower
    lassign [vt_slacks $inst] setup hold
    if {$setup < $vt_setup_margin || $hold < $vt_hold_floor} {
      $inst swapMaster $master
      lappend undone $member
    } else {
      lappend kept $member
    }
  }

  set electrical [vt_electrical]
  set worse 0
  foreach now $electrical start $vt_electrical_start {
    if {$now > $start} {
      set worse 1
    }
  }
  if {$worse || [sta::worst_slack -max] < $vt_setup_floor || [sta::worst_slack -min] < $vt_hold_floor} {
    foreach member $kept {
      lassign $member inst master slower
      $inst swapMaster $master
    }
    set undone [concat $undone $kept]
    set kept {}
  }
  return [list $kept $undone]
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# A level whose worst slack already lies under a margin keeps that slack as
# its floor. The setup margin binds each swapped cell alone.
set vt_setup_start      [sta::worst_slack -max]
set vt_hold_start       [sta::worst_slack -min]
set vt_setup_floor      [expr {min($vt_setup_margin, $vt_setup_start)}]
set vt_hold_floor       [expr {min($vt_hold_margin, $vt_hold_start)}]
set vt_electrical_start [vt_electrical]
set vt_counts_start     [vt_counts]
puts [format "vt: start  setup %.1f ps, hold %.1f ps, slew/cap/fanout misses %s, R %d L %d SL %d" \
  $vt_setup_start $vt_hold_start [join $vt_electrical_start /] {*}[dict values $vt_counts_start]]

# Each pass moves every candidate one step, so SLVT takes two passes to
# reach RVT. A member undone at one batch size is tried again at the next,
# and one undone alone is frozen at its Vt.
set frozen [dict create]
set pass 0
while 1 {
  incr pass
  set candidates [vt_candidates $frozen]
  if {[llength $candidates] == 0} {
    break
  }
  set moved 0
  foreach size $vt_batches {
    set retry {}
    for {set first 0} {$first < [llength $candidates]} {incr first $size} {
      lassign [vt_batch [lrange $candidates $first [expr {$first + $size - 1}]]] kept undone
      incr moved [llength $kept]
      lappend retry {*}$undone
    }
    puts "vt: pass $pass, batches of $size: [llength $candidates] tried, [llength $retry] undone"
    set candidates $retry
  }
  foreach member $candidates {
    dict set frozen [[lindex $member 0] getName] 1
  }
  if {$moved == 0} {
    break
  }
}

set vt_counts_end [vt_counts]
puts [format "vt: end    setup %.1f ps, hold %.1f ps, slew/cap/fanout misses %s, R %d L %d SL %d" \
  [sta::worst_slack -max] [sta::worst_slack -min] [join [vt_electrical] /] {*}[dict values $vt_counts_end]]
