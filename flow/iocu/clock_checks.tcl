# Clock arrivals, the partitions' tree latencies and the clock tree checks, for cts and route

set partition_taps {u_slice0 leaf_u_slice0 u_slice1 leaf_u_slice1 u_slice2 leaf_u_slice2
  u_slice3 leaf_u_slice3 u_order tap_u_order}

proc corners {} {
  return [lmap scene [sta::scenes] {$scene name}]
}

# report_arrival prints "(clk ^) r early:late" for the rising edge of clk.
proc arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  set at [string first "(clk ^) r " $text]
  if {$at < 0 || [scan [string range $text [expr {$at + 10}] end] %f:%f early late] != 2} {
    error "no arrival of clk at [get_full_name $pin] in $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

# A partition's own tree latency is the middle of the min_ and max_clock_tree_path of its clock
# pin in its view, at the sharpest input slew of the table, since the taps are driven hard.
proc view_latency {name corner} {
  set master [get_property [get_lib_cells -of_objects [get_cells $name]] name]
  set libs [expr {$corner eq "fast" && [info exists ::env(IOCU_FAST_BLOCK_LIBS)] ? \
    $::env(IOCU_FAST_BLOCK_LIBS) : $::env(IOCU_BLOCK_LIBS)}]
  foreach lib $libs {
    set file [open $lib]
    set text [read $file]
    close $file
    if {![regexp "library\\s*\\(\"?${master}_" $text]} {
      continue
    }
    set start [string first {pin("clk")} $text]
    set end [string first {pin(} $text [expr {$start + 5}]]
    set group [string range $text $start $end]
    set latencies {}
    foreach kind {min max} {
      set pattern [string map [list KIND $kind] {KIND_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([-0-9.eE+]+)}]
      if {$start < 0 || ![regexp $pattern $group -> latency]} {
        error "no ${kind}_clock_tree_path on the clk pin of $lib"
      }
      lappend latencies $latency
    }
    return [expr {([lindex $latencies 0] + [lindex $latencies 1]) / 2.0}]
  }
  error "no $corner timing view of $master"
}

proc top_registers {} {
  set pins {}
  foreach pin [all_registers -clock_pins -rise_clock clk] {
    if {![get_property [$pin instance] is_macro]} {
      lappend pins $pin
    }
  }
  return $pins
}

# mean, least and largest arrival at the top's own registers
proc top_insertion {corner} {
  set arrivals [lmap pin [top_registers] {arrival $pin $corner}]
  return [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

proc partition_insertion {name corner} {
  return [expr {[arrival [get_pins $name/clk] $corner] + [view_latency $name $corner]}]
}

# A view from a placed partition has no tree: its clock pin carries every register (3.6 pF on a
# slice), so the pin's arrival says nothing of the routed partition. Such partitions stay out of
# the balance.
proc partitions_with_trees {partitions} {
  set balanced {}
  foreach name $partitions {
    if {[view_latency $name [lindex [corners] 0]] > 0.0} {
      lappend balanced $name
    } else {
      puts "WARNING: the view of $name has no clock tree, so it is left out of the balance"
    }
  }
  return $balanced
}

# Until its routed view comes, a partition without a tree is timed as its tree is meant to be
# built, with its registers at the top's mean arrival. The tap's delay and the pin's slew are
# set to match, corner by corner.
proc stand_in_placed_views {partitions balanced} {
  global partition_taps placed_view_clock_slew
  foreach corner [corners] {
    lassign [top_insertion $corner] mean
    foreach name $partitions {
      if {$name in $balanced} {
        continue
      }
      set tap htree_[dict get $partition_taps $name]
      set delay [expr {$mean - [arrival [get_pins $tap/A] $corner]}]
      set_assigned_delay -cell -scene $corner -from [get_pins $tap/A] -to [get_pins $tap/Y] $delay
      set_assigned_delay -net -scene $corner -from [get_pins $tap/Y] -to [get_pins $name/clk] 0
      set_assigned_transition -scene $corner $placed_view_clock_slew [get_pins $name/clk]
    }
  }
}

# Tap arrivals must lie within the spread limit. Every register, the partitions' counted as
# pin arrival plus their view's tree, must see at most the insertion limit and lie within the
# skew limit of the others.
proc check_clock_tree {partitions balanced} {
  global partition_taps tap_spread_limit insertion_limit flat_skew_limit
  set taps [concat [dict values $partition_taps] tap_top]
  foreach corner [corners] {
    set arrivals {}
    foreach tap $taps {
      set value [arrival [get_pins htree_$tap/A] $corner]
      lappend arrivals $value
      puts [format "tap %-14s %-5s %7.1f ps" $tap $corner $value]
    }
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    puts [format "tap spread %s: %.1f ps" $corner $spread]
    if {$spread > $tap_spread_limit} {
      error "tap arrivals spread over $spread ps at the $corner corner"
    }

    lassign [top_insertion $corner] mean least most
    puts [format "top registers %s: mean %.1f, %.1f to %.1f ps" $corner $mean $least $most]
    foreach name $partitions {
      set value [partition_insertion $name $corner]
      set note [expr {$name in $balanced ? "pin and view" : "stand-in, view without a tree"}]
      puts [format "partition %-8s %s: %.1f ps (%s)" $name $corner $value $note]
      set least [expr {min($least, $value)}]
      set most [expr {max($most, $value)}]
    }
    puts [format "insertion %s: %.1f to %.1f ps, flat skew %.1f ps" $corner $least $most [expr {$most - $least}]]
    if {$most > $insertion_limit} {
      error "insertion delay $most ps at the $corner corner is over $insertion_limit ps"
    }
    if {$most - $least > $flat_skew_limit} {
      error "registers lie [expr {$most - $least}] ps apart at the $corner corner"
    }
  }
}
