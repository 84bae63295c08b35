# Clock tree of a partition, with the memories' clocks on the register tree

source flow/setup.tcl
set repair_corners {slow fast}
open_stage place
check_constraints
set block [ord::get_db_block]

# memory clock pins off the tree
# The tree builder would give the memories a macro tree of their own that
# clocks them well ahead of the registers, so their pins wait until the
# register tree stands.
set memory_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    lappend memory_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "memory clock pins held off the tree: [llength $memory_clocks]"
if {[llength $memory_clocks] != $memory_clock_pins} {
  fail "expected $memory_clock_pins memory clock pins, found [llength $memory_clocks]"
}

# tree
# Leaves aim well under the 60 ps limit at the registers, because routed
# leaf nets came out up to twice as slow as their estimates.
set_wire_rc -clock -layer M5
set_max_transition $clock_leaf_slew -clock_path [all_clocks]
set clock_cells {}
foreach size {4 8 12 16f} {
  lappend clock_cells BUFx${size}_ASAP7_75t_[lindex $::env(VT_TAGS) 0]
}
clock_tree_synthesis -root_buf [lindex $clock_cells end] -buf_list $clock_cells \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# memory clock pins beside the nearest leaf buffer
# The leaf must lie below the pin's own clock net, which may be a gated one,
# and must be a last level of the tree: a net higher up that also drives a
# register clocked a memory 80 ps early in a trial.
proc register_latency {} {
  set total 0.0
  set count 0
  set latest 0.0
  set earliest 1e9
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
    set latest [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
  }
  if {$count == 0} {
    fail "no register clock arrivals"
  }
  list [expr {$total / $count}] $earliest $latest $count
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_mean [lindex [register_latency] 0]

proc net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      return [get_property $pin arrival_max_rise]
    }
  }
  return 0.0
}
proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc drives_registers {net} {
  foreach sink [$net getITerms] {
    set master [[$sink getInst] getMaster]
    if {[$sink isInputSignal] && [[$sink getMTerm] getSigType] eq "CLOCK" && ![$master isBlock] &&
        ![string match ICG* [$master getName]]} {
      return 1
    }
  }
  return 0
}

proc leaf_nets {net} {
  set leaves {}
  if {[drives_registers $net]} {
    lappend leaves $net
  }
  foreach sink [$net getITerms] {
    set inst [$sink getInst]
    if {![$sink isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend leaves {*}[leaf_nets $output]
    }
  }
  return $leaves
}

proc net_centre {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [iterm_centre $iterm]
    }
  }
  return [iterm_centre [lindex [$net getITerms] 0]]
}

set memory_buffer_offset 3.0
foreach memory_clock $memory_clocks {
  lassign $memory_clock iterm net_name
  set leaves [leaf_nets [$block findNet $net_name]]
  if {[llength $leaves] == 0} {
    fail "no register tree below $net_name for [[$iterm getInst] getName]"
  }
  set late_leaves {}
  foreach leaf $leaves {
    if {[net_arrival $leaf] >= $register_mean - $memory_leaf_window} {
      lappend late_leaves $leaf
    }
  }
  if {[llength $late_leaves] > 0} {
    set leaves $late_leaves
  }
  lassign [iterm_centre $iterm] x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [net_centre $leaf] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  # Each memory gets a buffer of its own beside its clock pins, a sibling of
  # the chosen leaf, because a leaf that also ran to a memory 33 um away
  # broke the clock slew limit at its registers.
  set memory [[$iterm getInst] getName]
  if {![info exists memory_buffer($memory)]} {
    set leaf_driver ""
    foreach driver_pin [$best getITerms] {
      if {[$driver_pin isOutputSignal]} {
        set leaf_driver [$driver_pin getInst]
      }
    }
    set parent [[$leaf_driver findITerm A] getNet]
    set index [array size memory_buffer]
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] memory_clock_buffer_$index]
    set side [expr {[[$iterm getInst] getOrient] in {R0 MX} ? -1 : 1}]
    $buffer setLocation [expr {$x + $side * round($memory_buffer_offset * [$block getDbUnitsPerMicron])}] $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block memory_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    set memory_buffer($memory) $net
  }
  $iterm connect $memory_buffer($memory)
  puts [format "%s/%s on %s beside %s below %s, %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$memory_buffer($memory) getName] [$best getName] $net_name \
    [ord::dbu_to_microns $best_distance]]
}
global_connect

# latency
estimate_parasitics -placement
lassign [register_latency] mean earliest latest count
puts [format "tree latency: mean %.1f ps, %.1f to %.1f ps over %d registers" $mean $earliest $latest $count]

# root delay
# Every partition is brought to one latency, so that the top's taps see the
# same insertion at each block. A short tree gets a chain of buffers at its root.
set clock_net [[[$block findBTerm clk] getNet] getName]
set padding 0
while {$mean < $clock_target_latency - $clock_latency_step} {
  set cell [lindex $clock_cells 1]
  set buffer [insert_buffer -net $clock_net -buffer_cell $cell -buffer_name clock_root_delay \
    -net_name clock_root_delay]
  incr padding
  estimate_parasitics -placement
  lassign [register_latency] mean earliest latest count
  if {$padding > 20} {
    fail "latency stays at $mean ps after 20 root buffers"
  }
}
puts [format "root delay buffers %d, latency: mean %.1f ps, %.1f to %.1f ps, target %.0f ps" \
  $padding $mean $earliest $latest $clock_target_latency]

# Port delays follow the tree once it stands, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# repair with the tree in place
repair_clock_nets
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
lassign [register_latency] mean earliest latest count
puts [format "after repair, latency: mean %.1f ps, %.1f to %.1f ps over %d registers" \
  $mean $earliest $latest $count]
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build_dir/cts.paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1 > $build_dir/cts.hold.rpt
save_stage cts
