# Abstract and timing view of one routed partition, one corner a session

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach macro $::env(MACROS) {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}
read_db $build_dir/final.odb

# The view leaves out the input driving cell, since the top drives these pins with its own
# cells and the driver's delay would otherwise sit in every arc. It also leaves scan_mode free:
# held at 0, it makes scan_out a constant, so the view gave scan_out no arc and the top's lockup
# latches behind it were unconstrained in both modes. The top holds scan_mode by its own modes.
set source [open $::env(SDC_FILE)]
set view_sdc [open $build_dir/view_$corner.sdc w]
foreach line [split [read $source] \n] {
  set line [string trim $line]
  if {![string match "set_driving_cell *" $line] \
      && ![string match "set_case_analysis * \\\[get_ports scan_mode\\\]" $line]} {
    puts $view_sdc $line
  }
}
close $source
close $view_sdc
set ::clock_tree_built 1
read_sdc $build_dir/view_$corner.sdc
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_spef $build_dir/final.spef
write_timing_model -library_name ${level}_$corner $build_dir/view_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/abstract.lef
  # The top names a LEF library after its file, so two files called abstract.lef clash there.
  # The top reads this copy, named by level, and sign-off reads abstract.lef.
  file copy -force $build_dir/abstract.lef $build_dir/$level.lef
}
