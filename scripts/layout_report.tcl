# Utilization, Vt mix, hold buffers and partition channels of one level's layout

set utilization_targets {iocu_slice 52 iocu_order 55}
# A routed level may stand this many points off its target.
set utilization_tolerance 1.0
set max_slvt_percent 28.0
set max_hold_percent 10.0
set max_channel 12.0

# Hold buffers keep the names that the repair step gives them.
set hold_buffer_name {^hold[0-9]+$}

set partitions {u_slice0 u_slice1 u_slice2 u_slice3 u_order}
set channel_pairs {{u_slice0 u_slice1} {u_slice2 u_slice3} {u_slice1 u_order} {u_slice3 u_order}}

set results {}
set missed 0

proc result {passed line} {
  if {$passed eq "MISS"} {
    incr ::missed
  }
  set text [expr {$passed eq "" ? $line : "$passed $line"}]
  puts $text
  lappend ::results $text
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Logic cells are standard cells of class CORE, so taps, ties, fill, decaps and
# macros stay out.
proc is_logic {master} {
  return [expr {![$master isBlock] && [$master getType] eq "CORE"}]
}

# utilization
proc report_utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set used [expr {$used + [area $master]}]
  }
  if {$core_area <= 0.0 || $used <= 0.0} {
    error "no core area or no cells in the database"
  }
  set percent [expr {100.0 * $used / $core_area}]
  set measured [format "measured %.1f%% (%.0f of %.0f um2 core; cells with taps and macros, no fill)" \
    $percent $used $core_area]
  if {![dict exists $::utilization_targets $::level]} {
    result "" "utilization: target none, $measured"
    return
  }
  set target [dict get $::utilization_targets $::level]
  set passed [expr {abs($percent - $target) <= $::utilization_tolerance ? "PASS" : "MISS"}]
  result $passed [format "utilization: target %.0f%% within %.1f points, %s" $target $::utilization_tolerance $measured]
}

# Vt mix and hold buffers
proc report_cells {} {
  set logic 0
  set slvt 0
  set logic_area 0.0
  set hold 0
  set hold_area 0.0
  set unnamed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![is_logic $master]} {
      continue
    }
    incr logic
    set logic_area [expr {$logic_area + [area $master]}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[regexp $::hold_buffer_name [$inst getName]]} {
      incr hold
      set hold_area [expr {$hold_area + [area $master]}]
    } elseif {[string match HB* [$master getName]]} {
      incr unnamed
    }
  }
  if {$logic == 0} {
    error "the database holds no logic cells"
  }

  set percent [expr {100.0 * $slvt / $logic}]
  result [expr {$percent <= $::max_slvt_percent ? "PASS" : "MISS"}] \
    [format "SLVT share: %.1f%% of logic cells (%d of %d; taps, ties, fill and macros not counted), limit %.0f%%" \
      $percent $slvt $logic $::max_slvt_percent]

  set percent [expr {100.0 * $hold_area / $logic_area}]
  result [expr {$percent < $::max_hold_percent ? "PASS" : "MISS"}] \
    [format "hold buffer share: %.2f%% of logic cell area (%d buffers, %.1f of %.1f um2), limit under %.0f%%" \
      $percent $hold $hold_area $logic_area $::max_hold_percent]
  if {$unnamed > 0} {
    puts "note: $unnamed cells of the hold buffer masters (HB*) carry other names and are not counted"
  }
}

# channels at the top
# Boxes are lists {xMin yMin xMax yMax} in database units.
proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc crosses {box room} {
  lassign $box x1 y1 x2 y2
  lassign $room rx1 ry1 rx2 ry2
  return [expr {$x1 < $rx2 && $x2 > $rx1 && $y1 < $ry2 && $y2 > $ry1}]
}

# Gap between two boxes that face each other along x or y with no other box
# in between, as {axis gap}, or {} where they do not face each other.
proc facing_gap {a b others} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  if {$ay1 < $by2 && $by1 < $ay2} {
    set low [expr {max($ay1, $by1)}]
    set high [expr {min($ay2, $by2)}]
    if {$ax2 <= $bx1} {
      set room [list $ax2 $low $bx1 $high]
    } else {
      set room [list $bx2 $low $ax1 $high]
    }
    set axis x
  } elseif {$ax1 < $bx2 && $bx1 < $ax2} {
    set low [expr {max($ax1, $bx1)}]
    set high [expr {min($ax2, $bx2)}]
    if {$ay2 <= $by1} {
      set room [list $low $ay2 $high $by1]
    } else {
      set room [list $low $by2 $high $ay1]
    }
    set axis y
  } else {
    return {}
  }
  foreach other $others {
    if {[crosses $other $room]} {
      return {}
    }
  }
  lassign $room x1 y1 x2 y2
  return [list $axis [expr {$axis eq "x" ? $x2 - $x1 : $y2 - $y1}]]
}

proc report_channels {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach name $::partitions {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
      error "partition $name is not a block instance of the database"
    }
    dict set boxes $name [box_of $inst]
  }

  # between partitions
  set found {}
  set names [dict keys $boxes]
  for {set i 0} {$i < [llength $names]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
      set a [lindex $names $i]
      set b [lindex $names $j]
      set others [dict values [dict remove $boxes $a $b]]
      set facing [facing_gap [dict get $boxes $a] [dict get $boxes $b] $others]
      if {$facing eq ""} {
        continue
      }
      lassign $facing axis gap
      set width [um $gap]
      if {[list $a $b] in $::channel_pairs || [list $b $a] in $::channel_pairs} {
        dict set found [list $a $b] 1
        dict set found [list $b $a] 1
        result [expr {$width > 0 && $width <= $::max_channel ? "PASS" : "MISS"}] \
          [format "channel %s-%s (%s): %.3f um, limit %.1f um" $a $b \
            [expr {$axis eq "x" ? "vertical" : "horizontal"}] $width $::max_channel]
      } else {
        result [expr {$width > 0 ? "" : "MISS"}] [format "top area %s-%s: %.3f um, no channel limit" $a $b $width]
      }
    }
  }
  foreach pair $::channel_pairs {
    if {![dict exists $found $pair]} {
      error "partitions [join $pair { and }] do not face each other, so their channel cannot be measured"
    }
  }

  # to the die edge
  set die [$block getDieArea]
  lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] dx1 dy1 dx2 dy2
  dict for {name box} $boxes {
    lassign $box x1 y1 x2 y2
    set others [dict values [dict remove $boxes $name]]
    foreach {edge room gap} [list \
        west [list $dx1 $y1 $x1 $y2] [expr {$x1 - $dx1}] \
        east [list $x2 $y1 $dx2 $y2] [expr {$dx2 - $x2}] \
        south [list $x1 $dy1 $x2 $y1] [expr {$y1 - $dy1}] \
        north [list $x1 $y2 $x2 $dy2] [expr {$dy2 - $y2}]] {
      set blocked 0
      foreach other $others {
        if {[crosses $other $room]} {
          set blocked 1
        }
      }
      if {!$blocked} {
        result [expr {$gap >= 0 ? "" : "MISS"}] [format "die edge gap %s to the %s edge: %.3f um, no channel limit" $name $edge [um $gap]]
      }
    }
  }
}

# main
set status [catch {
  foreach name {LEVEL DB_FILE REPORT_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "the environment gives no $name"
    }
  }
  set level $::env(LEVEL)
  if {$level ni {iocu_slice iocu_order iocu}} {
    error "unknown level $level"
  }
  if {![file readable $::env(DB_FILE)]} {
    error "cannot read $::env(DB_FILE)"
  }
  read_db $::env(DB_FILE)
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "$::env(DB_FILE) holds no design"
  }
  set dbu [$block getDbUnitsPerMicron]
  puts "layout report of $level: $::env(DB_FILE)"

  report_utilization
  report_cells
  if {$level eq "iocu"} {
    report_channels
  }
} message]

if {$status} {
  result "" "CHECK FAILED: layout report of [expr {[info exists level] ? $level : "?"}] could not run: $message"
} elseif {$missed > 0} {
  result "" "CHECK FAILED: $missed [expr {$missed == 1 ? "figure misses its" : "figures miss their"}] limit at $level"
} else {
  result "" "layout report of $level: every figure within its limit"
}

if {[info exists ::env(REPORT_FILE)] && $::env(REPORT_FILE) ne ""} {
  file mkdir [file dirname $::env(REPORT_FILE)]
  set file [open $::env(REPORT_FILE) w]
  puts $file [join $results \n]
  close $file
}
exit [expr {$status || $missed > 0 ? 1 : 0}]
