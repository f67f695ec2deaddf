# ============================================================================
# cts.tcl
# Top partition clock trees, and timing repair behind them
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_root/flow/common/libraries.tcl

read_db $results_dir/place.odb
read_sdc $sdc_file

set_routing_layers -signal $signal_layers -clock M4-M7
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on the tiles' macro tree, which
# reaches them about 110 ps ahead of the hub's flops. Their clock pins are
# taken off the clock before the tree is built and joined to the nearest
# leaf of the register tree after it.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [list $cache_master $bank_master]} {
    foreach pin_name {clk wclk rclk} {
      set iterm [$inst findITerm $pin_name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend sram_clock_pins [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
      }
    }
  }
}

# The tree builder balances the branches behind clock gates only in a tree
# that it builds from the clock's source. It therefore builds the hub's tree
# from the clk port with the tiles' pins off the clock, and the trunk then
# replaces the chain of buffers between the port and that tree's first
# branching buffer. The trunk reaches the tile pins and that buffer.
source $flow_root/flow/top/trunk.tcl

set clock_port [$block findBTerm clk]
set tile_pins {}
foreach iterm [[$clock_port getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq $tile_master} {
    lappend tile_pins $iterm
  }
}
foreach iterm $tile_pins {
  $iterm disconnect
}

clock_tree_synthesis -root_buf $tree_root_buffer -buf_list $tree_buffers \
  -sink_clustering_size 32 -sink_clustering_max_diameter 60 -max_skew 30
set_propagated_clock [all_clocks]

build_trunk $clock_port $tile_pins [hub_tree_root $clock_port]
puts "clock trunk: [balance_trunk] delay buffers"
keep_trunk

# Each SRAM gets a clock buffer of its own beside the nearest leaf buffer,
# driven from the same net, so that its clock arrives with that leaf's
# registers and no leaf carries the SRAMs' 25 fF pins. A leaf qualifies
# when only buffers lie between it and the clock port, so that no clock
# gate stops an SRAM.
proc ungated_leaf {inst port_name} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port_name} {
        return 1
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
}

set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]] && [ungated_leaf $inst clk]} {
    lappend leaves $inst
  }
}

set sram_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set srams [dict create]
foreach entry $sram_clock_pins {
  dict lappend srams [[lindex $entry 0] getInst] [lindex $entry 0]
}
dict for {sram pins} $srams {
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance inf
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set name [string map {. _ [ _ ] _ \\ {}} [$sram getName]]
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$name]
  set net [odb::dbNet_create $block clknet_sram_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation {*}[$best getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "sram clock: %s beside %s, %.1f um away" [$sram getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# The port budgets count from the trees' mean arrival.
set ::clock_tree_built 1
read_sdc $sdc_file

estimate_parasitics -placement
repair_clock_nets
detailed_placement

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report $results_dir/reports/cts.rpt
tee -file $report         {report_worst_slack -max -digits 1}
tee -file $report -append {report_tns -max -digits 1}
tee -file $report -append {report_worst_slack -min -digits 1}
tee -file $report -append {report_design_area}
tee -file $report -append {report_clock_skew -digits 1}
tee -file $report -append {report_checks -path_delay max -group_path_count 5 -digits 1}
tee -file $report -append {report_checks -path_delay min -group_path_count 5 -digits 1}

write_db $results_dir/cts.odb
