# Top-level routing: global route, which must end without overflow, then detailed route

source flow/iocu/settings.tcl
source tools/layout_hooks.tcl
set out_dir $::env(BUILD_DIR)
set step $::env(ROUTE_STEP)
set_thread_count $::env(THREADS)

if {$step eq "global"} {
  read_db $out_dir/cts.odb
} else {
  read_db $out_dir/groute.odb
}
source flow/iocu/common.tcl
read_constraints $output_flow_margin
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $signal_layers
source flow/iocu/clock_checks.tcl
set partitions [dict keys $partition_taps]

# global route
# The route must end without overflow, or the stage stops before detailed routing.
proc route_globally {out_dir} {
  # The router writes no congestion report when nothing overflows, so an old one must not stay.
  file delete -force $out_dir/groute.congestion.rpt
  utl::redirectStringBegin
  set status [catch {global_route -congestion_report_file $out_dir/groute.congestion.rpt -allow_congestion \
    -verbose} result]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$status} {
    error "global route: $result"
  }
  if {![regexp {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow]} {
    error "no overflow figure in the global route report"
  }
  puts "global route overflow: $overflow tracks"
  write_guides $out_dir/groute.guide
  if {$overflow > 0} {
    error "global route leaves $overflow tracks of overflow, so detailed routing does not start"
  }
}

proc report_timing_summary {} {
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}

if {$step eq "global"} {
  foreach {layers adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  route_globally $out_dir

  # Port budgets count from the registers' mean clock arrival, so the constraints are read again
  # once the tree has been timed on the global routes.
  estimate_parasitics -global_routing
  with_output_to_variable untimed {report_worst_slack -max}
  set ::clock_tree_built 1
  read_constraints $output_flow_margin
  set_propagated_clock [all_clocks]
  stand_in_placed_views $partitions [partitions_with_trees $partitions]
  report_timing_summary

  # repair on global routes
  # The clock nets' routes add skew that the placement estimate did not show, and hold misses
  # grow with it. As after the tree, setup repair only sizes cells and no cell is placed again,
  # and the changed cells are routed globally once more.
  repair_setup_by_sizing
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_hold_in_place $hold_margin
  set_dont_use $::env(DONT_USE)
  detailed_placement
  check_placement -verbose
  route_globally $out_dir

  estimate_parasitics -global_routing
  report_timing_summary
  report_checks -path_delay max -scenes slow -format full_clock_expanded > $out_dir/groute.paths.rpt
  report_checks -path_delay min -scenes fast -format full_clock_expanded >> $out_dir/groute.paths.rpt
  write_db $out_dir/groute.odb
  exit
}

# detailed route
read_guides $out_dir/groute.guide
detailed_route -output_drc $out_dir/route.drc.rpt

# repair on the routes
# Hold misses grow again once the clock nets are routed in detail (34 ps at the fast corner in
# the first routed run), so timing is repaired on the extracted routes before the rows are
# filled. The port budgets and the partitions' stand-ins are set as in the earlier stages.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing
with_output_to_variable untimed {report_worst_slack -max}
set ::clock_tree_built 1
read_constraints $output_flow_margin
set_propagated_clock [all_clocks]
stand_in_placed_views $partitions [partitions_with_trees $partitions]
report_timing_summary
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_routed_design $hold_margin $rules
set_dont_use $::env(DONT_USE)
report_timing_summary

# The check lists every violation that is left in its report.
check_routes $out_dir/route.drc.rpt
set file [open $out_dir/route.drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "detailed route: $violations violations left"
if {$violations > 0} {
  error "detailed route leaves $violations violations ($out_dir/route.drc.rpt)"
}
write_db $out_dir/route.odb
