# Scan flops in place of plain flops, after the floorplan

if {$::env(LEVEL) eq "iocu"} {
  source flow/iocu/settings.tcl
  set build_dir $::env(BUILD_DIR)
  read_db $build_dir/floorplan.odb
  source flow/iocu/common.tcl
  read_constraints
} else {
  source flow/setup.tcl
  open_stage floorplan
}

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {![info exists scan_excluded]} {
  set scan_excluded {}
}

# clock gates
# Shift needs every gated branch clocked, so each gate's test pin must already be on scan_en.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || [$net getName] ne [$scan_enable getName]} {
    puts "SCAN FAILED: clock gate [$inst getName] has its test pin off scan_en"
    exit 1
  }
}

# flops
# The rising-edge flop with QN and its scan twin share D, CLK and QN, so the
# swap keeps every connection and adds SE. SI stays open until stitching.
set swapped [dict create]
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x\d+)(_ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_excluded {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept $name
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFH$drive$suffix]
  if {$scan_master eq "NULL"} {
    puts "SCAN FAILED: no scan twin SDFH$drive$suffix for $name"
    exit 1
  }
  set connections {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL"} {
      lappend connections [[$term getMTerm] getName] $net
    }
  }
  # A flop inside a fence (the top's link stations) must stay in its group.
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  dict incr swapped "$master_name -> [$scan_master getName]"
}

# Any other flop or latch left in the netlist would sit outside every chain.
set others [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set master_name [$master getName]
  if {[string match SDFH* $master_name] || [string match ICG* $master_name] || [lsearch -exact $kept [$inst getName]] >= 0} {
    continue
  }
  dict lappend others $master_name [$inst getName]
}

set report [open $build_dir/scan_swap.rpt w]
dict for {pair count} $swapped {
  puts $report [format "%6d  %s" $count $pair]
}
puts $report [format "%6d  clock gates with SE on scan_en" $gates]
puts $report [format "%6d  synchronizer flops kept out of scan" [llength $kept]]
foreach name $kept {
  puts $report "        $name"
}
dict for {master_name names} $others {
  puts $report [format "%6d  %s left unswapped" [llength $names] $master_name]
  foreach name $names {
    puts $report "        $name"
  }
}
close $report
puts "scan swap: [tcl::mathop::+ 0 {*}[dict values $swapped]] flops, $gates clock gates, [llength $kept] synchronizer flops kept"

if {$::env(LEVEL) eq "iocu"} {
  write_db $build_dir/scan_swap.odb
} else {
  save_stage scan_swap
}
