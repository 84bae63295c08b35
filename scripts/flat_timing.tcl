# Flat timing of the whole hierarchy in one mode at one corner

set partitions {u_slice0 iocu_slice u_slice1 iocu_slice u_slice2 iocu_slice u_slice3 iocu_slice u_order iocu_order}
set memories {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64}

set results {}
set missed 0

proc result {passed line} {
  if {$passed eq "MISS"} {
    incr ::missed
  }
  set text [string trim "$passed $line"]
  puts $text
  lappend ::results $text
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "the environment gives no $name"
  }
  return $default
}

proc readable {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

# Worst path of a kind, as {slack startpoint endpoint}, or {} where the timer
# finds no constrained path.
proc worst {delay args} {
  set worst {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      error "unreadable slack '$slack'"
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

# Hold buffers (the kit's HB cells) on the worst hold path from one group of
# registers to another, as a count and the first few names.
proc hold_buffers {args} {
  set paths [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return ""
  }
  set path [lindex $paths 0]
  set buffers {}
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell eq ""} {
      continue
    }
    if {[string match HB* [get_property $cell ref_name]]} {
      dict set buffers [get_full_name $cell] 1
    }
  }
  set names [dict keys $buffers]
  set text [format "%d hold buffers" [llength $names]]
  if {[llength $names] > 0} {
    append text ", [join [lrange $names 0 2] {, }][expr {[llength $names] > 3 ? ", ..." : ""}]"
  }
  return [format "%s -> %s, %s" [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] $text]
}

proc figure {worst} {
  return [expr {$worst eq "" ? "none" : [format "%.1f" [lindex $worst 0]]}]
}

proc judge {worst} {
  if {$worst ne "" && [lindex $worst 0] < 0} {
    incr ::missed
    return "MISS"
  }
  return ""
}

# The top's SPEF and each partition's below its instance. A net of the file
# that the netlist lacks only warns, so the warnings are counted.
proc read_parasitics {build corner} {
  set files [list "" $build/iocu/[setting SPEF_NAME final_$corner.spef]]
  foreach {instance level} $::partitions {
    lappend files $instance $build/$level/[setting PARTITION_SPEF_NAME final_$corner.spef]
  }
  set mismatches 0
  foreach {instance file} $files {
    readable $file
    utl::redirectStringBegin
    set status [catch {
      if {$instance eq ""} {
        read_spef $file
      } else {
        read_spef -path $instance $file
      }
    } message]
    set log [utl::redirectStringEnd]
    if {$status} {
      error "read_spef $file: $message"
    }
    incr mismatches [regexp -all -line {^\[WARNING} $log]
  }
  result [expr {$mismatches == 0 ? "PASS" : "MISS"}] "SPEF warnings while reading: $mismatches, none allowed"

  # Drivers of nets without loads have no parasitics either, so only loaded nets count.
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} {
    error "cannot read the parasitic annotation report"
  }
  set drivers {}
  set listing 0
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set listing 1
    } elseif {[regexp {^Found} $line]} {
      set listing 0
    } elseif {$listing && [string trim $line] ne ""} {
      lappend drivers [string trim $line]
    }
  }
  if {[llength $drivers] != $listed} {
    error "the annotation report lists [llength $drivers] of $listed unannotated drivers"
  }
  set loaded {}
  foreach name $drivers {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "unannotated driver $name is neither a pin nor a port"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
      lappend loaded $name
    }
  }
  set owners {}
  foreach name $loaded {
    set owner top
    foreach {instance level} $::partitions {
      if {[string match $instance/* $name]} {
        set owner $instance
        break
      }
    }
    dict incr owners $owner
  }
  result [expr {[llength $loaded] == 0 ? "PASS" : "MISS"}] \
    "loaded nets without parasitics: [llength $loaded][expr {[llength $loaded] ? " ($owners), first [lrange $loaded 0 2]" : ""}], none allowed"
  return $files
}

set status [catch {
  set build [setting BUILD build]
  set corner [setting CORNER]
  set mode [setting MODE]
  if {$corner ni {slow fast}} {
    error "CORNER is $corner, not slow or fast"
  }
  if {$mode ni {func shift}} {
    error "MODE is $mode, not func or shift"
  }
  set platform_dir [setting PLATFORM_DIR]
  set no_spef [expr {[info exists ::env(NO_SPEF)] && $::env(NO_SPEF) eq "1"}]
  set ideal [expr {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS) eq "1"}]
  if {$ideal && !$no_spef} {
    error "IDEAL_CLOCKS is only for development runs with NO_SPEF=1"
  }

  # libraries
  # The cell libraries go first, because the first Liberty read sets the time
  # unit and the memories' files are in ns.
  read_lef [readable $platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach vt [setting VT_TAGS] {
    read_lef [readable $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  foreach memory $memories {
    read_lef [readable $platform_dir/lef/$memory.lef]
  }
  foreach lib [setting LIB_FILES] {
    read_liberty [readable $lib]
  }
  foreach memory $memories {
    read_liberty [readable $platform_dir/lib/NLDM/$memory.lib]
  }

  # netlists
  # read_spef -path needs the module hierarchy kept.
  foreach level {iocu_slice iocu_order iocu} {
    read_verilog [readable $build/$level/final.v]
  }
  link_design -hier iocu
  foreach {instance level} $partitions {
    set cells [llength [get_cells -quiet $instance/*]]
    if {$cells == 0} {
      error "$instance links as an empty box, not as the netlist of $level"
    }
  }

  # parasitics
  if {$no_spef} {
    result "" "WARNING: NO_SPEF=1, a development run without parasitics; no figure below is sign-off timing"
  } else {
    set spef_files [read_parasitics $build $corner]
  }

  # constraints
  set ::clock_tree_built [expr {!$ideal}]
  read_sdc [readable constraints/iocu_$mode.sdc]
  if {$ideal} {
    result "" "WARNING: IDEAL_CLOCKS=1, clocks left ideal because the netlists have no clock tree"
  } else {
    set_propagated_clock [all_clocks]
  }
  # The port loads that the SDC sets are timed only once the SPEF is read after them.
  if {!$no_spef} {
    read_spef [lindex $spef_files 1]
  }
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  # The memories have a typical view only, so they get 10% as in the partitions' constraints.
  # MEMORY_SCALE=corner estimates them at the corner instead: their delays and setup checks are
  # scaled by the kit's own spread of a flop's clock-to-output (DFFHQNx1 89.0, 59.7 and 42.5 ps
  # at SS, TT and FF), with the 5% of OCV on top. Hold checks keep their typical value.
  set memory_scale [setting MEMORY_SCALE typical]
  if {$memory_scale ni {typical corner}} {
    error "MEMORY_SCALE is $memory_scale, not typical or corner"
  }
  set scale [expr {$memory_scale eq "typical" ? 1.0 : ($corner eq "slow" ? 89.0 / 59.7 : 42.5 / 59.7)}]
  foreach memory $memories {
    set cells [get_lib_cells */$memory]
    if {$memory_scale eq "typical"} {
      set_timing_derate -early 0.90 -cell_delay $cells
      set_timing_derate -late 1.10 -cell_delay $cells
    } else {
      set_timing_derate -early [expr {0.95 * $scale}] -cell_delay $cells
      set_timing_derate -late [expr {1.05 * $scale}] -cell_delay $cells
      if {$corner eq "slow"} {
        set_timing_derate -late $scale -cell_check $cells
      }
    }
  }

  # registers by level
  set registers {}
  foreach {instance level} $partitions {
    dict set registers $instance {}
  }
  dict set registers top {}
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    set owner top
    foreach {instance level} $partitions {
      if {[string match $instance/* $name]} {
        set owner $instance
        break
      }
    }
    dict lappend registers $owner $cell
  }
  dict for {owner cells} $registers {
    if {[llength $cells] == 0} {
      error "no registers found in $owner"
    }
  }

  result "" "flat timing, mode $mode, corner $corner, [expr {$ideal ? "ideal" : "propagated"}] clocks, slack in ps"

  # whole design
  foreach {kind delay} {setup max hold min} {
    set path [worst $delay]
    if {$path eq ""} {
      error "no constrained $kind path found in the design"
    }
    result "" [string trim [format "%s worst %s: %s ps, %s -> %s" [judge $path] $kind [figure $path] \
      [lindex $path 1] [lindex $path 2]]]
  }

  # memory paths
  set memory_cells [get_cells -hierarchical -quiet -filter "ref_name =~ fake*"]
  if {[llength $memory_cells] == 0} {
    error "no memory instances found"
  }
  result "" [format "memory paths (%d memories, delays scaled by %.3f): slack in ps" [llength $memory_cells] $scale]
  foreach {kind delay} {setup max hold min} {
    foreach side {-from -to} {
      set path [worst $delay $side $memory_cells]
      if {$path eq ""} {
        error "no constrained $kind path $side a memory"
      }
      result "" [string trim [format "%s %s %s memory: %s ps, %s -> %s" [judge $path] $kind \
        [string range $side 1 end] [figure $path] [lindex $path 1] [lindex $path 2]]]
    }
  }

  # scan ports
  # In shift, each chain's pins must be timed against the clock of the chain's own registers,
  # and no exception between the clocks may cover them. Functional mode holds scan_mode low,
  # which leaves these pins constant.
  set scan_ports [expr {$mode eq "shift" ? [concat [get_ports scan_in*] [get_ports scan_out*]] : {}}]
  if {$mode eq "shift"} {
    if {[llength $scan_ports] == 0} {
      error "no scan ports found"
    }
    result "" [format "%-12s %-10s %-10s %12s %12s" port launch capture setup hold]
  }
  foreach port $scan_ports {
    set name [get_full_name $port]
    set side [expr {[string match scan_in* $name] ? "-from" : "-to"}]
    set paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 $side $port]
    if {[llength $paths] == 0} {
      result MISS "$name: no constrained path"
      continue
    }
    set path [lindex $paths 0]
    set launch [get_full_name [get_property $path startpoint_clock]]
    set capture [get_full_name [get_property $path endpoint_clock]]
    set setup [worst max $side $port]
    set hold [worst min $side $port]
    set note [string trim "[judge $setup] [judge $hold]"]
    if {$launch ne $capture} {
      incr missed
      set note [string trim "$note MISS: timed from $launch to $capture"]
    }
    result "" [string trimright [format "%-12s %-10s %-10s %12s %12s  %s" $name $launch $capture \
      [figure $setup] [figure $hold] $note]]
  }

  # level to level
  set groups {}
  set owners [dict keys $registers]
  foreach from $owners {
    foreach to $owners {
      if {$from ne $to} {
        lappend groups $from $to
      }
    }
  }
  result "" [format "%-10s %-10s %12s %12s  %s" from to setup hold note]
  set hold_paths {}
  foreach {from to} $groups {
    set launch [dict get $registers $from]
    set capture [dict get $registers $to]
    set setup [worst max -from $launch -to $capture]
    set hold [worst min -from $launch -to $capture]
    set note ""
    if {$setup eq "" && $hold eq ""} {
      # A group without constrained paths is told apart from one whose paths are left untimed.
      set loose [find_timing_paths -path_delay max -unconstrained -group_path_count 1 -from $launch -to $capture]
      if {[llength $loose] > 0} {
        incr missed
        set note "MISS: unconstrained paths, e.g. [get_full_name [get_property [lindex $loose 0] startpoint]]"
      } else {
        set note "no path between these registers"
      }
    } else {
      set setup_mark [judge $setup]
      set hold_mark [judge $hold]
      if {$setup_mark ne ""} {
        set note "MISS setup at [lindex $setup 2]"
      }
      if {$hold_mark ne ""} {
        set note [string trim "$note MISS hold at [lindex $hold 2]"]
      }
    }
    result "" [string trimright [format "%-10s %-10s %12s %12s  %s" $from $to [figure $setup] [figure $hold] $note]]
    if {$hold ne ""} {
      lappend hold_paths "$from -> $to: [hold_buffers -from $launch -to $capture]"
    }
  }
  result "" "worst hold path of each pair, with the hold buffers on it"
  foreach line $hold_paths {
    result "" "  $line"
  }
} message]

if {$status} {
  result "" "CHECK FAILED: flat timing could not run: $message"
} elseif {$missed > 0} {
  result "" "CHECK FAILED: $missed [expr {$missed == 1 ? "figure misses its" : "figures miss their"}] limit in mode $mode at the $corner corner"
} else {
  result "" "flat timing of mode $mode, corner $corner: every figure within its limit"
}

if {[info exists ::env(REPORT_FILE)] && $::env(REPORT_FILE) ne ""} {
  file mkdir [file dirname $::env(REPORT_FILE)]
  set file [open $::env(REPORT_FILE) w]
  puts $file [join $results \n]
  close $file
}
exit [expr {$status || $missed > 0 ? 1 : 0}]
