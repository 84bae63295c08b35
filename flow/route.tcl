# Detailed route, with repair on the extracted routes

source flow/setup.tcl
set repair_corners {slow fast}
set ::clock_tree_built 1
open_stage groute
set_propagated_clock [all_clocks]

set drc_report $build_dir/route.drc.rpt
route_detail $drc_report
clear_violations $drc_report
repair_after_route $hold_margin $platform_dir/rcx_patterns.rules
check_route $drc_report
clear_violations $drc_report

save_stage route
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
