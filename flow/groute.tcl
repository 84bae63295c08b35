# Global route, with repair on the routed estimate

source flow/setup.tcl
set repair_corners {slow fast}
set ::clock_tree_built 1
open_stage cts
set_propagated_clock [all_clocks]

# Without -allow_congestion the route stops the stage on any overflow, so
# detailed routing never starts on a congested design.
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -congestion_report_file $build_dir/groute.congestion.rpt -verbose

estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -congestion_report_file $build_dir/groute.congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build_dir/groute.paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $build_dir/groute.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/groute.electrical.rpt
save_stage groute
