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

# From the clock tree on, stages that repair hold load the fast corner too,
# because a repair at the slow corner alone left hold misses at the fast one.
proc read_libraries {} {
  if {[info exists ::repair_corners] && [llength $::repair_corners] > 1} {
    define_corners {*}$::repair_corners
    foreach corner $::repair_corners lib_files [list $::env(LIB_FILES) $::env(FAST_LIB_FILES)] {
      foreach lib $lib_files {
        read_liberty -corner $corner $lib
      }
      foreach macro $::env(MACROS) {
        read_liberty -corner $corner $::platform_dir/lib/NLDM/$macro.lib
      }
    }
    return
  }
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
# The fast corner's libraries lack a few arcs of the slow ones (STA-1122),
# which says nothing about the constraints and is let through.
proc read_constraints {} {
  utl::redirectStringBegin
  set status [catch {read_sdc $::env(SDC_FILE)} result]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$status} {
    fail "constraints: $result"
  }
  set warnings 0
  foreach line [split $log \n] {
    if {[regexp {^\[?(WARNING|ERROR|Warning|Error)} $line] && ![string match "*STA-1122*" $line]} {
      incr warnings
    }
  }
  puts "constraints: $::env(SDC_FILE), $warnings warnings"
  if {$warnings > 0} {
    fail "$warnings warnings while reading $::env(SDC_FILE)"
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
}

proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  set warnings 0
  foreach line [split $log \n] {
    if {[regexp {^\[?(WARNING|Warning)} $line] && ![string match "*STA-1122*" $line]} {
      incr warnings
    }
  }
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
