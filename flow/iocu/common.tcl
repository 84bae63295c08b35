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
  set warnings [regexp -all -line {^\[?(WARNING|ERROR|Warning|Error)} $log]
  if {$warnings > 0} {
    error "$warnings warnings while reading $::env(SDC_FILE)"
  }
}
