# Parasitics and timing of the routed top at one corner, whose libraries are the only ones read

source flow/iocu/settings.tcl
set out_dir $::env(BUILD_DIR)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)
read_db $out_dir/final.odb
source flow/iocu/common.tcl
read_constraints
set_propagated_clock [all_clocks]

# The kit has one set of extraction rules, so both corners share the wires and differ in cells.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out_dir/final_$corner.spef
read_spef $out_dir/final_$corner.spef

# Port budgets count from the registers' mean clock arrival, so the constraints are read again
# once the tree has been timed.
with_output_to_variable untimed {report_worst_slack -max}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

source flow/iocu/clock_checks.tcl
set partitions [dict keys $partition_taps]
set balanced [partitions_with_trees $partitions]
stand_in_placed_views $partitions $balanced
check_clock_tree $partitions $balanced

report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -format full_clock_expanded > $out_dir/final_$corner.paths.rpt
report_checks -path_delay min -format full_clock_expanded >> $out_dir/final_$corner.paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/final_$corner.drv.rpt
