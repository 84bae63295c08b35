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
proc read_constraints {} {
  utl::redirectStringBegin
  set status [catch {read_sdc $::env(SDC_FILE)} result]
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
