# ============================================================================
# trunk.tcl
# Top partition clock trunk to the tiles and the hub
# ============================================================================

# Sourced by cts.tcl. From the trunk's centre one chain of buffers goes to
# each tile pin and one to the root of the hub's tree, which the tree
# builder has made.

set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set pad_master   [[ord::get_db] findMaster $trunk_pad_buffer]
set trunk_cells  {}
set trunk_nets   {}
# Parasitics for the balance: estimated from the placement, or none where
# the routed wires' extraction is loaded
set trunk_estimate -placement

proc trunk_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  lappend ::trunk_nets $net
  return $net
}

proc trunk_cell {master name x y input output} {
  set inst [odb::dbInst_create $::block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::trunk_cells $inst
  return $inst
}

# Points on an L-shaped way, x first, from the start (which is included)
# at every trunk step, with the end as the last point. A remainder under a
# third of a step moves the last step's point to the end.
proc way_points {x0 y0 x1 y1} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps  [expr {int(floor($length / $::trunk_step))}]
  if {$steps > 0 && $length - $steps * $::trunk_step < $::trunk_step / 3.0} {
    incr steps -1
  }
  set points [list [list $x0 $y0]]
  for {set index 1} {$index <= $steps} {incr index} {
    set distance [expr {$index * $::trunk_step}]
    set run_x [expr {abs($x1 - $x0)}]
    if {$distance <= $run_x} {
      lappend points [list [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $distance}] $y0]
    } else {
      lappend points [list $x1 [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($distance - $run_x)}]]
    }
  }
  if {$length > 0.5} {
    lappend points [list $x1 $y1]
  }
  return $points
}

# A chain of trunk buffers on the given points, driven from a net; returns
# the last buffer's output net.
proc trunk_chain {name net points} {
  set index 0
  foreach point $points {
    set output [trunk_net clknet_trunk_${name}_$index]
    trunk_cell $::trunk_master trunk_${name}_$index {*}$point $net $output
    set net $output
    incr index
  }
  return $net
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# ----------------------------------------------------------------------------
# Hub tree root
# ----------------------------------------------------------------------------

# The tree builder's tree of the hub starts at the clk port with a chain of
# single buffers towards the hub. The first buffer that drives more than one
# load is the hub tree's root. The chain ahead of it is removed, and the
# root's input is left for the trunk.
proc hub_tree_root {port} {
  set net [$port getNet]
  set chain {}
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm Y] getNet]
  }
  if {[llength $chain] == 0} {
    error "the hub's tree has no root buffer behind the clk port"
  }
  set root [lindex $chain end]
  [$root findITerm A] disconnect
  foreach inst [lrange $chain 0 end-1] {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  return $root
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# The trunk runs along the port's row to a centre midway between the
# westmost and eastmost tile clock pins. The root stands just east of the
# vertex corner, whose region keeps other cells out.
proc build_trunk {port tile_pins hub_root} {
  set port_box [$port getBBox]
  set port_x [expr {[$port_box xMax] / double($::dbu)}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $::dbu}]
  set tile_xs [lmap iterm $tile_pins {lindex [pin_location $iterm] 0}]
  set centre_x [expr {([tcl::mathfunc::min {*}$tile_xs] + [tcl::mathfunc::max {*}$tile_xs]) / 2.0}]
  set centre_y $port_y
  set root_x [expr {$port_x + [lindex $::vertex_corner 0] + 2.0}]

  set centre_net [trunk_chain feed [$port getNet] [way_points $root_x $port_y $centre_x $centre_y]]

  set ::branches {}
  foreach iterm $tile_pins {
    set name [string map {[ _ ] _ . _ \\ {}} [[$iterm getInst] getName]]
    lassign [pin_location $iterm] x y
    set net [trunk_chain $name $centre_net [way_points $centre_x $centre_y $x $y]]
    $iterm connect $net
    dict set ::branches $name [list $iterm $net]
  }

  lassign [$hub_root getLocation] x y
  set x [expr {$x / double($::dbu)}]
  set y [expr {$y / double($::dbu)}]
  set ::hub_net [trunk_chain hub $centre_net [way_points $centre_x $centre_y $x $y]]
  [$hub_root findITerm A] connect $::hub_net

  puts [format "clock trunk: port at %.1f %.1f, centre %.1f %.1f, hub tree root %s at %.1f %.1f, %d buffers" \
    $port_x $port_y $centre_x $centre_y [$hub_root getName] $x $y [llength $::trunk_cells]]

  detailed_placement
  foreach inst $::trunk_cells {
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# The tile's own tree at the slow corner, from its view: the mean of the
# shortest and longest tree path at the pin's slew
proc tree_delay {lib_file pin slew} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set templates {}
  foreach {- name index} [regexp -all -inline {lu_table_template\(\s*"?([^")\s]+)"?\s*\)\s*\{[^\}]*?index_1\s*\(\s*"([^"]+)"} $text] {
    dict set templates $name [split [string map {" " ""} $index] ,]
  }
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    set start [string first "pin($pin)" $text]
  }
  set delays {}
  foreach side {min max} {
    set at [string first "${side}_clock_tree_path" $text $start]
    if {$at < 0 || ![regexp -start $at {cell_rise\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"} $text -> template values]} {
      error "the tile view $lib_file gives no $side clock tree path on $pin"
    }
    set slews [dict get $templates $template]
    set values [split [string map {" " ""} $values] ,]
    set index 0
    while {$index < [llength $slews] - 2 && $slew > [lindex $slews [expr {$index + 1}]]} {
      incr index
    }
    lassign [lrange $slews $index [expr {$index + 1}]] x0 x1
    lassign [lrange $values $index [expr {$index + 1}]] y0 y1
    lappend delays [expr {$y0 + ($slew - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}

# Arrivals at the slow corner without the late derate: each tile's flops
# through its pin and view, and the mean of the hub's flops
proc tile_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set arrival [expr {[get_property $pin arrival_max_rise] / $::clock_late_derate}]
  set slew [get_property $pin slew_max_rise]
  return [expr {$arrival + [tree_delay [dict get $::tile_libs slow] clk $slew]}]
}

proc hub_arrival {} {
  set values {}
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || [[[ord::get_db] findMaster $master] isBlock]} {
      continue
    }
    lappend values [get_property $pin arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values]) / $::clock_late_derate}]
}

# A delay buffer ahead of the last cell of a chain
proc pad_chain {name driver} {
  set input [[$driver findITerm A] getNet]
  set index [llength [lsearch -all -glob [lmap inst $::trunk_cells {$inst getName}] trunk_pad_${name}_*]]
  set net [trunk_net clknet_trunk_pad_${name}_$index]
  lassign [$driver getLocation] x y
  set pad [trunk_cell $::pad_master trunk_pad_${name}_$index \
    [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] $input $net]
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $net
  return $pad
}

# The delay buffer taken out again, where it overshoots the target by more
# than it was short
proc unpad_chain {pad driver} {
  set input [[$pad findITerm A] getNet]
  set net [[$pad findITerm Y] getNet]
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $input
  set ::trunk_cells [lsearch -all -inline -not -exact $::trunk_cells $pad]
  set ::trunk_nets [lsearch -all -inline -not -exact $::trunk_nets $net]
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "no driver on [$net getName]"
}

# The tiles' flops and the hub's flops come out at the same mean arrival.
# Whichever side is early takes delay buffers, one at a time, until it is
# within the tolerance of the target. On a tile's chain a buffer that would
# overshoot the target by more than the chain was short is taken out again.
# The hub keeps it, so that the hub is never early against the tiles: in a
# flat run the tiles' flops set the mean arrival that the ports count from,
# and an early hub loses hold at its outputs. At FF the tiles came out about
# 5 ps later against the hub than at SS.
proc estimate_trunk {} {
  if {$::trunk_estimate ne ""} {
    estimate_parasitics $::trunk_estimate
  }
}

proc balance_trunk {} {
  estimate_trunk
  set hub [hub_arrival]
  set arrivals {}
  dict for {name entry} $::branches {
    dict set arrivals $name [tile_arrival [lindex $entry 0]]
  }
  set target [tcl::mathfunc::max $hub {*}[dict values $arrivals]]
  set padded 0
  set step 0.0
  foreach name [concat hub [dict keys $::branches]] {
    set chain_net [expr {$name eq "hub" ? $::hub_net : [lindex [dict get $::branches $name] 1]}]
    set last [expr {$name eq "hub" ? [net_driver $::hub_net] : [net_driver $chain_net]}]
    while {1} {
      set arrival [expr {$name eq "hub" ? [hub_arrival] : [tile_arrival [lindex [dict get $::branches $name] 0]]}]
      set missing [expr {$target - $arrival}]
      if {$missing < $::trunk_tolerance || $missing < $step / 2} {
        break
      }
      set pad [pad_chain $name $last]
      estimate_trunk
      set step [expr {($name eq "hub" ? [hub_arrival] : [tile_arrival [lindex [dict get $::branches $name] 0]]) - $arrival}]
      if {$step < 1.0} {
        error "a delay buffer on the $name chain added $step ps"
      }
      if {$name ne "hub" && $step - $missing > $missing} {
        unpad_chain $pad $last
        estimate_trunk
        break
      }
      incr padded
    }
    puts [format "clock trunk: %-18s %7.1f ps, target %7.1f ps" $name [expr {$target - $missing}] $target]
  }
  return $padded
}

# The trunk of a saved database, found by its names and opened for the
# balance
proc find_trunk {} {
  set ::trunk_cells {}
  set ::trunk_nets {}
  set hub_last -1
  foreach inst [$::block getInsts] {
    if {[string match trunk_* [$inst getName]]} {
      lappend ::trunk_cells $inst
      lappend ::trunk_nets [[$inst findITerm Y] getNet]
      if {[regexp {^trunk_hub_(\d+)$} [$inst getName] -> index] && $index > $hub_last} {
        set hub_last $index
        set ::hub_net [[$inst findITerm Y] getNet]
      }
    }
  }
  set ::branches {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $::tile_master} {
      set iterm [$inst findITerm clk]
      set name [string map {[ _ ] _ . _ \\ {}} [$inst getName]]
      dict set ::branches $name [list $iterm [$iterm getNet]]
    }
  }
  if {$hub_last < 0 || [dict size $::branches] == 0} {
    error "the database holds no clock trunk"
  }
  foreach inst $::trunk_cells {
    unset_dont_touch [get_cells [$inst getName]]
  }
  foreach net $::trunk_nets {
    unset_dont_touch [get_nets [$net getName]]
  }
}

# Trunk cells and nets stay as placed and sized, on the upper layers
proc keep_trunk {} {
  foreach inst $::trunk_cells {
    set_dont_touch [get_cells [$inst getName]]
  }
  foreach net $::trunk_nets {
    set_dont_touch [get_nets [$net getName]]
  }
  set_net_routing -layers $::trunk_layers [lmap net $::trunk_nets {$net getName}]
}
