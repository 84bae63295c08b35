# Placement: timing-driven global placement, repair at the slow corner, legal placement

source flow/setup.tcl
open_stage scan_stitch
check_constraints

global_placement -timing_driven -density $place_density

# repair
estimate_parasitics -placement
# The chain ends' gates are kept from repair, yet their scan outputs get
# buffers like every other port.
set chain_ends [get_cells scan_end_*]
unset_dont_touch $chain_ends
buffer_ports
set_dont_touch $chain_ends

# Repair removes buffers that it finds idle, and in one routed slice five input pins had lost
# theirs and met logic directly. The buffers at the pins are kept from repair.
set port_buffer_cells {}
foreach term [[ord::get_db_block] getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend port_buffer_cells [get_cells [$inst getName]]
    }
  }
}
puts "port buffers kept from repair: [llength $port_buffer_cells]"
set_dont_touch $port_buffer_cells
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup
detailed_placement
check_placement -verbose -report_file_name $build_dir/place.check.rpt

# Vt mix
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_share [expr {100.0 * $slvt / $cells}]
puts [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt $slvt_share]
if {$slvt_share > $max_slvt_percent} {
  fail [format "SLVT share %.1f%% is over %.0f%%" $slvt_share $max_slvt_percent]
}

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build_dir/place.paths.rpt

# worst paths by kind: into the level, inside it and out of it
foreach {kind from to} [list input [all_inputs -no_clocks] [all_registers] \
                             internal [all_registers] [all_registers] \
                             output [all_registers] [all_outputs]] {
  report_checks -path_delay max -from $from -to $to -group_path_count 3 -fields {slew cap fanout} -digits 1 > $build_dir/place.paths.$kind.rpt
  set worst [lindex [find_timing_paths -path_delay max -from $from -to $to] 0]
  puts [format "worst %s path: %.1f ps" $kind [expr {[$worst slack] * 1e12}]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/place.electrical.rpt

save_stage place
write_def $build_dir/place.def
write_verilog $build_dir/place.v
