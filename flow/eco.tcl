# ECO on the routed database: last repairs, incremental routing, fill and the final database

source flow/setup.tcl
set repair_corners {slow fast}
set ::clock_tree_built 1
open_stage route
set_propagated_clock [all_clocks]
set rules $platform_dir/rcx_patterns.rules

proc report_state {when} {
  puts "ECO, $when:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# state on the routes
extract_parasitics -ext_model_file $rules -for_timing
report_state "routed database, limits of the constraints"

# The repairs hold slews to a tighter limit than the constraints, and keep a share of each
# capacitance limit, so that a driver that moves in the last round leaves ports and long nets
# within the constraints' own limits.
set_max_transition $eco_max_transition [current_design]
report_state "routed database, limits of the ECO"

# repairs, routed and extracted again round by round
repair_eco $eco_setup_margin $hold_margin $eco_cap_margin $rules
set drc_report $build_dir/eco.drc.rpt
check_route $drc_report
clear_violations $drc_report
check_route $drc_report
set file [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "ECO route: $violations violations left"
if {$violations > 0} {
  fail "the ECO's routing leaves $violations violations ($drc_report)"
}
extract_parasitics -ext_model_file $rules -for_timing
report_state "after the repairs, limits of the ECO"

# fill
# Each threshold voltage has its own implant, so every flavour needs its own fillers.
set fillers {}
foreach vt $::env(VT_TAGS) {
  foreach size {10 6 4 2 1} {
    lappend fillers DECAPx${size}_ASAP7_75t_$vt
  }
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# final reports on extracted wires, with the constraints' own limits
read_constraints
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $rules -for_timing
write_spef $build_dir/final.spef
report_state "final database, limits of the constraints"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build_dir/final.paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $build_dir/final.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/final.electrical.rpt
