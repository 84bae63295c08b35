# Libraries and constraints, read by every top-level stage

foreach lib [concat $::env(LIB_FILES) $::env(IOCU_BLOCK_LIBS)] {
  read_liberty $lib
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
