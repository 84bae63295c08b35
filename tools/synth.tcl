# Synthesis of one level, run by make from the repository root

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set_thread_count $::env(THREADS)

# libraries
read_liberty -dont_use $::env(DONT_USE) {*}$::env(LIB_FILES)

# Macros are read last because the first file sets the time unit (ps for the cells, ns for the memories).
foreach lib [concat $::env(MACRO_LIB_FILES) $::env(BLOCK_LIB_FILES)] {
  read_liberty $lib
}

# design rules
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# sources
set blackboxes {}
foreach name $::env(BLACKBOXES) {
  lappend blackboxes -blackbox $name
}
read_rtl -top $level {*}$blackboxes {*}$::env(RTL_FILES)

# constraints
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $out_dir/stages

# results
report_results > $out_dir/synth.timing.rpt
report_checks -path_count 10 > $out_dir/synth.paths.rpt
write_netlist $out_dir/synth.v
report_cell_usage -flat > $out_dir/synth.cells.rpt

# Vt mix, held to the limit of 28% SLVT cells at every level
set cells 0
set slvt 0
set counts [open $out_dir/synth.cells.rpt]
foreach line [split [read $counts] "\n"] {
  if {[regexp {^\s*(\d+)\s+[\d.]+\s+(\S+_ASAP7_75t_(\S+))$} $line -> count cell vt]} {
    incr cells $count
    if {$vt eq "SL"} {
      incr slvt $count
    }
  }
}
close $counts
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
puts [format "Vt mix: %d cells, %d SLVT (%.1f%%)" $cells $slvt $share]
if {$share > 28.0} {
  puts "synthesis: SLVT share over 28%"
  exit 1
}
