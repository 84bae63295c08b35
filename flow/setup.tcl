# Shared by every layout stage: settings, libraries and the strict reading of constraints

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
source flow/$level.tcl
source tools/layout_steps.tcl

# limit of the requirements, at every level
set max_slvt_percent 28

proc fail {message} {
  puts "FLOW FAILED: $message"
  exit 1
}

proc read_libraries {} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  foreach macro $::env(MACROS) {
    read_liberty $::platform_dir/lib/NLDM/$macro.lib
  }
}

proc read_layouts {} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(VT_TAGS) {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::env(MACROS) {
    read_lef $::platform_dir/lef/$macro.lef
  }
}

# Every warning that the SDC raises fails the stage, because a constraint that
# matches nothing only warns and would silently leave paths unconstrained.
proc read_constraints {} {
  utl::redirectStringBegin
  set status [catch {read_sdc $::env(SDC_FILE)} result]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$status} {
    fail "constraints: $result"
  }
  set warnings [regexp -all -line {^\[?(WARNING|ERROR|Warning|Error)} $log]
  puts "constraints: $::env(SDC_FILE), $warnings warnings"
  if {$warnings > 0} {
    fail "$warnings warnings while reading $::env(SDC_FILE)"
  }
}

proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  set warnings [regexp -all -line {^\[?(WARNING|Warning)} $log]
  if {$warnings > 0} {
    fail "check_setup found $warnings kinds of gaps in the constraints"
  }
}

proc set_layout_rules {} {
  source $::platform_dir/setRC.tcl
  set_dont_use $::env(DONT_USE)
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc open_stage {previous} {
  read_libraries
  read_db $::build_dir/$previous.odb
  read_constraints
  set_layout_rules
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
}
