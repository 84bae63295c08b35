# Detailed route, fill and the final database

source flow/setup.tcl
set repair_corners {slow fast}
set ::clock_tree_built 1
open_stage groute
set_propagated_clock [all_clocks]

# nets named in the router's report
proc violating_nets {report} {
  set nets {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> name] && $name ni {VDD VSS} && $name ni $nets} {
        lappend nets $name
      }
    }
  }
  close $file
  return $nets
}

proc clear_violations {report} {
  for {set round 1} {$round <= 3} {incr round} {
    set nets [violating_nets $report]
    if {[llength $nets] == 0} {
      return
    }
    puts "route round $round: [llength $nets] nets with violations routed again"
    reroute_first $nets $report
  }
}

set drc_report $build_dir/route.drc.rpt
route_detail $drc_report
clear_violations $drc_report
repair_after_route $hold_margin $platform_dir/rcx_patterns.rules
check_route $drc_report
clear_violations $drc_report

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

# final reports on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build_dir/route.paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $build_dir/route.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/route.electrical.rpt
