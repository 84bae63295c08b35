# Clock arrivals of the whole hierarchy at one corner: H-tree taps, insertion delay and skew

# H-tree taps
# A tap is the input of the last H-tree buffer of each branch: one for each
# partition and one for the top's own tree. Balance chains behind a tap
# belong to its branch, not to the H-tree.
set tree_taps {htree_leaf_u_slice0/A htree_leaf_u_slice1/A htree_leaf_u_slice2/A htree_leaf_u_slice3/A
  htree_tap_u_order/A htree_tap_top/A}
set tree_clock clk

set max_tap_spread 20.0
set max_insertion 600.0
set max_skew 100.0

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

proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e9} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $time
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
}

set status [catch {
  set build [setting BUILD build]
  set corner [setting CORNER]
  if {$corner ni {slow fast}} {
    error "CORNER is $corner, not slow or fast"
  }
  set platform_dir [setting PLATFORM_DIR]
  set no_spef [expr {[info exists ::env(NO_SPEF)] && $::env(NO_SPEF) eq "1"}]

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

  # netlists and parasitics
  foreach level {iocu_slice iocu_order iocu} {
    read_verilog [readable $build/$level/final.v]
  }
  link_design -hier iocu
  foreach {instance level} $partitions {
    if {[llength [get_cells -quiet $instance/*]] == 0} {
      error "$instance links as an empty box, not as the netlist of $level"
    }
  }
  if {$no_spef} {
    result "" "WARNING: NO_SPEF=1, a development run without parasitics; no figure below is a sign-off arrival"
  } else {
    read_parasitics $build $corner
  }

  # constraints
  # Arrivals are taken without the OCV derates, so that early and late agree
  # and the skew is the tree's own.
  set ::clock_tree_built 1
  read_sdc [readable constraints/iocu_func.sdc]
  set_propagated_clock [all_clocks]
  unset_timing_derate
  result "" "clock arrivals at the $corner corner, propagated clocks, no derates, in ps"

  # H-tree taps
  set taps {}
  foreach name $tree_taps {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "no tap pin $name"
    }
    set time [arrival $pin]
    dict set taps $name $time
    result "" [format "tap %s: %.1f ps" $name $time]
  }

  set times [dict values $taps]
  set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  result [expr {$spread <= $max_tap_spread ? "PASS" : "MISS"}] \
    [format "H-tree tap spread: %.1f ps over %d taps, limit %.0f ps" $spread [dict size $taps] $max_tap_spread]

  # registers of every level
  # Flops and memories count, latches do not.
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set earliest ""
    set latest ""
    set count 0
    set levels {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set time [arrival $pin]
      set pin_name [get_full_name $pin]
      if {$earliest eq "" || $time < [lindex $earliest 0]} {
        set earliest [list $time $pin_name]
      }
      if {$latest eq "" || $time > [lindex $latest 0]} {
        set latest [list $time $pin_name]
      }
      incr count
      set owner top
      foreach {instance level} $partitions {
        if {[string match $instance/* $pin_name]} {
          set owner $instance
          break
        }
      }
      if {![dict exists $levels $owner]} {
        dict set levels $owner [list $time $time 0 0.0]
      }
      lassign [dict get $levels $owner] low high number sum
      dict set levels $owner [list [expr {min($low, $time)}] [expr {max($high, $time)}] [incr number] \
        [expr {$sum + $time}]]
    }
    if {$count == 0} {
      error "no register clock pins on clock $name"
    }
    dict for {owner figures} $levels {
      lassign $figures low high number sum
      result "" [format "registers of %s on %s: %.1f to %.1f ps, mean %.1f ps, over %d" $owner $name $low $high \
        [expr {$sum / $number}] $number]
    }
    set insertion [lindex $latest 0]
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    result [expr {$insertion <= $max_insertion ? "PASS" : "MISS"}] \
      [format "insertion delay %s: %.1f ps at %s, limit %.0f ps" $name $insertion [lindex $latest 1] $max_insertion]
    result [expr {$skew <= $max_skew ? "PASS" : "MISS"}] \
      [format "skew %s: %.1f ps (%.1f to %.1f ps over %d registers, earliest %s), limit %.0f ps" \
        $name $skew [lindex $earliest 0] $insertion $count [lindex $earliest 1] $max_skew]
  }
} message]

if {$status} {
  result "" "CHECK FAILED: clock report could not run: $message"
} elseif {$missed > 0} {
  result "" "CHECK FAILED: $missed [expr {$missed == 1 ? "clock figure misses its" : "clock figures miss their"}] limit at the $corner corner"
} else {
  result "" "clock report at the $corner corner: every figure within its limit"
}

if {[info exists ::env(REPORT_FILE)] && $::env(REPORT_FILE) ne ""} {
  file mkdir [file dirname $::env(REPORT_FILE)]
  set file [open $::env(REPORT_FILE) w]
  puts $file [join $results \n]
  close $file
}
exit [expr {$status || $missed > 0 ? 1 : 0}]
