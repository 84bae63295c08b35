# Abstract and timing view of the routed top, one corner a session

set out_dir $::env(BUILD_DIR)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)
read_db $out_dir/final.odb
source flow/iocu/common.tcl
read_spef $::env(SPEF_FILE)

# The view's constraints leave out the driving cell and the hold on scan_mode, as the
# partitions' views do, so that the integrator's own drivers and modes apply.
set source [open $::env(SDC_FILE)]
set view_sdc [open $out_dir/view_$corner.sdc w]
foreach line [split [read $source] \n] {
  set line [string trim $line]
  if {![string match "set_driving_cell *" $line] \
      && ![string match "set_case_analysis * \\\[get_ports scan_mode\\\]" $line]} {
    puts $view_sdc $line
  }
}
close $source
close $view_sdc

# Port budgets count from the registers' mean clock arrival, so the constraints are read
# after the parasitics.
set ::clock_tree_built 1
read_sdc $out_dir/view_$corner.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name iocu_$corner $out_dir/view_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/abstract.lef
}
