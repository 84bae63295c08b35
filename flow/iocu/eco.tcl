# Top-level ECO on the routed database: last repairs, incremental routing, fill and the final database

source flow/iocu/settings.tcl
source tools/layout_hooks.tcl
set out_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $out_dir/route.odb
source flow/iocu/common.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $signal_layers
source flow/iocu/clock_checks.tcl
set partitions [dict keys $partition_taps]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

proc report_state {when} {
  puts "ECO, $when:"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# state on the routes, timed as in the routing stage
extract_parasitics -ext_model_file $rules -for_timing
with_output_to_variable untimed {report_worst_slack -max}
set ::clock_tree_built 1
read_constraints $output_flow_margin
set_propagated_clock [all_clocks]
stand_in_placed_views $partitions [partitions_with_trees $partitions]
report_state "routed database, limits of the constraints"

# The repairs hold slews to a tighter limit than the constraints, and keep a share of each
# capacitance limit, so that a driver that moves in the last round leaves ports and long nets
# within the constraints' own limits.
set_max_transition $eco_max_transition [current_design]
report_state "routed database, limits of the ECO"

# repairs, routed and extracted again round by round
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_routed_eco $hold_margin $rules $eco_setup_margin $eco_cap_margin
set_dont_use $::env(DONT_USE)
report_state "after the repairs, limits of the ECO"
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} > $out_dir/eco.paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 >> $out_dir/eco.paths.rpt

# The check lists every violation that is left in its report.
check_routes $out_dir/eco.drc.rpt
set file [open $out_dir/eco.drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "ECO route: $violations violations left"
if {$violations > 0} {
  error "the ECO's routing leaves $violations violations ($out_dir/eco.drc.rpt)"
}

# Each Vt has its own fillers, since a gap takes the implant of the cells beside it.
set fillers {}
foreach vt $::env(VT_TAGS) {
  foreach cell $filler_cells {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v
