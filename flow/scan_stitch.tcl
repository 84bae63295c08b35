# Scan chains stitched by location, after a first global placement

if {$::env(LEVEL) eq "iocu"} {
  source flow/iocu/settings.tcl
  set build_dir $::env(BUILD_DIR)
  set_thread_count $::env(THREADS)
  read_db $build_dir/pdn.odb
  source flow/iocu/common.tcl
  read_constraints
  set_dont_use $::env(DONT_USE)
} else {
  source flow/setup.tcl
  open_stage pdn
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set vt [lindex $::env(VT_TAGS) 0]

proc scan_fail {message} {
  puts "SCAN FAILED: $message"
  exit 1
}

global_placement -density $place_density

# clock domains
# A flop belongs to the port that its clock comes from, through clock gates and buffers.
proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      ICG*    { set input CLK }
      BUF*    { set input A }
      default { return "" }
    }
    set net [[$inst findITerm $input] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
}

set flops [dict create]
set roots [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set net_name [$clock_net getName]
  if {![dict exists $roots $net_name]} {
    dict set roots $net_name [clock_root $clock_net]
  }
  set domain [dict get $roots $net_name]
  if {![dict exists $scan_chains $domain]} {
    scan_fail "flop [$inst getName] is clocked from '$domain', which has no chains"
  }
  dict lappend flops $domain $inst
}

# Columns of about two flop pitches, walked up and down in turn, so that each
# link of a chain runs to a neighbour.
proc serpentine {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1}]
  set column [expr {max(1, int(2.0 * sqrt(double($width) * $height / [llength $insts])))}]
  set keyed {}
  foreach inst $insts x $xs y $ys {
    set index [expr {$x / $column}]
    set along [expr {$index % 2 ? -$y : $y}]
    lappend keyed [list $index $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# partition segments
# Each partition chain is a segment of known length, read from the partition's
# own chain file, and is entered through a lockup latch. Segments are taken
# partition by partition, counter-clockwise from the north around the die's
# centre, so that a chain only passes between neighbouring partitions.
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
set segments {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master findMTerm {scan_in[0]}] eq "NULL"} {
    continue
  }
  set chain_file [file join [file dirname $build_dir] [$master getName] scan_chains.txt]
  if {![file exists $chain_file]} {
    scan_fail "[$inst getName] has no chain file $chain_file"
  }
  set box [$inst getBBox]
  set angle [expr {atan2(([$box yMin] + [$box yMax]) / 2.0 - $centre_y, ([$box xMin] + [$box xMax]) / 2.0 - $centre_x)}]
  set turn [expr {fmod($angle * 180 / acos(-1) + 270, 360)}]
  set channel [open $chain_file]
  foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] eq "chain"} {
      lassign $line - index - - - length
      lappend segments [list [$inst getName] $index $length $turn]
    }
  }
  close $channel
}
set segments [lsort -real -index 3 [lsort -integer -index 1 $segments]]

# Cuts the segments, in order, into groups of at most limit flops.
proc cut_segments {segments limit} {
  set groups {}
  set group {}
  set load 0
  foreach segment $segments {
    set length [lindex $segment 2]
    if {[llength $group] > 0 && $load + $length > $limit} {
      lappend groups $group
      set group {}
      set load 0
    }
    lappend group $segment
    incr load $length
  }
  if {[llength $group] > 0} {
    lappend groups $group
  }
  return $groups
}

# chains and their contents
# The clk chains take the segments in groups cut at the smallest limit that
# needs no more groups than chains, and the level's own flops then fill the
# chains up from the shortest (water filling). No chain is then longer than
# the limit, which is at least the flops per chain.
set chains {}
set port 0
dict for {domain count} $scan_chains {
  if {![dict exists $flops $domain]} {
    scan_fail "no scan flops in domain $domain"
  }
  set ordered [serpentine [dict get $flops $domain]]
  set first $port
  set loads [lrepeat $count 0]
  set parts [lrepeat $count {}]
  if {$domain eq "clk" && [llength $segments] > 0} {
    set lengths {}
    foreach segment $segments {
      lappend lengths [lindex $segment 2]
    }
    set total [expr {[llength $ordered] + [tcl::mathop::+ {*}$lengths]}]
    set limit [expr {max(($total + $count - 1) / $count, [tcl::mathfunc::max {*}$lengths])}]
    while {[llength [set groups [cut_segments $segments $limit]]] > $count} {
      incr limit
    }
    set chain 0
    foreach group $groups {
      set load 0
      foreach segment $group {
        incr load [lindex $segment 2]
      }
      lset loads $chain $load
      lset parts $chain $group
      incr chain
    }
  }
  set total [expr {[llength $ordered] + [tcl::mathop::+ {*}$loads]}]
  set level [expr {$total / $count}]
  while {1} {
    set fill 0
    foreach load $loads {
      incr fill [expr {max(0, $level - $load)}]
    }
    if {$fill >= [llength $ordered]} {
      break
    }
    incr level
  }
  set quotas {}
  foreach load $loads {
    lappend quotas [expr {max(0, $level - $load)}]
  }
  set excess [expr {[tcl::mathop::+ {*}$quotas] - [llength $ordered]}]
  for {set chain 0} {$excess > 0} {set chain [expr {($chain + 1) % $count}]} {
    if {[lindex $quotas $chain] > 0} {
      lset quotas $chain [expr {[lindex $quotas $chain] - 1}]
      incr excess -1
    }
  }
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set quota [lindex $quotas $chain]
    set own [lrange $ordered $start [expr {$start + $quota - 1}]]
    incr start $quota
    lappend chains [list [expr {$first + $chain}] $domain $own [lindex $parts $chain]]
  }
  incr port $count
}

# stitching
proc scan_net {name} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    scan_fail "net $name exists already"
  }
  return $net
}

proc output_net {term name} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [scan_net $name]
    $term connect $net
  }
  return $net
}

proc scan_cell {master_name name location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# Drivers that only tied a port low before stitching are removed once they drive nothing.
proc drop_unloaded {insts} {
  foreach inst [lsort -unique $insts] {
    set used 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {[$term isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        set used 1
      }
    }
    if {$used} {
      continue
    }
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        foreach other [[$term getNet] getITerms] {
          if {[$other isOutputSignal]} {
            lappend inputs [$other getInst]
          }
        }
      }
    }
    odb::dbInst_destroy $inst
    drop_unloaded $inputs
  }
}

proc pin_location {term} {
  if {[$term getTypeName] eq "dbBTerm"} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$term getAvgXY] found x y
  return [list $x $y]
}

# The chain file has a line for each chain (index, domain, ports, flop count)
# followed by its elements in shift order.
set clock_net [[$block findBTerm clk] getNet]
set mode_term [$block findBTerm scan_mode]
if {$mode_term eq "NULL"} {
  scan_fail "no scan_mode port"
}
set mode_net [$mode_term getNet]
if {$mode_net eq "NULL"} {
  set mode_net [scan_net scan_mode]
  $mode_term connect $mode_net
}
set chain_file [open $build_dir/scan_chains.txt w]
set summary {}
foreach chain $chains {
  lassign $chain index domain own parts
  set in_term [$block findBTerm "scan_in\[$index\]"]
  set out_term [$block findBTerm "scan_out\[$index\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    scan_fail "no port pair for chain $index"
  }
  set previous [$in_term getNet]
  set here [pin_location $in_term]
  set lines {}
  set inverted 0
  set length 0
  set latches 0
  set tied {}

  foreach inst $own {
    [$inst findITerm SI] connect $previous
    set previous [output_net [$inst findITerm QN] scan_chain${index}_[incr length]]
    set here [$inst getLocation]
    set inverted [expr {!$inverted}]
    lappend lines "flop [$inst getName]"
  }

  # nearest segment next
  while {[llength $parts] > 0} {
    set best 0
    set best_distance {}
    foreach segment $parts {
      lassign $segment name bit
      lassign [pin_location [[$block findInst $name] findITerm "scan_in\[$bit\]"]] x y
      set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best [lsearch -exact $parts $segment]
        set best_distance $distance
      }
    }
    lassign [lindex $parts $best] name bit segment_length
    set parts [lreplace $parts $best $best]
    set partition [$block findInst $name]
    set in_pin [$partition findITerm "scan_in\[$bit\]"]
    set out_pin [$partition findITerm "scan_out\[$bit\]"]

    set latch [scan_cell DLLx1_ASAP7_75t_$vt scan_lockup_${index}_[incr latches] [pin_location $in_pin]]
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect $clock_net
    set entry [scan_net scan_lockup_${index}_${latches}_q]
    [$latch findITerm Q] connect $entry
    if {[$in_pin getNet] ne "NULL"} {
      foreach other [[$in_pin getNet] getITerms] {
        if {[$other isOutputSignal]} {
          lappend tied [$other getInst]
        }
      }
      $in_pin disconnect
    }
    lappend lines "latch [$latch getName]"

    # The RTL ties the partition's scan_in low, so outside test the gate
    # holds it there and the functional netlist keeps matching the RTL.
    set gate [scan_cell AND2x2_ASAP7_75t_$vt scan_entry_${index}_$latches [pin_location $in_pin]]
    [$gate findITerm A] connect $entry
    [$gate findITerm B] connect $mode_net
    set entry [scan_net scan_entry_${index}_${latches}_y]
    [$gate findITerm Y] connect $entry
    $in_pin connect $entry
    lappend lines "gate [$gate getName]"

    set previous [output_net $out_pin scan_segment_${index}_$latches]
    set here [pin_location $out_pin]
    incr length $segment_length
    lappend lines "segment $name $bit $segment_length"
  }

  # The chain's own flops invert (SDFH has only QN), so an odd count ends on an
  # inverter and every chain, partition segments included, shifts its input unchanged.
  set port_net [$out_term getNet]
  foreach other [$port_net getITerms] {
    if {[$other isOutputSignal]} {
      lappend tied [$other getInst]
      $other disconnect
    }
  }
  if {$inverted} {
    set flip [scan_cell INVx1_ASAP7_75t_$vt scan_flip_$index $here]
    [$flip findITerm A] connect $previous
    set previous [scan_net scan_flip_${index}_y]
    [$flip findITerm Y] connect $previous
    lappend lines "inverter [$flip getName]"
  }

  # The chain's end is gated by scan_mode, so that outside test the port stays
  # low, as the RTL ties it, and no functional path reaches it.
  set end [scan_cell AND2x2_ASAP7_75t_$vt scan_end_$index $here]
  [$end findITerm A] connect $previous
  [$end findITerm B] connect $mode_net
  [$end findITerm Y] connect $port_net
  lappend lines "gate [$end getName]"
  drop_unloaded $tied

  puts $chain_file "chain $index $domain [$in_term getName] [$out_term getName] $length"
  foreach line $lines {
    puts $chain_file "  $line"
  }
  lappend summary "$index:$domain:$length"
}
close $chain_file
puts "scan chains (index:domain:length): $summary"

# scan_en tree
# The constraints hold scan_en by case analysis, and repair leaves such a port's
# net unbuffered, so the tree is built here: loads are split by location into
# clusters of 24, under the fanout limit of 32, level by level up to the port.
# Its buffers are kept from later repair, which would otherwise remove them as
# buffers on a constant net and rebuild the tree as a deep chain.
proc clusters {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set groups [expr {([llength $sorted] + $size - 1) / $size}]
  set half [expr {($groups + 1) / 2 * $size}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $size] [clusters [lrange $sorted $half end] $size]]
}

set tree_buffer BUFx4_ASAP7_75t_$vt
set tree_buffers {}
while {1} {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets scan_en]] {
    if {![$pin is_load]} {
      continue
    }
    lassign [pin_location [sta::sta_to_db_pin $pin]] x y
    lappend loads [list $pin $x $y]
  }
  if {[llength $loads] <= 24} {
    break
  }
  foreach cluster [clusters $loads 24] {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach load $cluster {
      lappend pins [lindex $load 0]
      incr sum_x [lindex $load 1]
      incr sum_y [lindex $load 2]
    }
    set count [llength $cluster]
    set location [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]]
    lappend tree_buffers [insert_buffer -buffer_cell $tree_buffer -load_pins $pins -location $location \
      -buffer_name scan_en_tree -net_name scan_en_tree]
  }
}
set_dont_touch $tree_buffers

# The chains' own gates, inverters and latches keep their names and cells, so
# that repair cannot merge them into the logic around them.
set chain_cells [get_cells -quiet {scan_end_* scan_flip_* scan_entry_* scan_lockup_*}]
if {[llength $chain_cells] > 0} {
  set_dont_touch $chain_cells
}
puts "scan_en tree: [llength $tree_buffers] buffers, [llength $loads] loads on the port"

if {$::env(LEVEL) eq "iocu"} {
  write_db $build_dir/scan_stitch.odb
} else {
  save_stage scan_stitch
}
write_verilog $build_dir/scan_stitch.v
