# Libraries and constraints, read by every top-level stage

# Stages from the clock tree on time the fast corner as well, when its libraries are named.
if {[info exists ::env(FAST_LIB_FILES)]} {
  define_corners slow fast
  foreach lib [concat $::env(LIB_FILES) $::env(IOCU_BLOCK_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIB_FILES) $::env(IOCU_FAST_BLOCK_LIBS)] {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib [concat $::env(LIB_FILES) $::env(IOCU_BLOCK_LIBS)] {
    read_liberty $lib
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# A constraint that matches nothing only warns, so any warning stops the stage.
# The repair stages pass an output margin (ps), which a run-time copy of the constraints
# adds to every output budget of the core clock.
proc read_constraints {{output_margin 0}} {
  set sdc $::env(SDC_FILE)
  if {$output_margin != 0} {
    set sdc [sdc_with_output_margin $sdc $output_margin]
  }
  utl::redirectStringBegin
  set status [catch {read_sdc $sdc} result]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$status} {
    error "constraints: $result"
  }
  # STA-3793 notes that case analysis ties the partitions' scan inputs low.
  set warnings 0
  foreach line [split $log \n] {
    if {[regexp {^\[?(WARNING|ERROR|Warning|Error)} $line] && ![string match "*STA-3793*" $line]} {
      incr warnings
    }
  }
  if {$warnings > 0} {
    error "$warnings warnings while reading $::env(SDC_FILE)"
  }
  free_scan_ports
}

proc sdc_with_output_margin {sdc margin} {
  set source [open $sdc]
  set text [read $source]
  close $source
  set pattern {^(set_output_delay \{\*\}\$core -max )(\d+)( .*)$}
  set lines {}
  set changed 0
  foreach line [split $text \n] {
    if {[regexp $pattern $line -> head budget tail] && ![string match "*scan_out*" $tail]} {
      set line "$head[expr {$budget + $margin}]$tail"
      incr changed
    }
    lappend lines $line
  }
  if {$changed == 0} {
    error "no output budget of the core clock found in $sdc"
  }
  set copy $::env(BUILD_DIR)/[file rootname [file tail $sdc]]_flow.sdc
  set file [open $copy w]
  puts -nonewline $file [join $lines \n]
  close $file
  puts "constraints: $changed output budgets $margin ps tighter in $copy"
  return $copy
}

# The functional constraints hold scan_en and scan_mode by case analysis, and
# repair leaves a constant net alone, so their trees and the clock gates' test
# pins would keep any slew. The flow frees them. Sign-off holds them in every
# mode, so the flow lets them change at the clock edge, and their trees only
# need to settle within the cycle.
proc free_scan_ports {} {
  set ports [get_ports -quiet {scan_en scan_mode}]
  unset_case_analysis $ports
  set_input_delay 0 -clock [get_clocks clk] $ports
  # The scan outputs move only in shift, at a tenth of the clock rate, and the
  # shift mode's constraints time them there.
  set_false_path -to [get_ports scan_out*]
}
